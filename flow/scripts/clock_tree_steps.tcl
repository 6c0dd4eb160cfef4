# ----------------------------------------------------------------------------
# clock_tree_steps.tcl : clock tree tracing, sizing and balancing
# ----------------------------------------------------------------------------
# Sourced by a level's POST_CTS_TCL. ORFS sources hooks inside a procedure,
# so these procedures reach the block through ord::get_db_block.

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below a root net, each with 1 when a clock gate lies
# between it and the root.
proc tree_nets {root} {
  set tree  {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] [list $net $gated]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        set next_gated $gated
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set next_gated 1
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend queue [list $next $next_gated]
      }
    }
  }
  return $tree
}

proc is_register_clock {iterm} {
  return [expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

proc register_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[is_register_clock $iterm]} {
        dict set pins [$iterm getName /] 1
      }
    }
  }
  return $pins
}

# Mean arrival at the given register clock pins, in seconds
proc mean_arrival {arrivals pins corner} {
  set total 0.0
  set count 0
  dict for {pin corners} $arrivals {
    if {[dict exists $pins [[sta::sta_to_db_pin $pin] getName /]]} {
      set total [expr {$total + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# A placed buffer driving a new clock net from input, at x y in database units
proc new_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# ============================================================================
# Tree transitions
# ============================================================================
# The builder sizes the tree by the buffers' Liberty limit, and its nets
# into the leaf buffers carry 10 to 25 loads at up to 80 ps. Each tree
# buffer whose net is over 36 ps (the 40 ps limit less the flow's margin)
# becomes a BUFx16f, and a BUFx24 if that is not enough.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

proc upsize_tree_buffers {root} {
  estimate_parasitics -placement
  foreach stronger {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $stronger]
    set changed 0
    dict for {net_name value} [tree_nets $root] {
      set net [lindex $value 0]
      if {[load_slew $net] <= 36.0} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          [$iterm getInst] swapMaster $master
          incr changed
        }
      }
    }
    estimate_parasitics -placement
    utl::info FLW 715 "clock_tree_steps.tcl: $changed tree buffers now $stronger"
  }
}

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder clocks the clock gates from a short branch of their own,
# which left the gated registers 20 to 40 ps ahead of the ungated ones at
# the slow corner. Buffers ahead of each gate bring its registers' mean
# arrival within half a buffer of the ungated mean, which spares hold
# buffers on the scan links between the two.
proc balance_gated_branches {root clock corner} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gates {}
  set free_nets {}
  dict for {net_name value} [tree_nets $root] {
    lassign $value net gated
    if {!$gated} {
      lappend free_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  estimate_parasitics -placement
  set arrivals  [dict get [::clock_arrival::latencies] $clock]
  set free_pins [register_pins $free_nets]
  set free_mean [mean_arrival $arrivals $free_pins $corner]

  foreach gate $gates {
    set gated_nets {}
    dict for {net_name value} [tree_nets [[$gate findITerm GCLK] getNet]] {
      lappend gated_nets [lindex $value 0]
    }
    set gated_pins [register_pins $gated_nets]
    set step 0.0
    set gated_mean [mean_arrival $arrivals $gated_pins $corner]
    for {set added 0} {$added < 4} {incr added} {
      set gap [expr {$free_mean - $gated_mean}]
      if {$gap < 0.5 * $step || $gap < 5e-12} {
        break
      }
      lassign [box_centre [$gate getBBox]] gate_x gate_y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clkbuf_gate -location [list [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}]]
      estimate_parasitics -placement
      set arrivals   [dict get [::clock_arrival::latencies] $clock]
      set step       [expr {[mean_arrival $arrivals $gated_pins $corner] - $gated_mean}]
      set gated_mean [mean_arrival $arrivals $gated_pins $corner]
    }
    set gap [expr {$free_mean - $gated_mean}]
    utl::info FLW 714 [format "clock_tree_steps.tcl: %s, %d registers, buffers ahead %d, %.1f ps before the ungated mean" \
      [$gate getName] [dict size $gated_pins] $added [expr {$gap * 1e12}]]
  }
}

# ============================================================================
# Macro clock pins onto the register tree
# ============================================================================
# A macro clock pin hangs two buffers below the net that sits two levels
# above the ungated leaf buffer nearest the pin, as many as the registers
# have. A BUFx12 next to that level's buffer drives the run, and a BUFx16f
# at the pin drives its load. No register's net carries the macro.
proc hang_macro_clock {root inst_name pin_name index} {
  set block [ord::get_db_block]
  set leaves {}
  dict for {net_name value} [tree_nets $root] {
    lassign $value net gated
    if {$gated || $net eq $root || ![drives_registers $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list [$iterm getInst] {*}[box_centre [[$iterm getInst] getBBox]]]
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 711 "clock_tree_steps.tcl: the tree of [$root getName] has no ungated leaf"
  }

  set macro [$block findInst $inst_name]
  set pin   [$macro findITerm $pin_name]
  lassign [box_centre [$pin getBBox]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $leaf_buffer $distance]
    }
  }
  lassign $best leaf_buffer distance
  set upper_buffer ""
  foreach iterm [[[$leaf_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper_buffer [$iterm getInst]
    }
  }
  if {$upper_buffer eq "" || [$upper_buffer findITerm A] eq "NULL"} {
    utl::error FLW 716 "clock_tree_steps.tcl: leaf buffer [$leaf_buffer getName] has no buffer above it"
  }
  set feed [[$upper_buffer findITerm A] getNet]

  set run_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  lassign [box_centre [$upper_buffer getBBox]] run_x run_y
  set run_net [new_buffer $run_master clkbuf_macro_run_$index $run_x $run_y $feed]
  set box [$macro getBBox]
  set pin_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - [$pin_master getWidth] : $x}]
  set pin_net [new_buffer $pin_master clkbuf_macro_pin_$index $pin_x [expr {$y - [$pin_master getHeight]}] $run_net]
  $pin connect $pin_net
  utl::info FLW 712 [format "clock_tree_steps.tcl: %s/%s from %s, two levels above leaf buffer %s %.1f um away" \
    $inst_name $pin_name [$feed getName] [$leaf_buffer getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
