# ----------------------------------------------------------------------------
# branch_balance.tcl : clock branches against the partitions' registers
# ----------------------------------------------------------------------------
# Sourced by post_cts.tcl, which sets the branch delays with placement
# estimates, and by post_global_route.tcl, which sets them again with the
# global route's clock wires. A partition's registers lie, on average, the
# mean clock arrival in its view's heading behind its clk pin; the top's
# registers on the register branch are brought to that mean over the four
# partitions, and each lane run to its own partition's. With parasitics
# "" the procedures measure with the parasitics already read, so that a
# post-route step can set the delays from the run's own extraction.

# The registers' mean clock arrival behind the clk pin that block_views.tcl
# writes into a partition view's heading, in seconds
proc view_register_mean {file} {
  set channel [open $file r]
  set heading [gets $channel]
  close $channel
  if {![regexp {registers' mean clock arrival ([0-9.]+) ps} $heading -> value]} {
    utl::error FLW 733 "branch_balance.tcl: $file gives no registers' mean clock arrival in its heading"
  }
  return [expr {$value * 1e-12}]
}

# Mean clock arrival at the partitions' clk pins, in seconds
proc partition_pin_arrival {partitions corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach entry $partitions {
    set vertex [lindex [[get_pins [lindex $entry 0]/clk] vertices] 0]
    set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]}]
  }
  return [expr {$total / [llength $partitions]}]
}

# The partition's registers' mean clock arrival at each corner, in seconds
proc view_tree_paths {corners} {
  set fast ""
  foreach file $::env(FAST_LIB_FILES) {
    if {[string match *pce_part*.lib $file]} {
      set fast $file
    }
  }
  if {$fast eq ""} {
    utl::error FLW 741 "branch_balance.tcl: no partition view in FAST_LIB_FILES"
  }
  set paths {}
  foreach corner $corners file [list $::env(PCE_PART_SLOW) $fast] {
    dict set paths $corner [view_register_mean $file]
  }
  return $paths
}

# Register branch mean less the partitions' register mean, in seconds, with
# parasitics from the placement or the global route
proc branch_gap {partitions tree_path pins corner parasitics} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set target [expr {[partition_pin_arrival $partitions $corner] + $tree_path}]
  set mean   [mean_arrival [dict get [::clock_arrival::latencies] core_clk] $pins $corner]
  return [expr {$mean - $target}]
}

# The partitions' clock pins as {instance y}, from south to north
proc partition_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_part"} {
      continue
    }
    lassign [box_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
    lappend pins [list [$inst getName] $pin_y]
  }
  if {[llength $pins] != 4} {
    utl::error FLW 731 "branch_balance.tcl: [llength $pins] partition clock pins, not 4"
  }
  return [lsort -integer -index 1 $pins]
}

# ============================================================================
# Output lanes
# ============================================================================
# The lane runs as {first buffer, partition, register pins}, from the
# buffers post_cts.tcl names clk_lane<p>_<kind>_1, kind data, valid,
# stream, reset or boundary
proc lane_runs {} {
  set block [ord::get_db_block]
  set runs {}
  foreach inst [$block getInsts] {
    if {![regexp {^clk_lane([0-3])_(data|valid|stream|reset|boundary)_1$} [$inst getName] -> lane kind]} {
      continue
    }
    set nets [lmap {name value} [tree_nets [[$inst findITerm Y] getNet]] {lindex $value 0}]
    lappend runs [list [$inst getName] u_part$lane [register_pins $nets]]
  }
  return [lsort -index 0 $runs]
}

# Each run's register mean less its partition's register mean, in seconds
proc lane_gaps {runs tree_path corner parasitics} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set arrivals [dict get [::clock_arrival::latencies] core_clk]
  set gaps {}
  foreach run $runs {
    lassign $run first partition pins
    set target [expr {[partition_pin_arrival [list [list $partition 0]] $corner] + $tree_path}]
    dict set gaps $first [expr {[mean_arrival $arrivals $pins $corner] - $target}]
  }
  return $gaps
}

# Delay buffers to add (above 0) or take off (below 0) ahead of each run,
# for gaps further than half a buffer of the given delay
proc lane_changes {gaps buffer_delay} {
  set changes {}
  dict for {first gap} $gaps {
    if {abs($gap) > 0.5 * $buffer_delay} {
      dict set changes $first [expr {-round($gap / $buffer_delay)}]
    }
  }
  return $changes
}

# Each run's gaps as {slow fast}, with each corner's tree path
proc lane_corner_gaps {runs tree_paths parasitics} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set gaps {}
  dict for {corner tree_path} $tree_paths {
    dict for {first gap} [lane_gaps $runs $tree_path $corner ""] {
      dict lappend gaps $first $gap
    }
  }
  return $gaps
}

# The count of delay buffers (below 0: taken off, or put on the other side)
# that brings the worse of the slow and fast gaps nearest zero, from low to
# high. A count further from zero must gain 0.5 ps.
proc minimax_count {gaps delays low high} {
  lassign $gaps slow fast
  lassign $delays slow_delay fast_delay
  set best  0
  set worst [expr {max(abs($slow), abs($fast))}]
  for {set step 1} {$step <= max(abs($low), abs($high))} {incr step} {
    foreach count [list $step -$step] {
      if {$count < $low || $count > $high} {
        continue
      }
      set reach [expr {max(abs($slow + $count * $slow_delay), abs($fast + $count * $fast_delay))}]
      if {$reach < $worst - 0.5e-12} {
        set best  $count
        set worst $reach
      }
    }
  }
  return $best
}

# Delay buffers ahead of a pin, named by pattern
proc delay_buffers_ahead {pin pattern} {
  set count 0
  while {[set buffer [delay_buffer_ahead $pin $pattern]] ne ""} {
    incr count
    set pin [$buffer findITerm A]
  }
  return $count
}

# Mean delay of the delay buffers named clk_*_delay* at each corner, with
# the parasitics already read; the given delays where there are none
proc delay_buffer_delays {corners defaults} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set sums {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clk_*_delay* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set times {}
    foreach pin [list [$inst findITerm A] [lindex $loads 0]] {
      set vertex [lindex [[get_pins [$pin getName /]] vertices] 0]
      lappend times [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
    }
    foreach corner $corners {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0)
        + [dict get [lindex $times 1] $corner] - [dict get [lindex $times 0] $corner]}]
    }
    incr count
  }
  if {!$count} {
    return $defaults
  }
  return [lmap corner $corners {expr {[dict get $sums $corner] / $count}}]
}

# Sets each lane run's delay buffers to the minimax count, measuring again
# after each pass. Returns {gaps changes}.
proc balance_lane_runs {runs tree_paths parasitics defaults passes} {
  set corners [dict keys $tree_paths]
  set block   [ord::get_db_block]
  set moved   {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set gaps    [lane_corner_gaps $runs $tree_paths $parasitics]
    set delays  [delay_buffer_delays $corners $defaults]
    set changes {}
    dict for {first pair} $gaps {
      set have  [delay_buffers_ahead [[$block findInst $first] findITerm A] clk_lane_delay*]
      set count [minimax_count $pair $delays -$have 24]
      if {$count != 0} {
        dict set changes $first $count
      }
    }
    if {![dict size $changes] || $pass == $passes - 1} {
      break
    }
    dict for {first count} [change_lane_delays $changes] {
      dict incr moved $first $count
    }
  }
  return [list $gaps $moved]
}

# The delay buffer named by pattern that drives a pin, or "" when none does
proc delay_buffer_ahead {pin pattern} {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Removes a delay buffer. On a routed database the joined net's wire would
# not reach the buffer's loads, so the wires of both nets go first and the
# joined net is routed again.
proc take_off_delay_buffer {buffer} {
  foreach pin {A Y} {
    set net [[$buffer findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  remove_buffers [$buffer getName]
}

# Applies lane_changes; a run with no delay buffer left to take off stays
# as it is. Returns the changes made.
proc change_lane_delays {changes} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set made   {}
  dict for {first count} $changes {
    set inst [$block findInst $first]
    lassign [box_centre [$inst getBBox]] x y
    set done 0
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $first/A] \
          -buffer_name clk_lane_delay -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        incr done
      } else {
        set buffer [delay_buffer_ahead [$inst findITerm A] clk_lane_delay*]
        if {$buffer eq ""} {
          break
        }
        take_off_delay_buffer $buffer
        incr done -1
      }
    }
    if {$done != 0} {
      dict set made $first $done
    }
  }
  return $made
}
