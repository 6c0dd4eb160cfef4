# ----------------------------------------------------------------------------
# post_global_route.tcl : branch delay with routed clock wires, then repair
# ----------------------------------------------------------------------------
# The flow's own repair is skipped at the top (SKIP_INCREMENTAL_REPAIR), so
# that the register branch is balanced again before repair sees the clock.
source $::env(FLOW_SCRIPTS)/clock_tree_steps.tcl
source [file join [file dirname [info script]] branch_balance.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set slow   [lindex $::env(CORNERS) 0]

proc reroute_incremental {report} {
  global_route -end_incremental -congestion_report_file $report
}

# ============================================================================
# Constraints with the routed clock
# ============================================================================
# Port delays count from the registers' mean clock arrival, which the global
# route's clock wires move, so the SDC is read again as after the tree.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ============================================================================
# Branch delay with the global route's clock wires
# ============================================================================
# The branch was balanced with placement estimates after the tree. In the
# first routed top (top_route r1) the registers on it then sat 6.2 ps ahead
# of the partitions' registers with placement estimates, 18.3 ps with the
# global route's wires and 55 ps with extracted parasitics (76 ps in flat
# timing). So the branch is set here to TOP_BRANCH_ROUTE_LEAD_PS behind the
# partitions' mean by the global route's estimate, the shift that extraction
# gave in run top_boundary (flow/pce_top/layout.mk). A BUFx12 ahead of the
# H-tree is about 25 ps: delay buffers from the clock tree stage are taken
# off while the registers lead,
# or added while they lag, within half a buffer. The delay buffers differ in
# size, so one change can carry the gap past zero by more than half its own
# step (run signoff_s2: 6.5 ps to 63.3 ps against 37 ps, in two removals);
# then one change the other way is made, and the loop ends there.
set target [expr {$::env(TOP_BRANCH_ROUTE_LEAD_PS) * 1e-12}]
set register_root ""
foreach inst [$block getInsts] {
  if {[string match clk_register_root* [$inst getName]]} {
    set register_root $inst
  }
}
set htree_root [$block findInst clk_htree_root_1]
if {$register_root eq "" || $htree_root eq "NULL"} {
  utl::error FLW 750 "post_global_route.tcl: no register root or H-tree root"
}
set register_net  [[$register_root findITerm Y] getNet]
set register_pins [register_pins [lmap {name value} [tree_nets $register_net] {lindex $value 0}]]
set partitions    [partition_clock_pins]
set tree_path [view_register_mean $::env(PCE_PART_SLOW)]

# The delay buffer that drives the H-tree root, or "" when none does
proc htree_delay_buffer {htree_root} {
  set net [[$htree_root findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_branch_delay* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Takes a delay buffer out of the tree by the resizer, which keeps the
# parasitics in step (an odb edit here left them inconsistent, EST-0104).
proc remove_tree_buffer {buffer} {
  set name [$buffer getName]
  if {[llength [get_cells -quiet $name]] != 1} {
    utl::error FLW 753 "post_global_route.tcl: no single cell $name"
  }
  remove_buffers $name
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 754 "post_global_route.tcl: $name was not removed"
  }
}

set gap       [expr {[branch_gap $partitions $tree_path $register_pins $slow -global_routing] - $target}]
set first_gap $gap
set removed 0
set added   0
set step    0.0
set back    0
while {abs($gap) > 0.5 * $step && abs($gap) > 5e-12 && !$back} {
  set back [expr {$gap * $first_gap < 0}]
  if {$removed + $added == 12} {
    utl::error FLW 751 [format "post_global_route.tcl: 12 changes leave the branches %.1f ps apart" [expr {$gap * 1e12}]]
  }
  global_route -start_incremental
  set delay [htree_delay_buffer $htree_root]
  if {$gap < 0 && $delay ne ""} {
    remove_tree_buffer $delay
    incr removed
  } else {
    set pin [expr {$gap < 0 ? "[$register_root getName]/A" : "clk_htree_root_1/A"}]
    lassign [box_centre [[$block findInst [lindex [split $pin /] 0]] getBBox]] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name clk_branch_delay -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 2.0}]]
    detailed_placement
    incr added
  }
  reroute_incremental $::env(REPORTS_DIR)/congestion_branch_delay.rpt
  set before $gap
  set gap    [expr {[branch_gap $partitions $tree_path $register_pins $slow -global_routing] - $target}]
  set step   [expr {abs($before - $gap)}]
}
utl::info FLW 752 [format "post_global_route.tcl: %d delay buffers taken off, %d added; registers %.1f ps from the partitions' mean, target %.1f (%.1f ps before)" \
  $removed $added [expr {($gap + $target) * 1e12}] [expr {$target * 1e12}] [expr {($first_gap + $target) * 1e12}]]

# ============================================================================
# Lane delay with the global route's clock wires
# ============================================================================
# The output lanes, the stream and reset runs and the boundary runs hang
# below the H-tree's legs, so the branch delay above moves them with their
# partitions. Each run is set again to its own partition's register mean,
# with no lead: run and partition leg are the same buffers on the same trunk
# layers, so extraction moves both alike. As after the tree, the count taken leaves the worse of
# the SS and FF gaps smallest.
set fast       [lindex $::env(CORNERS) 1]
set tree_paths [view_tree_paths [list $slow $fast]]
set runs [lane_runs]
# Four data runs, three valid runs, the stream, the reset and four boundary runs
if {[llength $runs] != 13} {
  utl::error FLW 755 "post_global_route.tcl: [llength $runs] lane runs, not 13"
}
set moved {}
for {set pass 0} {$pass < 4} {incr pass} {
  set gaps    [lane_corner_gaps $runs $tree_paths -global_routing]
  set delays  [delay_buffer_delays [list $slow $fast] {22e-12 13e-12}]
  set changes {}
  dict for {first pair} $gaps {
    set have  [delay_buffers_ahead [[$block findInst $first] findITerm A] clk_lane_delay*]
    set count [minimax_count $pair $delays -$have 24]
    if {$count != 0} {
      dict set changes $first $count
    }
  }
  if {![dict size $changes] || $pass == 3} {
    break
  }
  global_route -start_incremental
  dict for {first count} [change_lane_delays $changes] {
    dict incr moved $first $count
  }
  detailed_placement
  reroute_incremental $::env(REPORTS_DIR)/congestion_lane_delay.rpt
}
foreach run $runs {
  lassign $run first partition pins
  lassign [dict get $gaps $first] slow_gap fast_gap
  utl::info FLW 756 [format "post_global_route.tcl: %s, %+d delay buffers, %.1f ps at SS and %.1f ps at FF from %s's register mean" \
    $first [expr {[dict exists $moved $first] ? [dict get $moved $first] : 0}] \
    [expr {$slow_gap * 1e12}] [expr {$fast_gap * 1e12}] $partition]
}

# ============================================================================
# Repair with global-route parasitics
# ============================================================================
# As the flow does it when its own repair is on: design rules, then setup
# and hold, each followed by legalisation and a reroute of the moved nets.
# Design repair reads the parasitics that TOP_GRT_DESIGN_PARASITICS names.
# With global_routing every net it changes is routed again at once, and each
# such update redoes the whole grid's overflow count: in run signoff_s2 the
# 828 slew violations took over two hours, 58% of the time in that count.
# With placement parasitics the incremental route starts first, so that it
# follows the nets that repair makes (started after them, legalization
# touched nets it did not know and the tool stopped on signal 11).
if {$::env(TOP_GRT_DESIGN_PARASITICS) eq "placement"} {
  global_route -start_incremental
  estimate_parasitics -placement
  repair_design_helper
} else {
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
}
detailed_placement
reroute_incremental $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Buffer removal in timing repair took 520 of the buffers that design repair
# had just put on long nets in top_route r2, and left 39 of them over the
# slew limit. Kept, they stood in stacks of up to four within 5 um on lane
# 3's outputs in run top_grt_p1, 740 ps of top wire on its worst path. With
# TOP_GRT_BUFFER_REMOVAL set, timing repair may take them off and design
# repair on placement parasitics then mends the slews that it leaves.
estimate_parasitics -global_routing
if {$::env(TOP_GRT_BUFFER_REMOVAL)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper -setup -skip_buffer_removal
}

# Hold misses behind gates that a setup-critical path shares are mended on
# the path's own pins first (hold_on_slack.tcl). In run signoff_s4 hold
# repair stalled for 490 iterations at -36.6 ps on u_stream/mtx_last, whose
# last gates carry mtx_ready's setup path. Each round takes the worst path
# of each such endpoint, so an endpoint with several launching registers
# takes several rounds.
source $::env(FLOW_SCRIPTS)/hold_on_slack.tcl
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set inserted [repair_hold_on_slack [lindex $::env(CORNERS) 1] $::env(HOLD_SLACK_MARGIN)]
  detailed_placement
  reroute_incremental $::env(REPORTS_DIR)/congestion_post_hold_on_slack.rpt
  estimate_parasitics -global_routing
  if {!$inserted} {
    break
  }
}

# A stall of hold repair on an endpoint that the rounds above left ends at
# 0.5% of the instances in buffers (RSZ-0060, an error that is caught, so
# the stage goes on with what was mended; any other error stands), where
# run signoff_s4's repair needed about 370 buffers for every endpoint that
# it could mend.
if {[catch {repair_timing_helper -hold -max_buffer_percent 0.5} message options]} {
  if {![string match *RSZ-0060* $message]} {
    return -options $options $message
  }
  utl::warn FLW 763 "post_global_route.tcl: hold repair stopped at the buffer limit"
}
global_route -start_incremental
detailed_placement
reroute_incremental $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The hold buffers and their legalization cost setup again: in run
# signoff_s5 setup went from +0.01 ps after its repair to -51.2 ps at the
# end of the stage, on lane 3's outputs and the stream's port registers.
# Setup is repaired once more on the rerouted design.
estimate_parasitics -global_routing
if {$::env(TOP_GRT_BUFFER_REMOVAL)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper -setup -skip_buffer_removal
}
global_route -start_incremental
detailed_placement
reroute_incremental $::env(REPORTS_DIR)/congestion_post_setup_recovery.rpt
if {$::env(TOP_GRT_BUFFER_REMOVAL)} {
  global_route -start_incremental
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  reroute_incremental $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
}
estimate_parasitics -global_routing

# ============================================================================
# Summary
# ============================================================================
set ::summary_stage 5_1_grt
source $::env(FLOW_SCRIPTS)/stage_summary.tcl
