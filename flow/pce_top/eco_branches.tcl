# ----------------------------------------------------------------------------
# eco_branches.tcl : clock branch delays from the routed top's extraction
# ----------------------------------------------------------------------------
# Sourced by eco_route.tcl through ECO_BRANCH_TCL, with the final stage's
# extracted parasitics read and the incremental global route started. The
# global route step set the register branch by a lead taken from an earlier
# run; here the partitions' legs, that branch and each lane run are set from
# this run's own extraction, ahead of timing repair.
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_tree_steps.tcl
source [file join [file dirname [info script]] branch_balance.tcl]

# ============================================================================
# Branch delays from extraction
# ============================================================================
# For a post-route step that has read the run's own extracted parasitics.
# Each partition's clk pin is delayed to the latest one's, the register
# branch is set to the partitions' register mean, and each lane
# run to its partition's, with no lead, by delay buffers counted from each
# gap and the mean extracted delay of this run's delay buffers. Buffers
# ahead of the later side are taken off before any is added to the earlier
# side. Returns the number of buffers changed; the step then reroutes the
# changed nets, and the final extraction measures the result.
proc extracted_branch_delays {corner} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tree_path [view_register_mean $::env(PCE_PART_SLOW)]

  # Extracted delay of one delay buffer with its wire
  set buffer_delay [lindex [delay_buffer_delays [list $corner] [list ""]] 0]
  if {$buffer_delay eq ""} {
    utl::error FLW 757 "eco_branches.tcl: no delay buffer to measure"
  }

  # Partition legs
  # The H-tree's legs are of equal length, but after extraction the clk pins
  # of the northern partitions, whose legs carry the larger lane taps, were
  # up to 29 ps later (run top_boundary). Delay buffers ahead of the buffer
  # that drives each earlier pin bring it to the latest, before the branches
  # are set to the means. A new net on the partition's pin itself got no
  # global route in the incremental route (FLW-1117).
  set changed 0
  set pin_arrivals {}
  foreach entry [partition_clock_pins] {
    dict set pin_arrivals [lindex $entry 0] [partition_pin_arrival [list $entry] $corner]
  }
  set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
  dict for {partition arrival} $pin_arrivals {
    set count [expr {round(($latest - $arrival) / $buffer_delay)}]
    set leg_driver ""
    foreach iterm [[[[$block findInst $partition] findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leg_driver [$iterm getInst]
      }
    }
    if {$leg_driver eq ""} {
      utl::error FLW 762 "eco_branches.tcl: no buffer drives $partition/clk"
    }
    lassign [box_centre [$leg_driver getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$leg_driver getName]/A] \
        -buffer_name clk_leg_delay -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 2.0}]]
    }
    incr changed $count
    utl::info FLW 761 [format "eco_branches.tcl: extracted %s clk pin %.1f ps before the latest, %d delay buffers" \
      $partition [expr {($latest - $arrival) * 1e12}] $count]
  }

  # Register branch
  set register_root ""
  foreach inst [$block getInsts] {
    if {[string match clk_register_root* [$inst getName]]} {
      set register_root $inst
    }
  }
  set htree_root [$block findInst clk_htree_root_1]
  set register_net  [[$register_root findITerm Y] getNet]
  set register_pins [register_pins [lmap {name value} [tree_nets $register_net] {lindex $value 0}]]
  set gap   [branch_gap [partition_clock_pins] $tree_path $register_pins $corner ""]
  set count [expr {abs($gap) > 0.5 * $buffer_delay ? round(abs($gap) / $buffer_delay) : 0}]
  set late  [expr {$gap > 0 ? $register_root : $htree_root}]
  set early [expr {$gap > 0 ? $htree_root : $register_root}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [delay_buffer_ahead [$late findITerm A] clk_branch_delay*]
    if {$buffer ne ""} {
      take_off_delay_buffer $buffer
    } else {
      lassign [box_centre [$early getBBox]] x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$early getName]/A] \
        -buffer_name clk_branch_delay -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 2.0}]]
    }
    incr changed
  }
  utl::info FLW 758 [format "eco_branches.tcl: extracted register branch %.1f ps from the partitions' mean, %d delay buffers of %.1f ps moved" \
    [expr {$gap * 1e12}] $count [expr {$buffer_delay * 1e12}]]

  # Output lanes
  set runs [lane_runs]
  set gaps [lane_gaps $runs $tree_path $corner ""]
  set made [change_lane_delays [lane_changes $gaps $buffer_delay]]
  foreach run $runs {
    lassign $run first partition pins
    set moved [expr {[dict exists $made $first] ? [dict get $made $first] : 0}]
    incr changed [expr {abs($moved)}]
    utl::info FLW 759 [format "eco_branches.tcl: extracted %s %.1f ps from %s's register mean, %+d delay buffers" \
      $first [expr {[dict get $gaps $first] * 1e12}] $partition $moved]
  }
  return $changed
}

set changed [extracted_branch_delays [lindex $::env(CORNERS) 0]]
utl::info FLW 760 "eco_branches.tcl: $changed delay buffers changed on the legs, the register branch and the lane runs"

# ============================================================================
# Hold repair with a buffer limit
# ============================================================================
# Hold repair stalls where the last gates before a register also carry a
# setup-critical path: at global route in run signoff_s4 it added a buffer
# an iteration for over an hour without gain. In this session each hold
# repair ends at 0.5% of the instances in buffers, and the limit's error
# (RSZ-0060) is logged and passed over, so the ECO goes on with the misses
# that are left. Any other error stands. Run signoff_s3's ECO needed 267
# hold buffers.
if {[info commands ::repair_timing_unlimited] eq ""} {
  rename ::repair_timing ::repair_timing_unlimited
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      return [repair_timing_unlimited {*}$args]
    }
    if {[catch {repair_timing_unlimited {*}$args -max_buffer_percent 0.5} message options]} {
      if {![string match *RSZ-0060* $message]} {
        return -options $options $message
      }
      utl::warn FLW 764 "eco_branches.tcl: hold repair stopped at the buffer limit"
    }
  }
}
