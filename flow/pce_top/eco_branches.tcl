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
# Stacked repeaters on failing paths
# ============================================================================
# Design repair at placement strings repeaters along straight estimates
# that cross the partitions and SRAMs, and legalization piles the ones
# inside them onto the nearest free rows. On u_out_retime/smp_out_data[1829]
# in run signoff_s5 (-16.3 ps) a buffer stood within 5 um of the buffer
# driving it five times on one path, each costing 20 to 35 ps. On each
# path within 20 ps of the setup margin, a buffer that is the only load of
# a buffer less than 5 um away is taken off, and the repairs that follow
# size the drivers that are left. The walk compares each buffer with the
# last one kept, so a pile goes down to one. The 20 ps cover what routing
# every net again takes from a path: that ECO's session read +0.8 ps and
# its route -16.3 ps.
proc stacked_buffers {margin reach} {
  set block [ord::get_db_block]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set names {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend paths $names
  }

  set stacked [dict create]
  foreach names $paths {
    set kept ""
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        set kept ""
        continue
      }
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      set single [expr {[llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0
                        && $output ne "NULL" && [llength [$output getBTerms]] == 0}]
      lassign [$inst getLocation] x y
      if {$kept ne "" && $single && abs($x - [lindex $kept 0]) + abs($y - [lindex $kept 1]) < $reach} {
        dict set stacked [$inst getName] 1
        continue
      }
      set kept [list $x $y]
    }
  }
  return [dict keys $stacked]
}

# The buffer's loads move to its input net, and its output net goes with it.
# The resizer's remove_buffers is not used: given the list of run
# signoff_s5's route stage it changed 24,861 nets and left -18.5 ns.
proc take_off_buffer {block name} {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set stacked [stacked_buffers [expr {$::env(ECO_SETUP_MARGIN) + 20}] [expr {5 * [$block getDbUnitsPerMicron]}]]
foreach name $stacked {
  take_off_buffer $block $name
}
utl::info FLW 765 "eco_branches.tcl: [llength $stacked] stacked buffers taken off paths within 20 ps of the setup margin"

# ============================================================================
# Output port drivers
# ============================================================================
# The slew sizing ahead of this step reads a net's load pins and no port,
# so the drivers of output ports kept their cells. In run signoff_s5
# scan_out[6] read 102.8 ps at SS behind a BUFx12f at the far end of an
# 80 um route on M3, and mtx_data[67] 88.8 ps behind a BUFx3. Each output
# port over the slew target gets the first faster driver that brings it
# inside. Where none does, a buffer of the driver's cell halfway along the
# line to the port takes the port, and the driver keeps the first half.
proc port_slew {port} {
  expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}

set data_limits [sdc_values {^set_max_transition\s+([0-9.]+)\s+\[current_design\]}]
if {![llength $data_limits]} {
  utl::error FLW 766 "eco_branches.tcl: $::env(ECO_SDC) sets no data transition limit"
}
set port_target [expr {[tcl::mathfunc::min {*}$data_limits] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set port_splits 0
foreach port [all_outputs] {
  set before [port_slew $port]
  if {$before <= $port_target} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    utl::warn FLW 767 [format "eco_branches.tcl: %s at %.1f ps has no driver that can be sized or split" [$bterm getName] $before]
    continue
  }
  set inst [$driver getInst]
  set cell [get_cells -of_objects [get_pins -of_objects [sta::find_net [$port_net getName]] -filter "direction==output"]]
  set master [[$inst getMaster] getName]
  set chosen $master
  foreach faster [faster_cells $master] {
    replace_cell $cell $faster
    if {[port_slew $port] <= $port_target} {
      set chosen $faster
      break
    }
  }
  if {[get_property $cell ref_name] ne $chosen} {
    replace_cell $cell $chosen
  }
  set after [port_slew $port]

  set place ""
  if {$after > $port_target} {
    set pin_box [$bterm getBBox]
    lassign [$inst getLocation] driver_x driver_y
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set step [$block getDbUnitsPerMicron]
    set span [expr {max(1, (abs($port_x - $driver_x) + abs($port_y - $driver_y)) / $step)}]
    for {set offset 0} {$offset <= $span / 4 && $place eq ""} {incr offset} {
      foreach side {1 -1} {
        set share [expr {0.5 + $side * $offset / double($span)}]
        set x [expr {round($driver_x + ($port_x - $driver_x) * $share)}]
        set y [expr {round($driver_y + ($port_y - $driver_y) * $share)}]
        if {[placeable $block $x $y]} {
          set place [list $x $y]
          break
        }
      }
    }
  }
  if {$place ne ""} {
    incr port_splits
    set buffer_master [$inst getMaster]
    if {![string match BUF* [$buffer_master getName]]} {
      set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    }
    set suffix $port_splits
    while {[$block findInst eco_port_buffer_$suffix] ne "NULL" || [$block findNet eco_port_net_$suffix] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_port_buffer_$suffix]
    lassign $place x y
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set near_net [odb::dbNet_create $block eco_port_net_$suffix]
    $driver disconnect
    $driver connect $near_net
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm Y] connect $port_net
  }
  utl::info FLW 768 [format "eco_branches.tcl: output %s %s to %s, %.1f to %.1f ps%s" [$bterm getName] $master \
    [get_property $cell ref_name] $before $after [expr {$place eq "" ? "" : ", split halfway"}]]
}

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
