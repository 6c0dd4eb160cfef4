# ----------------------------------------------------------------------------
# pce_top.sdc : constraints of the top level
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. Read from the project root.

# ============================================================================
# Modes
# ============================================================================
set typical_only_macros {fakeram_256x128 fakeregfile_64x64}
source constraints/modes.tcl

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
set_max_transition -clock_path $clock_transition [all_clocks]
set_max_transition $data_transition [current_design]

# ============================================================================
# Boundary electrical
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================================
# Sample input and output (core_clk)
# ============================================================================
set sample_inputs [get_ports {smp_in_valid[*] smp_in_data[*]}]
set_input_delay {*}$core_outside -max 380 $sample_inputs
set_input_delay {*}$core_outside -min   0 $sample_inputs

set sample_outputs [get_ports {smp_out_valid[*] smp_out_data[*]}]
set_output_delay {*}$core_outside -max 380 $sample_outputs
set_output_delay {*}$core_outside -min   0 $sample_outputs

# ============================================================================
# Matrix stream (core_clk)
# ============================================================================
set_input_delay {*}$core_outside -max 420 [get_ports mtx_ready]
set_input_delay {*}$core_outside -min   0 [get_ports mtx_ready]

set matrix_outputs [get_ports {mtx_valid mtx_data[*] mtx_first mtx_last}]
set_output_delay {*}$core_outside -max 420 $matrix_outputs
set_output_delay {*}$core_outside -min   0 $matrix_outputs

# ============================================================================
# APB (apb_clk)
# ============================================================================
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min    0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min    0 $apb_outputs

# ============================================================================
# Resets
# ============================================================================
# rst_n and presetn assert asynchronously and reach only the clear pins of the
# reset synchronizers, so each is bounded from its pin instead of being timed
# against a clock.
set reset_bound 941.17

set_input_delay -clock core_clk 0 [get_ports rst_n]
# Core reset is asynchronous: one core period from the pin
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
# Core reset assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]

set_input_delay -clock apb_clk 0 [get_ports presetn]
# APB reset is asynchronous: one core period from the pin
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports presetn]
# APB reset assertion has no hold requirement
set_false_path -hold -from [get_ports presetn]

# ============================================================================
# Clock crossings
# ============================================================================
# The APB bridge passes request and acknowledge through two-flop
# synchronizers and holds address, data and response stable while they cross.
# One functional core period bounds every crossing path, well inside the two
# synchronizer cycles.
set crossing_bound 941.17

# Request, address and write data into the core domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Crossing into the core domain has no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge and response back to the APB domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Crossing into the APB domain has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ============================================================================
# Test
# ============================================================================
# Scan data moves only in shift, at 100 MHz, and the tester gives the scan
# ports half of that period, as APB gets. Chain 39 runs through the APB logic.
set test_delay 5000

set core_scan_inputs  {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay {*}$core_outside -max $test_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0           [get_ports $core_scan_inputs]
set_input_delay {*}$apb_outside  -max $test_delay [get_ports {scan_in[39]}]
set_input_delay {*}$apb_outside  -min 0           [get_ports {scan_in[39]}]

set_output_delay {*}$core_outside -max $test_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0           [get_ports $core_scan_outputs]
set_output_delay {*}$apb_outside  -max $test_delay [get_ports {scan_out[39]}]
set_output_delay {*}$apb_outside  -min 0           [get_ports {scan_out[39]}]

# In shift scan_en also reaches chain 39's registers, which the tester clocks
# on pclk, so it carries the same budget against apb_clk. Each clock's launch
# of it is timed to that clock's registers only, since the crossing bounds
# would otherwise take it as a crossing.
if {$shift} {
  set_input_delay {*}$apb_outside -max $test_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_outside -min 0           -add_delay [get_ports scan_en]
  # scan_en on core_clk's edge does not time the APB chain
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
  # scan_en on apb_clk's edge does not time the core chains
  set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Outside shift the scan ports carry nothing at the core clock's speed, so
# their setup is not timed against the functional period. Hold does not depend
# on the period and stays checked.
if {!$shift} {
  # Scan inputs move only in shift
  set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
  # Scan outputs are sampled only in shift
  set_false_path -setup -to [get_ports {scan_out[*]}]
}
