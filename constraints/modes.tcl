# ----------------------------------------------------------------------------
# modes.tcl : timing modes, aging and margins of every level
# ----------------------------------------------------------------------------
# Sourced by each level's SDC after it has set typical_only_macros. Times are
# in ps.

# ============================================================================
# Mode
# ============================================================================
# Sign-off names the mode. The flow times func_aged, but leaves the test
# inputs free so that hold repair also sees the scan shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode func_aged
}
set test_inputs_free [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

switch -- $timing_mode {
  func_aged   { set core_period   941.17 ; set aging 1.06 ; set shift 0 }
  func_fresh  { set core_period   941.17 ; set aging 1.00 ; set shift 0 }
  shift_aged  { set core_period 10000.00 ; set aging 1.06 ; set shift 1 }
  shift_fresh { set core_period 10000.00 ; set aging 1.00 ; set shift 1 }
  default     { error "modes.tcl: unknown mode '$timing_mode'" }
}
set apb_period 10000.00

# ============================================================================
# Margins
# ============================================================================
set setup_uncertainty  28
set hold_uncertainty    8
set data_transition    80
set clock_transition   40

# ============================================================================
# On-chip variation and aging
# ============================================================================
# The end-of-life factor rides on the late cell derate only, as wires do not
# age.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay [expr {1.05 * $aging}]
set_timing_derate -late  -net_delay  1.05

# A library cell's derate replaces the design's in OpenSTA instead of
# multiplying it, so the typical-only macros carry the aging factor in their
# own 10% value.
foreach macro $typical_only_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay [expr {1.10 * $aging}] [get_lib_cells */$macro]
}

# ============================================================================
# Test inputs
# ============================================================================
# The tester holds test_mode high for the whole scan session, so the clock
# gates pass every edge. Scan enable is low in the functional modes. In shift
# it stays a data input at the shift period, so that its fall before the
# capture edge and its rise after it are timed to every scan flop.
if {!$test_inputs_free} {
  set_case_analysis $shift [get_ports test_mode]
  if {!$shift} {
    set_case_analysis 0 [get_ports scan_en]
  }
}
