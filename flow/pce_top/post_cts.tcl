# ----------------------------------------------------------------------------
# post_cts.tcl : H-tree, register branch delay, timing repair and trunks
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/clock_tree_steps.tcl
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] branch_balance.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set slow   [lindex $::env(CORNERS) 0]

# The one instance that a net drives; insert_buffer numbers its new names.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 730 "post_cts.tcl: [$net getName] drives [llength $loads] pins, not one"
  }
  return [lindex $loads 0]
}

# ============================================================================
# Root buffer and register branch
# ============================================================================
# A BUFx16f beside the clk pin drives both the H-tree and the register
# branch, whose root buffer takes the builder's tree.
set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] port_x port_y
set root_x [expr {double($port_x) / $micron}]
set root_y [expr {double($port_y) / $micron - 2.0}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
  -buffer_name clk_root_buffer -net_name clk_root -location [list $root_x $root_y]
set root_net [[[single_load [$clock_port getNet]] findITerm Y] getNet]
insert_buffer -net [$root_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
  -buffer_name clk_register_root -net_name clk_registers -location [list $root_x [expr {$root_y - 2.0}]]
set root_net      [[[single_load [$clock_port getNet]] findITerm Y] getNet]
set register_root [single_load $root_net]
set register_net  [[$register_root findITerm Y] getNet]

# ============================================================================
# H-tree to the partitions
# ============================================================================
# The tree runs down the east side of the partition column: from the root to
# the column's midpoint, north and south to the midpoints of the partition
# pairs, then to each partition's clk pin. Every path from the midpoint has
# the same buffers and the same wire, and no run is longer than 72 um, which
# keeps its transition under 40 ps.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tree_x      [expr {round(($::fp(column_east) + 3.0) * $micron)}]

set partition_pins {}
foreach entry $::block_clocks {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "pce_part"} {
    continue
  }
  lassign [box_centre [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
  lappend partition_pins [list $inst_name $pin_y]
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 731 "post_cts.tcl: [llength $partition_pins] partition clock pins, not 4"
}
set partition_pins [lsort -integer -index 1 $partition_pins]
set pin_y {}
foreach entry $partition_pins {
  lappend pin_y [lindex $entry 1]
}
set middle_y [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2}]
set pair_y   [list [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}] \
                   [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]]

set root_dbu_x [expr {round($root_x * $micron)}]
set root_dbu_y [expr {round($root_y * $micron)}]
set net [new_buffer $tree_master clk_htree_root_1 [expr {($root_dbu_x + $tree_x) / 2}] \
  [expr {($root_dbu_y + $middle_y) / 2}] $root_net]
set middle_net [new_buffer $tree_master clk_htree_root_2 $tree_x $middle_y $net]

foreach side {south north} side_y $pair_y pair {{0 1} {2 3}} {
  set net $middle_net
  for {set step 0} {$step < 4} {incr step} {
    set y [expr {$middle_y + ($side_y - $middle_y) * $step / 3}]
    set net [new_buffer $tree_master clk_htree_${side}_[expr {$step + 1}] $tree_x $y $net]
  }
  foreach lane $pair {
    lassign [lindex $partition_pins $lane] inst_name y_pin
    set leaf [new_buffer $tree_master clk_htree_lane${lane}_1 $tree_x $side_y $net]
    set leaf [new_buffer $tree_master clk_htree_lane${lane}_2 $tree_x [expr {($side_y + $y_pin) / 2}] $leaf]
    [[$block findInst $inst_name] findITerm clk] connect $leaf
  }
}
utl::info FLW 732 [format "post_cts.tcl: H-tree at x %.1f um, midpoint y %.1f um, pairs at %.1f and %.1f um" \
  [expr {double($tree_x) / $micron}] [expr {double($middle_y) / $micron}] \
  [expr {double([lindex $pair_y 0]) / $micron}] [expr {double([lindex $pair_y 1]) / $micron}]]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
set index 0
foreach entry $::block_clocks {
  lassign $entry inst_name pin_name
  if {[[[$block findInst $inst_name] getMaster] getName] eq "pce_part"} {
    continue
  }
  incr index
  hang_macro_clock $register_net $inst_name $pin_name $index
}
global_connect

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port delays now count from the registers' mean clock arrival, so the SDC
# is read again. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable and test mode stay free in the flow so that hold repair sees
# the shift paths. Sign-off holds both constant in every mode and never times
# their setup at the functional period, so repair leaves that alone.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ============================================================================
# Tree sizing and gated branches
# ============================================================================
set port_net [[$block findBTerm clk] getNet]
upsize_tree_buffers $port_net
balance_gated_branches $register_net core_clk $slow

# ============================================================================
# Branch delay
# ============================================================================
# A partition's registers lie a clock tree path (min and max in its view)
# behind its clk pin. Buffers ahead of the later-arriving side's first
# buffer, the H-tree's or the register branch's, bring the top's registers to
# the mean of that window behind the partitions' pins, within half a buffer.
# The register branch reaches sinks 760 um from the clk pin and arrives last.
lassign [view_tree_path $::env(PCE_PART_SLOW)] tree_min tree_max
set tree_path [expr {($tree_min + $tree_max) / 2 * 1e-12}]
set register_pins [register_pins [lmap {name value} [tree_nets $register_net] {lindex $value 0}]]

set gap [branch_gap $partition_pins $tree_path $register_pins $slow -placement]
set first_gap $gap
if {$gap > 0} {
  set delayed clk_htree_root_1
} else {
  set delayed [$register_root getName]
}
set step  0.0
set added 0
while {abs($gap) > 0.5 * $step && abs($gap) > 5e-12 && $gap * $first_gap > 0} {
  if {$added == 24} {
    utl::error FLW 734 [format "post_cts.tcl: 24 delay buffers leave the branches %.1f ps apart" [expr {$gap * 1e12}]]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $delayed/A] \
    -buffer_name clk_branch_delay -location [list $root_x [expr {$root_y - 4.0}]]
  incr added
  set before $gap
  set gap    [branch_gap $partition_pins $tree_path $register_pins $slow -placement]
  set step   [expr {abs($before - $gap)}]
}
utl::info FLW 735 [format "post_cts.tcl: %d delay buffers ahead of %s, registers %.1f ps from the partitions' mean (%.1f ps before)" \
  $added $delayed [expr {$gap * 1e12}] [expr {$first_gap * 1e12}]]

# ============================================================================
# Timing repair
# ============================================================================
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Trunk rule
# ============================================================================
# Trunks get double spacing on M6 and M7 at the layers' own width. A trunk
# drives only buffers, clock gates and partition clock pins.
set tech [ord::get_db_tech]
set spacing {}
foreach layer {M6 M7} {
  lappend spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $micron}]
}
create_ndr -name clock_trunk -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]

set trunks 0
dict for {net_name value} [tree_nets $port_net] {
  set net [lindex $value 0]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]
        && [$master getName] ne "pce_part"} {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
utl::info FLW 713 "post_cts.tcl: $trunks trunk nets on rule clock_trunk"

# ============================================================================
# Summary
# ============================================================================
set ::summary_stage 4_cts
source $::env(FLOW_SCRIPTS)/stage_summary.tcl
