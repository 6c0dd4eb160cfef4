# ----------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks, timing repair and trunk rule after the tree
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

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

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Clock port buffer
# ============================================================================
# The tree's root buffers stand near the middle of the partition, so the
# port's own driver would see the whole wire from the east edge, at a
# transition far over the 40 ps limit. A BUFx12 next to the pin drives it.
set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] port_x port_y
set core [$block getCoreArea]
set port_buffer_x [expr {double([$core xMax]) / $micron - 3.0}]
insert_buffer -net clk -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clk_port_buffer \
  -net_name clk_port -location [list $port_buffer_x [expr {double($port_y) / $micron}]]

# A second BUFx12 halfway to the root buffers splits the run.
set port_net [[[$block findBTerm clk] getNet] getName]
foreach iterm [[$block findNet $port_net] getITerms] {
  set port_buffer_net [[[$iterm getInst] findITerm Y] getNet]
}
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$port_buffer_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [box_centre [[$iterm getInst] getBBox]] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
}
set repeater_x [expr {($port_buffer_x + double($sum_x) / $count / $micron) / 2}]
set repeater_y [expr {($port_y + double($sum_y) / $count) / 2 / $micron}]
insert_buffer -net [$port_buffer_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
  -buffer_name clk_port_repeater -net_name clk_port_trunk -location [list $repeater_x $repeater_y]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
# Each SRAM hangs two buffers below the net that sits two levels above the
# ungated leaf buffer nearest its clock pin, as many as its registers have.
# A BUFx12 next to that level's buffer drives the run to the channel, and a
# BUFx16f at the pin drives its 25 fF. No register's net carries the SRAM.
proc new_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set run_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_count 0
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set leaves {}
  dict for {net_name value} [tree_nets [$block findNet $root_name]] {
    lassign $value net gated
    if {$gated || $net_name eq $root_name || ![drives_registers $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list [$iterm getInst] {*}[box_centre [[$iterm getInst] getBBox]]]
      }
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 711 "post_cts.tcl: the tree of $root_name has no ungated leaf"
  }

  set sram [$block findInst $name]
  set pin  [$sram findITerm clk]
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
  set feed [[$upper_buffer findITerm A] getNet]

  incr sram_count
  lassign [box_centre [$upper_buffer getBBox]] run_x run_y
  set run_net [new_buffer $block $run_master clkbuf_sram_run_$sram_count $run_x $run_y $feed]
  set pin_x [expr {$x < ([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2 ? $x - [$pin_master getWidth] : $x}]
  set pin_net [new_buffer $block $pin_master clkbuf_sram_pin_$sram_count $pin_x [expr {$y - [$pin_master getHeight]}] $run_net]
  $pin connect $pin_net
  utl::info FLW 712 [format "post_cts.tcl: %s/clk from %s, two levels above leaf buffer %s %.1f um away" \
    $name [$feed getName] [$leaf_buffer getName] [expr {double($distance) / $micron}]]
}
global_connect

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port delays now count from the registers' mean clock arrival, so the SDC
# is read again. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable and test mode stay free in the flow so that hold repair sees
# the shift paths. Sign-off holds both low in the functional modes and times
# scan enable only at the 10 ns shift period, so repair leaves their setup at
# the functional period alone. The 10,000-pin enable tree would otherwise
# take every setup pass.
set_false_path -setup -from [get_ports {scan_en test_mode}]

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

estimate_parasitics -placement
foreach stronger {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $stronger]
  set changed 0
  dict for {net_name value} [tree_nets [$block findNet clk]] {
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
  utl::info FLW 715 "post_cts.tcl: $changed tree buffers now $stronger"
}

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder clocks the clock gates from a short branch of their own,
# which left the gated registers 20 to 40 ps ahead of the ungated ones at
# the slow corner. Buffers ahead of each gate bring its registers' mean
# arrival within half a buffer of the ungated mean, which spares hold
# buffers on the scan links between the two.
proc register_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        dict set pins [$iterm getName /] 1
      }
    }
  }
  return $pins
}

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

set gates {}
set free_nets {}
dict for {net_name value} [tree_nets [$block findNet clk]] {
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
set arrivals  [dict get [::clock_arrival::latencies] core_clk]
set free_pins [register_pins $free_nets]
set slow      [lindex $::env(CORNERS) 0]
set free_mean [mean_arrival $arrivals $free_pins $slow]

foreach gate $gates {
  set gated_nets {}
  dict for {net_name value} [tree_nets [[$gate findITerm GCLK] getNet]] {
    lappend gated_nets [lindex $value 0]
  }
  set gated_pins [register_pins $gated_nets]
  set step 0.0
  set gated_mean [mean_arrival $arrivals $gated_pins $slow]
  for {set added 0} {$added < 4} {incr added} {
    set gap [expr {$free_mean - $gated_mean}]
    if {$gap < 0.5 * $step || $gap < 5e-12} {
      break
    }
    lassign [box_centre [$gate getBBox]] gate_x gate_y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_name clkbuf_gate -location [list [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}]]
    estimate_parasitics -placement
    set arrivals   [dict get [::clock_arrival::latencies] core_clk]
    set step       [expr {[mean_arrival $arrivals $gated_pins $slow] - $gated_mean}]
    set gated_mean [mean_arrival $arrivals $gated_pins $slow]
  }
  set gap [expr {$free_mean - $gated_mean}]
  utl::info FLW 714 [format "post_cts.tcl: %s, %d registers, buffers ahead %d, %.1f ps before the ungated mean" \
    [$gate getName] [dict size $gated_pins] $added [expr {$gap * 1e12}]]
}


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
# Trunks get double spacing on M5 and M6 at the layers' own width. Twice the
# width is an even multiple of the minimum, which the kit's deck forbids
# (M5.W.3, M6.W.3) and the LEF's width table does not list.
set tech [ord::get_db_tech]
set spacing {}
foreach layer {M5 M6} {
  lappend spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $micron}]
}
create_ndr -name clock_trunk -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]

# A trunk drives only the tree's buffers and clock gates.
set trunks 0
set roots {}
foreach entry $::sram_clocks {
  dict set roots [lindex $entry 1] 1
}
foreach root_name [dict keys $roots] {
  dict for {net_name value} [tree_nets [$block findNet $root_name]] {
    set net [lindex $value 0]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        set trunk 0
      }
    }
    if {$trunk} {
      $net setNonDefaultRule $trunk_rule
      incr trunks
    }
  }
}
utl::info FLW 713 "post_cts.tcl: $trunks trunk nets on rule clock_trunk"

# ============================================================================
# Summary
# ============================================================================
set ::summary_stage 4_cts
source $::env(FLOW_SCRIPTS)/stage_summary.tcl
