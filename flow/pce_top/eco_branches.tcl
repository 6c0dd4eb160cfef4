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
# Clock leaves along the partitions' edges
# ============================================================================
# The boundary registers stand along the partitions' east edges, and some
# leaves reach them over 80 to 150 um. The split ahead of this step hands
# the farther half of such a leaf to a second driver at its centre, but
# the half keeps the spread: in run signoff_s5_eco2 the far halves read
# 34.8 to 42.4 ps at SS in the ECO's session and up to 53.4 ps at TT in
# sign-off (u_gather/est_request[2] on clk_boundary2_leaf_1_net_split,
# seven sinks over 86 um, and u_regs/u_bridge_reset_sync/data_out at
# 42.7 ps on a half of two sinks 96 um apart that the session read at
# 34.8 ps). Every leaf whose register sinks read over the ECO's clock
# target, or spread over more than 60 um, is therefore cut along its
# longer side into groups of at most 30 um, and each group but the one
# nearest the driver gets its own copy of the driver at its centre, on the
# same input net, so that every sink keeps one stage. Returns the spread
# and the groups.
proc clock_leaf_groups {block db_net span} {
  set sinks {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set groups {}
  set group {}
  foreach sink [lsort -integer -index $axis $sinks] {
    if {[llength $group] && [lindex $sink $axis] - [lindex $group 0 $axis] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set spread [expr {[lindex $groups end end $axis] - [lindex $groups 0 0 $axis]}]
  return [list $spread $groups]
}

set clock_limits [sdc_values {^set_max_transition\s+-clock_path\s+([0-9.]+)}]
if {![llength $clock_limits]} {
  utl::error FLW 769 "eco_branches.tcl: $::env(ECO_SDC) sets no clock path transition limit"
}
set clock_target [expr {[tcl::mathfunc::min {*}$clock_limits] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set micron [$block getDbUnitsPerMicron]
set group_count 0
foreach db_net [$block getNets] {
  if {[$db_net isSpecial] || [$db_net getSigType] ne "CLOCK"} {
    continue
  }
  set net [sta::find_net [$db_net getName]]
  set driver ""
  set leaf 1
  foreach iterm [$db_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || [$driver findITerm A] eq "NULL" || $net eq "" || $net eq "NULL"} {
    continue
  }
  set before [clock_sink_slew $net]
  lassign [clock_leaf_groups $block $db_net [expr {30 * $micron}]] spread groups
  if {[llength $groups] < 2 || ($before <= $clock_target && $spread <= 60 * $micron)} {
    continue
  }
  lassign [box_centre [$driver getBBox]] driver_x driver_y
  set nearest ""
  set nearest_distance ""
  foreach group $groups {
    foreach sink $group {
      set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
  }
  set input [[$driver findITerm A] getNet]
  set made 0
  foreach group $groups {
    if {$group eq $nearest} {
      continue
    }
    set index 1
    while {[$block findInst [$driver getName]_group_$index] ne "NULL" || [$block findNet [$db_net getName]_group_$index] ne "NULL"} {
      incr index
    }
    set centre_x [expr {round(double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / [llength $group])}]
    set centre_y [expr {round(double([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]) / [llength $group])}]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_group_$index]
    $copy setLocation [expr {$centre_x - [[$driver getMaster] getWidth] / 2}] [expr {$centre_y - [[$driver getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set group_net [odb::dbNet_create $block [$db_net getName]_group_$index]
    $group_net setSigType CLOCK
    [$copy findITerm Y] connect $group_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $group_net
    }
    incr made
  }
  incr group_count $made
  utl::info FLW 770 [format "eco_branches.tcl: clock leaf %s at %.1f ps (target %.1f), %.1f um, cut into %d groups of at most 30 um" \
    [$db_net getName] $before $clock_target [expr {double($spread) / $micron}] [expr {$made + 1}]]
}
utl::info FLW 771 "eco_branches.tcl: $group_count drivers added to clock leaves"
parasitics_on_extraction $block $topology_before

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
# path within 60 ps of the setup margin, a buffer that is the only load of
# a buffer less than 5 um away is taken off, and the repairs that follow
# size the drivers that are left. The walk compares each buffer with the
# last one kept, so a pile goes down to one. With a window of 20 ps, run
# signoff_s5_eco2 kept four BUFx3 within 1 um of each other on its worst
# path (u_out_retime/smp_out_data[2044], -4.2 ps in sign-off), whose slack
# the branch step and routing every net again had moved by more than that.
proc stacked_buffers {margin reach} {
  set block [ord::get_db_block]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20000 -endpoint_path_count 1] {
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

set stacked [stacked_buffers [expr {$::env(ECO_SETUP_MARGIN) + 60}] [expr {5 * [$block getDbUnitsPerMicron]}]]
foreach name $stacked {
  take_off_buffer $block $name
}
utl::info FLW 765 "eco_branches.tcl: [llength $stacked] stacked buffers taken off paths within 60 ps of the setup margin"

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
set data_target [expr {[tcl::mathfunc::min {*}$data_limits] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set port_splits 0
foreach port [all_outputs] {
  set before [port_slew $port]
  if {$before <= $data_target} {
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
    if {[port_slew $port] <= $data_target} {
      set chosen $faster
      break
    }
  }
  if {[get_property $cell ref_name] ne $chosen} {
    replace_cell $cell $chosen
  }
  set after [port_slew $port]

  set place ""
  if {$after > $data_target} {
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
# Slew margin for routing every net again
# ============================================================================
# The repairs ahead of this step take only pins over the limit. Routing every
# net again lengthens some wires, and in run signoff_s5_eco2 sign-off found
# 18 pins at SS over the 80 ps limit, 9 of them within 2.1 ps, where the
# ECO's session had left 4. Here each net with a load pin over the slew
# target on the extraction gets the first faster driver that brings its
# loads inside the target. Clock nets keep their flavor.
parasitics_on_extraction $block $topology_before
set_max_transition $data_target [current_design]
set margin_pins [slew_violators]
set_max_transition [tcl::mathfunc::min {*}$data_limits] [current_design]
set margin_drivers {}
dict for {name limit} $margin_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $driver_pin]
    if {[llength [faster_cells [get_property $cell ref_name]]]} {
      dict set margin_drivers [get_full_name $cell] [list $cell $net]
    }
  }
}
set margin_sized 0
dict for {name entry} $margin_drivers {
  lassign $entry cell net
  set master [get_property $cell ref_name]
  set clock [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
  set before [data_load_slew $net]
  if {$before <= $data_target || ($clock && ![string match BUF* $master])} {
    continue
  }
  set chosen $master
  foreach faster [faster_cells $master] {
    if {$clock && [lindex [split $faster _] end] ne [lindex [split $master _] end]} {
      continue
    }
    replace_cell $cell $faster
    if {[data_load_slew $net] <= $data_target} {
      set chosen $faster
      break
    }
  }
  if {[get_property $cell ref_name] ne $chosen} {
    replace_cell $cell $chosen
  }
  if {$chosen ne $master} {
    incr margin_sized
  }
  utl::info FLW 772 [format "eco_branches.tcl: %s %s to %s, load slew %.1f to %.1f (target %.1f)" \
    $name $master $chosen $before [data_load_slew $net] $data_target]
}
utl::info FLW 773 "eco_branches.tcl: [dict size $margin_drivers] drivers over the slew target, $margin_sized given a faster cell"

# ============================================================================
# M5 keep-out along the partitions' pin edges
# ============================================================================
# The partitions' pins are on M4 and M6 at their east and west edges. In
# runs signoff_s5 and signoff_s5_eco2 the detailed route ran an M5 wire
# down the first track outside u_part2's and u_part3's east edges, and the
# M6 end of its via reached 0.12 um into the partition's obstruction
# between two M6 pins (two M6 shorts in sign-off). A strip of 0.3 um on M5
# along each pin edge keeps the top's M5 and its vias off the edge. The
# strips stay in the database.
set strip [expr {round(0.3 * $micron)}]
set m5 [[ord::get_db_tech] findLayer M5]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "pce_part"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  incr strips 2
}
utl::info FLW 774 "eco_branches.tcl: $strips M5 keep-out strips of 0.3 um along the partitions' east and west edges"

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
