# ----------------------------------------------------------------------------
# eco_route.tcl : timing repair on a routed database, changed nets rerouted
# ----------------------------------------------------------------------------
# Run by ORFS's 'run' target. ECO_INPUT and ECO_SDC name the routed database
# and its constraints, ECO_SPEF its extracted parasitics, ECO_OUTPUT the
# database written. ECO_REPAIR lists the repairs (design, setup, hold), and
# ECO_SLEW_MARGIN, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN and ECO_BLOCK_HOLD_MARGIN
# their margins.
# ECO_BRANCH_TCL, where set, is sourced ahead of the repairs, and
# ECO_DRC_REPORT names the router violations whose nets are routed again,
# ECO_ROUTE_ALL set to 1 routes every net again from its guides, and
# ECO_TRUNK_LAYERS, with it, lifts the clock trunks' guides onto those layers.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)

if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
# The flow's own wire RC for the estimates: the layers fitted to the
# sign-off extraction, and the clock on the trunk layers. On the partition
# of run signoff_s4 the estimates of eleven trunk nets then read -3.4 to
# +6.2 ps from their extraction, where the platform's clock RC (51 ohm/um,
# 24 on M5 in the fit) put the nets that a split had changed at two to four
# times theirs.
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[env_var_exists_and_non_empty CLOCK_LAYERS]} {
  set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $wires
}

proc net_guides {block} {
  set guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    if {[llength $boxes]} {
      dict set guides [$net getName] $boxes
    }
  }
  return $guides
}

proc slew_violators {} {
  set report [file join $::env(REPORTS_DIR) eco_slew_violators.rpt]
  report_check_types -max_slew -violators > $report
  set channel [open $report r]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin $limit
    }
  }
  close $channel
  return $pins
}

# Same drive in a faster flavor first, then each stronger drive
proc faster_cells {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_(.*)$} $master -> stem drive fast flavor]} {
    return {}
  }
  set cells {}
  for {set next $drive} {$next <= 24} {incr next} {
    foreach variant [expr {$next == $drive ? [list $fast] : [list "" f]}] {
      foreach other [lsort -unique [list $flavor SL L]] {
        set name "$stem$next${variant}_ASAP7_75t_$other"
        if {$name eq $master || $name in $cells || ($next == $drive && $other eq $flavor)} {
          continue
        }
        set found [get_lib_cells -quiet */$name]
        if {[llength $found] && ![get_property [lindex $found 0] dont_use]} {
          lappend cells $name
        }
      }
    }
  }
  return $cells
}

# Named apart from the clock scripts' load_slew, which the branch step sources
proc data_load_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Points where a net's routed path from its one driver to its one load is
# cut into PIECES parts of equal length, each moved along the path to the
# nearest place with rows and no macro within 2 um, and dropped when that
# place is more than 30% of the path from its aim. The wire's segments
# form a graph of their end points (a via joins two layers at one point),
# and the path is the shortest one through it. The router writes each
# segment as a path of its own, so no junction needs to be followed.
proc route_cuts {block db_net pieces} {
  set wire [$db_net getWire]
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$wire eq "NULL" || $driver eq "" || [llength $loads] != 1 || [llength [$db_net getBTerms]] > 0} {
    utl::warn FLW 1127 "eco_route.tcl: [$db_net getName] is not a routed net of one driver and one load, and is not split"
    return {}
  }

  # Segment ends and their neighbours
  set neighbours [dict create]
  if {![info exists ::route_decoder]} {
    set ::route_decoder [odb::dbWireDecoder]
  }
  set decoder $::route_decoder
  $decoder begin $wire
  set previous ""
  set breaks [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VWIRE]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set node [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $node} {
        dict lappend neighbours $previous $node
        dict lappend neighbours $node $previous
      }
      set previous $node
    } elseif {$op in $breaks} {
      set previous ""
    }
  }

  # Path ends nearest the two pins
  set ends {}
  foreach iterm [list $driver [lindex $loads 0]] {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    dict for {node -} $neighbours {
      set gap [expr {abs([lindex $node 0] - $pin_x) + abs([lindex $node 1] - $pin_y)}]
      if {$nearest eq "" || $gap < $nearest_gap} {
        set nearest $node
        set nearest_gap $gap
      }
    }
    lappend ends $nearest
  }
  lassign $ends start end
  if {$start eq "" || $start eq $end} {
    utl::warn FLW 1128 "eco_route.tcl: no routed path found on [$db_net getName], which is not split"
    return {}
  }

  # Shortest path by distance along the wire
  set distance [dict create $start 0]
  set from [dict create]
  set open [list $start]
  set closed [dict create]
  while {[llength $open]} {
    set best [lindex $open 0]
    foreach node $open {
      if {[dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    dict set closed $best 1
    if {$best eq $end} {
      break
    }
    foreach next [dict get $neighbours $best] {
      if {[dict exists $closed $next]} {
        continue
      }
      set step [expr {abs([lindex $next 0] - [lindex $best 0]) + abs([lindex $next 1] - [lindex $best 1])}]
      set reach [expr {[dict get $distance $best] + $step}]
      if {![dict exists $distance $next]} {
        lappend open $next
      } elseif {$reach >= [dict get $distance $next]} {
        continue
      }
      dict set distance $next $reach
      dict set from $next $best
    }
  }
  if {![dict exists $closed $end]} {
    utl::warn FLW 1128 "eco_route.tcl: no routed path found on [$db_net getName], which is not split"
    return {}
  }
  set path [list $end]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $from [lindex $path 0]]]
  }
  set length [dict get $distance $end]

  # Places along the path, one micron apart, with rows and no macro
  set step [$block getDbUnitsPerMicron]
  set samples {}
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set span [expr {abs($bx - $ax) + abs($by - $ay)}]
    for {set offset 0} {$offset < $span} {incr offset $step} {
      set x [expr {$ax + ($bx - $ax) * $offset / $span}]
      set y [expr {$ay + ($by - $ay) * $offset / $span}]
      if {[placeable $block $x $y]} {
        lappend samples [list [expr {$walked + $offset}] $x $y]
      }
    }
    incr walked $span
  }
  set cuts {}
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set aim [expr {$length * $piece / double($pieces)}]
    set chosen ""
    foreach sample $samples {
      set miss [expr {abs([lindex $sample 0] - $aim)}]
      if {$chosen eq "" || $miss < $chosen_miss} {
        set chosen $sample
        set chosen_miss $miss
      }
    }
    # A cut far from its aim leaves most of the wire on one side
    if {$chosen ne "" && $chosen_miss <= 0.3 * $length && [lsearch -exact $cuts $chosen] < 0} {
      lappend cuts $chosen
    }
  }
  return [list [expr {$length / double($step)}] $cuts]
}

# Rows by their lower edge, and macro boxes with 2 um round them, read once
proc placeable {block x y} {
  if {![info exists ::placeable_rows]} {
    set ::placeable_rows [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend ::placeable_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set ::placeable_row_lows [lsort -integer [dict keys $::placeable_rows]]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set ::placeable_macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::placeable_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  foreach macro $::placeable_macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  set index [lsearch -integer -sorted -bisect $::placeable_row_lows $y]
  if {$index < 0} {
    return 0
  }
  foreach row [dict get $::placeable_rows [lindex $::placeable_row_lows $index]] {
    lassign $row x0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Values of one option of an SDC command, as the file writes them
proc sdc_values {pattern} {
  set channel [open $::env(ECO_SDC) r]
  set matches [regexp -all -inline -line $pattern [read $channel]]
  close $channel
  return [lmap {line value} $matches {set value}]
}

proc report_state {label} {
  set pins [slew_violators]
  utl::info FLW 1101 "eco_route.tcl: $label, [dict size $pins] pins over the slew limit"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# ============================================================================
# Parasitics of the routed database
# ============================================================================
# Each corner reads the final stage's extracted parasitics. Extraction is
# not run in this session: it rewrites every net's wire in its own order,
# and the detailed router then reads zero-length segments and violations on
# nets that were never touched, and routes the whole block again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_state "before the ECO"

# The partition's views read hold at the top's registers behind its outputs
# up to 7.5 ps later than flat timing at FF (run signoff_s3: +4.4 ps on the
# views, -3.1 ps flat at u_gather/est_data_entry[49]). In this session only,
# the clock pins of the registers that a block's outputs reach through
# buffers and inverters take ECO_BLOCK_HOLD_MARGIN more hold uncertainty
# than the SDC gives, so that hold repair leaves that much more there.
proc block_output_registers {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      set inputs  0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return [dict keys $registers]
}

if {[env_var_exists_and_non_empty ECO_BLOCK_HOLD_MARGIN]} {
  set hold_uncertainties [sdc_values {^set_clock_uncertainty\s+-hold\s+([0-9.]+)}]
  if {![llength $hold_uncertainties]} {
    utl::error FLW 1131 "eco_route.tcl: $::env(ECO_SDC) sets no hold uncertainty"
  }
  set hold_uncertainty [tcl::mathfunc::max {*}$hold_uncertainties]
  set registers [block_output_registers $block]
  set clock_pins {}
  foreach name $registers {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  if {[llength $clock_pins] != [llength $registers]} {
    utl::error FLW 1132 "eco_route.tcl: [llength $clock_pins] clock pins found for [llength $registers] registers behind the blocks' outputs"
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_BLOCK_HOLD_MARGIN)}] $clock_pins
  utl::info FLW 1133 [format "eco_route.tcl: %d registers behind the blocks' outputs take %.1f ps of hold uncertainty" \
    [llength $clock_pins] [expr {$hold_uncertainty + $::env(ECO_BLOCK_HOLD_MARGIN)}]]
  report_worst_slack -min -digits 1
}

# Nets by the instance and pin names that they join
proc net_topology {block} {
  set topology {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set topology [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
    }
  }
  return $topology
}

# With the extraction alone, a net that a repair or the branch step makes
# or changes has no wire (EST-0027, wire load models): in run
# top_boundary_eco3 setup repair left lane 3 met and extraction then read
# -76.2 ps on it. The placement estimate sets the resizer's source, the
# extraction is read over it, and each net whose pins changed takes its
# estimate again. The estimate also clears the resizer's record of nets
# edited in the database, on which its next command would stop (EST-0104).
proc parasitics_on_extraction {block topology_before} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set estimated 0
  dict for {name pins} [net_topology $block] {
    if {![dict exists $topology_before $name] || [dict get $topology_before $name] ne $pins} {
      est::estimate_parasitic_net [sta::find_net $name]
      incr estimated
    }
  }
  sta::delays_invalid
  utl::info FLW 1122 "eco_route.tcl: extracted parasitics read again, $estimated changed nets estimated"
}

# ============================================================================
# Repair
# ============================================================================
# The incremental global router starts on the routed database, whose guides
# it reads back. Fillers go first, so that new and resized cells find room.
set pins_before [net_pins $block]
set topology_before [net_topology $block]
set wires_before [net_wires $block]
set guides_before [net_guides $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Every pin of a clock net is held to the clock path limit after
# extraction: register and SRAM clock pins, and the inputs of the tree's
# buffers, inverters and clock gates. Design repair does not do this for a
# clock. Nets are taken deepest first, so that a net's stronger or second
# driver is on its input net before that net is read. In the partition of
# run signoff_s4 the trunk nets into the leaf buffers read up to 56.3 ps at
# SS (134 pins over 40 ps) with BUFx24 drivers, their 25 to 29 fF of pins
# and wire spread over about 130 um of M5 and M6.
#
# Each net over the target (ECO_SLEW_MARGIN percent inside the limit) first
# gets the first stronger driver of the same Vt that brings it to the
# target. The margin is kept because changed nets are routed again: in run
# signoff_s3 a leaf read 38.9 ps on the route stage's extraction and 49.8 ps
# after the ECO. This goes ahead of the branch step, which measures the tree
# as it will be.
#
# A net still over the target at the strongest drive is set by its wire
# (the APB clock's leaves along u_part3's edge in run top_boundary_eco3:
# 55.9 ps, 49.9 ps with a BUFx24). A second driver of the same cell on the
# same input net takes the half of the loads farther from the first, so
# both halves keep one stage and their arrivals stay close. The loads are
# halved at their median along the longer side of their box, so each half
# lies on one side: halved by distance from the first driver, the far half
# of clknet_5_11_0_clk_regs took loads on both sides of it, routed 80 um,
# and four of them read 40.1 to 42.4 ps at SS. In the first
# round it is placed at those loads' centroid. Later rounds split nets
# nearer the root, whose net above has longer wires, so it goes halfway from
# the first driver to that centroid, and the net above gains half the wire:
# at the centroid a third-round split took clknet_1_0_0_clk_regs to 55.5 ps.
# Halfway in every round, two first-round drivers landed in the coefficient
# bank's logic and the detailed route ended at 51 violations there.
# The new net takes the first net's trunk rule and those of its route-stage
# guides that lie over its own pins (below). Each round reads the changed
# nets' placement estimates before the next, up to four rounds.
proc clock_net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Nets of the clock network below the clock ports, deepest first
proc clock_network_nets {block} {
  set depths [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] 0]
      }
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $depths [$net getName]]} {
      continue
    }
    dict set depths [$net getName] [list $net $depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output Y
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$depth + 1}]]
      }
    }
  }
  set nets [lsort -integer -decreasing -index 1 [dict values $depths]]
  return [lmap entry $nets {lindex $entry 0}]
}

set split_parents {}
if {"design" in $::env(ECO_REPAIR)} {
  # The timer's slew report leaves out the SDC's clock path limit, so each
  # clock net is read against the tightest one here.
  set limits [sdc_values {^set_max_transition\s+-clock_path\s+([0-9.]+)}]
  if {![llength $limits]} {
    utl::error FLW 1119 "eco_route.tcl: $::env(ECO_SDC) sets no clock path transition limit"
  }
  set clock_transition [tcl::mathfunc::min {*}$limits]
  set clock_target [expr {$clock_transition * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set clock_nets [clock_network_nets $block]
  if {![llength $clock_nets]} {
    utl::error FLW 1136 "eco_route.tcl: no clock network found from the clock ports"
  }
  set split_nets {}
  for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    set split 0
    foreach db_net $clock_nets {
      set net [sta::find_net [$db_net getName]]
      if {$net eq "" || $net eq "NULL"} {
        utl::error FLW 1115 "eco_route.tcl: no timing net [$db_net getName]"
      }
      set before [clock_net_slew $net]
      if {$before <= $clock_target} {
        continue
      }
      set driver ""
      foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        utl::warn FLW 1137 [format "eco_route.tcl: clock net %s at %.1f ps has no buffer or inverter driver and is left" \
          [$db_net getName] $before]
        continue
      }

      # Stronger driver
      set cell   [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
      set master [get_property $cell ref_name]
      set flavor [lindex [split $master _] end]
      foreach stronger [faster_cells $master] {
        if {[lindex [split $stronger _] end] ne $flavor} {
          continue
        }
        replace_cell $cell $stronger
        if {[clock_net_slew $net] <= $clock_target} {
          break
        }
      }
      if {[get_property $cell ref_name] ne $master} {
        incr resized
        utl::info FLW 1118 [format "eco_route.tcl: clock driver %s %s to %s, net slew %.1f to %.1f (target %.1f)" \
          [$driver getName] $master [get_property $cell ref_name] $before [clock_net_slew $net] $clock_target]
      }
      set after [clock_net_slew $net]
      if {$after <= $clock_target} {
        continue
      }

      # Second driver for the far half
      set input [[$driver findITerm A] getNet]
      set sinks {}
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend sinks [list $iterm $x $y]
        }
      }
      if {[llength $sinks] < 2 || $input eq "NULL"} {
        utl::warn FLW 1120 [format "eco_route.tcl: clock net %s at %.1f ps has %d sinks and is not split" \
          [$db_net getName] $after [llength $sinks]]
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
      set sinks [lsort -integer -index $axis $sinks]
      set middle [expr {[llength $sinks] / 2}]
      set low  [lrange $sinks 0 [expr {$middle - 1}]]
      set high [lrange $sinks $middle end]
      set low_mean  [expr {[::tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
      set high_mean [expr {[::tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
      set far [expr {abs($high_mean - $origin) >= abs($low_mean - $origin) ? $high : $low}]
      set centre_x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]]] / [llength $far]}]
      set centre_y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]]] / [llength $far]}]
      if {$round > 1} {
        set centre_x [expr {($driver_x + $centre_x) / 2}]
        set centre_y [expr {($driver_y + $centre_y) / 2}]
      }
      set centre_x [expr {round($centre_x)}]
      set centre_y [expr {round($centre_y)}]
      set suffix _split
      for {set index 2} {[$block findInst [$driver getName]$suffix] ne "NULL" || [$block findNet [$db_net getName]$suffix] ne "NULL"} {incr index} {
        set suffix _split$index
      }
      set name [$driver getName]$suffix
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      $clone setLocation $centre_x $centre_y
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect $input
      set far_net [odb::dbNet_create $block [$db_net getName]$suffix]
      $far_net setSigType CLOCK
      if {[$db_net getNonDefaultRule] ne "NULL"} {
        $far_net setNonDefaultRule [$db_net getNonDefaultRule]
      }
      [$clone findITerm Y] connect $far_net
      foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      set parent [$db_net getName]
      if {[dict exists $split_parents $parent]} {
        set parent [dict get $split_parents $parent]
      }
      dict set split_parents [$far_net getName] $parent
      lappend split_nets [$db_net getName] [$far_net getName]
      incr split
    }
    utl::info FLW 1138 "eco_route.tcl: clock round $round, $resized drivers resized, $split nets split"
    if {!$resized && !$split} {
      break
    }
    parasitics_on_extraction $block $topology_before
    set clock_nets [clock_network_nets $block]
  }
  set clock_over {}
  foreach db_net $clock_nets {
    set slew [clock_net_slew [sta::find_net [$db_net getName]]]
    if {$slew > $clock_transition} {
      lappend clock_over [format "%s %.1f" [$db_net getName] $slew]
    }
  }
  utl::info FLW 1139 "eco_route.tcl: [llength $clock_over] clock nets over $clock_transition ps on the session's parasitics: [lrange $clock_over 0 9]"
}

# The flow's stages bar these cells themselves, and this session is not one
# of them. Without the list, design repair on run top_grt_p1 buffered long
# nets with HB1xp67 delay cells and left 700 ps of slew after extraction.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Each data net over the slew limit first gets the first faster driver that
# brings its loads ECO_SLEW_MARGIN percent inside the limit. The net
# keeps its wires, so its extracted parasitics still hold and the slew read
# here is the one extraction will give. A buffer that repair_design inserts
# makes a new net with a placement estimate only, which misses the detours
# round the partitions.
if {"design" in $::env(ECO_REPAIR)} {
  set drivers {}
  dict for {name limit} [slew_violators] {
    # Names are found exactly in the database, not as patterns. The timer
    # prints instance names without the database's escapes on brackets and
    # on the slashes that the tree builder puts in its buffers' names.
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst  [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\] / \\/} $inst_name]]
    }
    set bterm [$block findBTerm $name]
    if {$slash > 0 && $inst ne "NULL" && [$inst findITerm [string range $name [expr {$slash + 1}] end]] ne "NULL"} {
      set db_net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    } elseif {$bterm ne "NULL"} {
      set db_net [$bterm getNet]
    } else {
      utl::error FLW 1114 "eco_route.tcl: $name over the slew limit is neither a pin nor a port"
    }
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set net [sta::find_net [$db_net getName]]
    if {$net eq "" || $net eq "NULL"} {
      utl::error FLW 1115 "eco_route.tcl: no timing net [$db_net getName] for $name"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set target [expr {$limit * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
      dict set drivers [get_full_name [get_cells -of_objects $pin]] [list $net $limit $target]
    }
  }
  set wire_bound {}
  dict for {inst entry} $drivers {
    lassign $entry net limit target
    set cell [get_cells $inst]
    set master [get_property $cell ref_name]
    set before [data_load_slew $net]
    set chosen $master
    foreach faster [faster_cells $master] {
      replace_cell $cell $faster
      set slew [data_load_slew $net]
      if {$slew <= $target} {
        set chosen $faster
        break
      }
      if {$slew <= $limit && $chosen eq $master} {
        set chosen $faster
      }
    }
    if {[get_property $cell ref_name] ne $chosen} {
      replace_cell $cell $chosen
    }
    utl::info FLW 1107 [format "eco_route.tcl: %s %s to %s, load slew %.1f to %.1f (target %.1f)" \
      $inst $master [get_property $cell ref_name] $before [data_load_slew $net] $target]
    if {[data_load_slew $net] > $limit} {
      lappend wire_bound [list $inst $net [data_load_slew $net] $target]
    }
  }

  # A net still over the limit at the strongest driver is set by its wire.
  # In run signoff_s3 such nets had routed round the partitions and the
  # notch's corner (a 74 um span routed as about 180 um), where a buffer
  # placed on the straight estimate leaves the detour on one side. Each
  # two-pin net of them is cut along its routed path into as many equal
  # parts as the square root of its slew over the target, a wire's slew
  # rising with the square of its length, with a buffer of the driver's
  # cell at each cut.
  set split_count 0
  set split_index 1
  foreach entry $wire_bound {
    lassign $entry inst net slew target
    set db_net [sta::sta_to_db_net $net]
    set pieces [expr {max(2, int(ceil(sqrt($slew / $target))))}]
    set route [route_cuts $block $db_net $pieces]
    if {![llength $route]} {
      continue
    }
    if {![llength [lindex $route 1]]} {
      utl::warn FLW 1130 [format "eco_route.tcl: %s, %.1f um routed, has no place with rows near its cuts and is not split" \
        [$db_net getName] [lindex $route 0]]
      continue
    }
    lassign $route length cuts
    set driver [sta::sta_to_db_inst [get_cells $inst]]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    $load disconnect
    set near_net $db_net
    set places {}
    foreach cut $cuts {
      lassign $cut walked x y
      incr split_count
      # A later pass finds the names of the earlier passes' buffers taken
      while {[$block findInst eco_route_split_$split_index] ne "NULL" || [$block findNet eco_route_split_net_$split_index] ne "NULL"} {
        incr split_index
      }
      set buffer [odb::dbInst_create $block $master eco_route_split_$split_index]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set far_net [odb::dbNet_create $block eco_route_split_net_$split_index]
      dict set split_parents [$far_net getName] [$db_net getName]
      [$buffer findITerm A] connect $near_net
      [$buffer findITerm Y] connect $far_net
      set near_net $far_net
      lappend places [format "(%.1f, %.1f) at %.0f%%" [expr {$x / double([$block getDbUnitsPerMicron])}] \
        [expr {$y / double([$block getDbUnitsPerMicron])}] [expr {100.0 * $walked / [$block getDbUnitsPerMicron] / $length}]]
    }
    $load connect $near_net
    utl::info FLW 1125 [format "eco_route.tcl: %s, %.1f um routed, %.1f ps, cut by %d %s at %s" \
      [$db_net getName] $length $slew [llength $cuts] [$master getName] [join $places ", "]]
  }
  utl::info FLW 1126 "eco_route.tcl: $split_count buffers on the routes of [llength $wire_bound] nets over the limit at their best driver"
}

parasitics_on_extraction $block $topology_before
if {[info exists split_nets]} {
  foreach {near far} $split_nets {
    utl::info FLW 1121 [format "eco_route.tcl: clock net %s split, sink slew %.1f and %.1f ps" $near \
      [clock_net_slew [sta::find_net $near]] [clock_net_slew [sta::find_net $far]]]
  }
}

# Clock changes of the level go first, so that repair sees the clock that
# the routed database will have. They go ahead of the incremental route: a
# delay buffer taken off within it stopped the route on GRT-0703 in run
# top_boundary's ECO.
if {[env_var_exists_and_non_empty ECO_BRANCH_TCL]} {
  source $::env(ECO_BRANCH_TCL)
}

remove_fillers
global_route -start_incremental

# The nets that the branch step changed have no global route, so one load
# of each is connected again, which the incremental route follows. Left
# out, they reached the detailed router without guides and stayed unrouted
# (FLW-1106 in run top_boundary's ECO).
set branch_nets 0
dict for {name terms} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      incr branch_nets
      break
    }
  }
}
utl::info FLW 1116 "eco_route.tcl: $branch_nets nets of the branch step handed to the incremental route"
parasitics_on_extraction $block $topology_before

if {"design" in $::env(ECO_REPAIR)} {
  # Where no cell reaches the target, the first that meets the limit itself
  # is kept, and what is still over the limit is buffered.
  repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN) -verbose
}
# Buffer removal is left out: a buffer taken off within the incremental
# route stopped it on GRT-0703 (run top_boundary_eco4).
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
}
if {"hold" in $::env(ECO_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# A resized cell's nets take the placement estimate in the resizer, so the
# first repairs read them short of their extracted wires. On run
# signoff_s3's final stage setup repair ended at +5.4 ps on the session's
# estimates and at -9.3 ps once the extraction was read again, and two more
# rounds brought it to +5.1 ps. So the extraction is read again and the
# repairs repeated, up to three rounds, until setup, hold and slew hold on it.
for {set round 1} {$round <= 3} {incr round} {
  parasitics_on_extraction $block $topology_before
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slews [dict size [slew_violators]]
  utl::info FLW 1124 [format "eco_route.tcl: round %d on the extraction, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    $round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    break
  }
  if {"design" in $::env(ECO_REPAIR)} {
    repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
  }
  if {"setup" in $::env(ECO_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
  }
  if {"hold" in $::env(ECO_REPAIR)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
}

# ============================================================================
# Legalization of new and resized cells
# ============================================================================
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires of the changed nets
# ============================================================================
# A net is changed when its pins, their cells, places or orientations differ
# from before, or when it is new. Only these lose their wires, so the
# detailed router keeps every other net as routed.
set changed {}
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend changed $name
  }
}
# Nets in the routed database's own router violations (ECO_DRC_REPORT, where
# set) are routed again on their kept guides. Run top_grt_p1 ended with one
# M6 short 0.12 um inside a partition's edge.
set violating {}
if {[env_var_exists_and_non_empty ECO_DRC_REPORT]} {
  set channel [open $::env(ECO_DRC_REPORT) r]
  set text [read $channel]
  close $channel
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1112 "eco_route.tcl: no net $name of $::env(ECO_DRC_REPORT)"
    }
    if {$name ni $changed && $name ni $violating && ![$net isSpecial]} {
      lappend violating $name
    }
  }
  utl::info FLW 1113 "eco_route.tcl: [llength $violating] more nets from the router's violations"
}
set changed [concat $changed $violating]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1103 "eco_route.tcl: [llength $changed] changed nets, [llength $locked] cells held in place"
foreach name [lrange $changed 0 49] {
  puts "  $name"
}

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# A changed net whose pins all still lie within 3 um of its guides of the
# route stage (a resized driver or load, or a buffer placed on its path)
# takes those guides back, and a piece of a net cut along its route takes
# the whole net's guides. A pin that legalization moved out of them gets a
# guide from its gcell to the nearest of them, on every layer up to that
# guide's. The incremental route gave such nets new and often longer
# paths: in run signoff_s3_eco2 net176483 went from 23.2 to 32.4 fF after
# its driver was sized up on the old wire's extraction, and its load slewed
# at 246 ps.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set bridge_reach [expr {3 * [$block getDbUnitsPerMicron]}]
set routing_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_levels [$layer getRoutingLevel] $layer
  }
}
# The far half of a split clock net takes the first net's guides cut to the
# gcells of its own pins' box and one more round it, beside its own global
# route, so that it is not routed back along the first net's path. With the
# first net's whole guides, the far half of clknet_5_11_0_clk_regs,
# estimated at 24.1 ps, read 40.7 ps at SS. Cut to the box, those guides
# alone may not join the far half's pins, which the first net can join
# through its own driver outside the box.
proc guides_in_box {net boxes gcell} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set left   [expr {([tcl::mathfunc::min {*}$xs] / $gcell - 1) * $gcell}]
  set right  [expr {([tcl::mathfunc::max {*}$xs] / $gcell + 2) * $gcell}]
  set bottom [expr {([tcl::mathfunc::min {*}$ys] / $gcell - 1) * $gcell}]
  set top    [expr {([tcl::mathfunc::max {*}$ys] / $gcell + 2) * $gcell}]
  set kept {}
  foreach box $boxes {
    lassign $box layer via_layer x_min y_min x_max y_max congested
    if {$x_max >= $left && $x_min <= $right && $y_max >= $bottom && $y_min <= $top} {
      lappend kept [list $layer $via_layer [expr {max($x_min, $left)}] [expr {max($y_min, $bottom)}] \
        [expr {min($x_max, $right)}] [expr {min($y_max, $top)}] $congested]
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  return $kept
}

set guides_kept 0
set bridged 0
set far_halves 0
foreach name $changed {
  set source $name
  if {[info exists split_parents] && [dict exists $split_parents $name]} {
    set source [dict get $split_parents $name]
  }
  if {![dict exists $guides_before $source]} {
    continue
  }
  set net [$block findNet $name]
  set boxes [dict get $guides_before $source]
  set position [expr {[info exists split_nets] ? [lsearch -exact $split_nets $name] : -1}]
  if {$position >= 0 && $position % 2 == 1} {
    set boxes [guides_in_box $net $boxes $gcell]
    incr far_halves
  }
  set bridges {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest {}
    set distance -1
    foreach box $boxes {
      lassign $box layer via_layer x_min y_min x_max y_max
      set near_x [expr {min(max($x, $x_min), $x_max)}]
      set near_y [expr {min(max($y, $y_min), $y_max)}]
      set gap [expr {abs($x - $near_x) + abs($y - $near_y)}]
      if {$distance < 0 || $gap < $distance} {
        set distance $gap
        set nearest [list $layer $near_x $near_y]
      }
      if {$gap == 0} {
        break
      }
    }
    if {$distance > $bridge_reach} {
      set bridges {}
      break
    }
    if {$distance > 0} {
      lappend bridges [list $x $y {*}$nearest]
    }
  }
  if {$distance > $bridge_reach} {
    continue
  }
  $net clearGuides
  foreach box $boxes {
    lassign $box layer via_layer x_min y_min x_max y_max congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
  }
  foreach bridge $bridges {
    lassign $bridge x y layer near_x near_y
    set rect [odb::new_Rect [expr {min($x, $near_x) - $gcell}] [expr {min($y, $near_y) - $gcell}] \
                            [expr {max($x, $near_x) + $gcell}] [expr {max($y, $near_y) + $gcell}]]
    for {set level 1} {$level <= [$layer getRoutingLevel]} {incr level} {
      set above [expr {min($level + 1, [$layer getRoutingLevel])}]
      odb::dbGuide_create $net [dict get $routing_levels $level] [dict get $routing_levels $above] $rect 0
    }
    incr bridged
  }
  incr guides_kept
}
utl::info FLW 1134 "eco_route.tcl: $guides_kept of [llength $changed] changed nets take back their guides of the route stage, $bridged pins bridged to them"
utl::info FLW 1140 "eco_route.tcl: $far_halves far halves of split clock nets take their own global route and their first net's guides over their pins"

# The other nets give up their guides, so that track assignment works on the
# changed nets alone. The router's first pass still visits the whole block,
# and keeps every routed net as it is. Their guides are kept here, for the
# retry below.
# With ECO_ROUTE_ALL set to 1, every net gives up its wire instead and keeps
# its guides, and the router routes the whole level again. On the top of run
# top_grt_p1, routing the 763 changed nets alone between kept wires still
# left 160 violations after 36 passes and stopped twice on DRT-1231, where
# the whole top had routed to one violation from its guides.
set route_all [expr {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)}]
set unrouted 0
set guideless {}
set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$route_all && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
      if {[llength [$net getGuides]] == 0} {
        lappend guideless [$net getName]
      }
    }
  } else {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
}
utl::info FLW 1104 "eco_route.tcl: $unrouted nets without wires go to the detailed router"

# The route stage's global route left a few trunk nets of the clock tree on
# M4 and M5, and the trunk share fell to 94.9% (run signoff_s3_eco2: 78.6 um
# of clknet_3_0_0_u_interp/datapath_clk between 14 leaf buffers, whose
# guides were on M1 to M5 only, and 73.5 um of clk_lane1_tap_net). With
# every net routed again, each trunk net's guides on M4 and M5 move two
# levels up, to the layer of the same direction, and the gcells of its pins
# keep a guide on every layer up to the clock layers for the via stack. A
# trunk net drives buffers, inverters and clock gates only, as in the own
# check of the trunk share. The clock ports' nets keep their guides, since
# their pins are not on M1.
if {$route_all && [env_var_exists_and_non_empty ECO_TRUNK_LAYERS]} {
  set tech [ord::get_db_tech]
  set trunk_levels [lmap name $::env(ECO_TRUNK_LAYERS) {[$tech findLayer $name] getRoutingLevel}]
  set lowest_trunk [tcl::mathfunc::min {*}$trunk_levels]
  set highest_trunk [tcl::mathfunc::max {*}$trunk_levels]
  set lifted_nets {}
  set lifted_length 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || ![llength [$net getGuides]] || [llength [$net getBTerms]]} {
      continue
    }
    set trunk 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr sinks
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB|ICG)} [$master getName]] || [$master getType] ne "CORE"} {
        set trunk 0
        break
      }
    }
    if {!$trunk || !$sinks} {
      continue
    }
    set pin_gcells {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] == 1} {
        set box [$guide getBox]
        lappend pin_gcells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes {}
    set lift 0
    foreach guide [$net getGuides] {
      set box   [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$level > 3 && $level < $lowest_trunk && $rect ni $pin_gcells} {
        incr lift [expr {max([$box dx], [$box dy])}]
        set level [expr {min($level + 2, $highest_trunk)}]
      }
      lappend boxes [list $level $rect [$guide isCongested]]
    }
    if {!$lift} {
      continue
    }
    foreach rect $pin_gcells {
      for {set level 4} {$level <= $highest_trunk} {incr level} {
        lappend boxes [list $level $rect 0]
      }
    }
    $net clearGuides
    foreach box [lsort -unique $boxes] {
      lassign $box level rect congested
      set above [expr {min($level + 1, $highest_trunk)}]
      odb::dbGuide_create $net [dict get $routing_levels $level] [dict get $routing_levels $above] [odb::new_Rect {*}$rect] $congested
    }
    lappend lifted_nets [$net getName]
    incr lifted_length $lift
  }
  utl::info FLW 1135 [format "eco_route.tcl: %d trunk nets lifted to %s, %.1f um of guides: %s" \
    [llength $lifted_nets] $::env(ECO_TRUNK_LAYERS) [expr {double($lifted_length) / [$block getDbUnitsPerMicron]}] \
    [lrange $lifted_nets 0 9]]
}

# The incremental route left a few new nets of the branch step without a
# route and without a message (the delay buffers' nets on two partitions'
# legs in run top_boundary's ECO), and the router leaves a net without
# guides unrouted. Each such net gets guides over its pins' bounding box,
# 1 um wider, on every layer up to the top routing layer.
if {[llength $guideless] > 0} {
  set tech   [ord::get_db_tech]
  set margin [$block getDbUnitsPerMicron]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      lappend layers $layer
    }
  }
  foreach name $guideless {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set box [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    foreach layer $layers above [concat [lrange $layers 1 end] [lindex $layers end]] {
      odb::dbGuide_create $net $layer $above $box 0
    }
  }
  utl::warn FLW 1117 "eco_route.tcl: [llength $guideless] nets without a global route take guides over their pins: [lrange $guideless 0 9]"
}

# ============================================================================
# Detailed route
# ============================================================================
# The routing layers are the floorplan's, kept in the database. With no
# net to route the router has no guide at all and stops (DRT-0626), so it
# runs only when the repair changed something.
#
# On a routed block the router can stop with DRT-1231, a pin without access
# point, on a net that the repair did not touch: its kept wire blocks the
# access. The nets of the pins named in this session's log then lose their
# wires and get their guides back, and the router runs again, at most three
# times; a stop with no new net named is the router's own error.
proc access_point_nets {block} {
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log_file]} {
    utl::error FLW 1110 "eco_route.tcl: no log $log_file to read the router's stop from"
  }
  set channel [open $log_file r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net   NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 1111 "eco_route.tcl: no net on the pin $pin that the router named"
    }
    lappend nets [$net getName]
  }
  return [lsort -unique $nets]
}

proc eco_detailed_route {block kept_guides} {
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                   -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
      return
    }
    set fresh {}
    foreach name [access_point_nets $block] {
      if {$name ni $cleared && [dict exists $kept_guides $name]} {
        lappend fresh $name
      }
    }
    if {![llength $fresh] || $attempt == 3} {
      error $message
    }
    foreach name $fresh {
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
      lappend cleared $name
    }
    utl::warn FLW 1109 "eco_route.tcl: the router stopped on pins without access (DRT-1231); [llength $fresh] nets lose their wires and keep their guides: [lrange $fresh 0 9]"
  }
}

# In run signoff_s3 the router ran a net down the notch's west edge on the
# M3 track next to it and left its M2 via 13 nm from the notch (18 nm rule),
# through every pass of the route stage and of the ECO. For the detailed
# route each obstruction on a routing layer above M2 gets a ring one pitch
# wide inside the die, which is taken away again after it. M1 and M2 keep
# their tracks, so that the cells along the notch keep their pin access.
set die [$block getDieArea]
set rings {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 3} {
    continue
  }
  set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
  lappend rings [odb::dbObstruction_create $block $layer \
    [expr {max([$die xMin], [$box xMin] - $pitch)}] [expr {max([$die yMin], [$box yMin] - $pitch)}] \
    [expr {min([$die xMax], [$box xMax] + $pitch)}] [expr {min([$die yMax], [$box yMax] + $pitch)}]]
}
utl::info FLW 1129 "eco_route.tcl: [llength $rings] obstructions ringed for the detailed route"

if {$unrouted > 0} {
  eco_detailed_route $block $kept_guides
} else {
  utl::info FLW 1108 "eco_route.tcl: nothing to route, the routed database stands as it is"
}

# The router can end with a few violations where its last passes moved a
# neighbour. The signal nets that its report names, and those of the cells
# within 1 um of each violation, lose their wires, take back their guides
# and are routed again, up to twice. In run part_clock_eco2 this did not
# clear its 3 M2 end-of-line violations between two nets of one AND3 of
# u_history beside clkbuf_leaf_152_clk_regs: the router came back to them.
for {set attempt 1} {$unrouted > 0 && $attempt <= 2} {incr attempt} {
  set channel [open $::env(REPORTS_DIR)/eco_route_drc.rpt r]
  set text [read $channel]
  close $channel
  set violations [regexp -all {violation type:} $text]
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1141 "eco_route.tcl: no net $name of the router's violations"
    }
    if {![$net isSpecial] && $name ni $nets} {
      lappend nets $name
    }
  }
  set reach [$block getDbUnitsPerMicron]
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set left   [expr {round($x0 * $reach) - $reach}]
    set bottom [expr {round($y0 * $reach) - $reach}]
    set right  [expr {round($x1 * $reach) + $reach}]
    set top    [expr {round($y1 * $reach) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
  }
  if {!$violations || ![llength $nets]} {
    break
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]] && [dict exists $kept_guides $name]} {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
    }
  }
  utl::warn FLW 1142 "eco_route.tcl: $violations router violations, [llength $nets] nets routed again: [lrange $nets 0 9]"
  eco_detailed_route $block $kept_guides
}

if {$unrouted > 0 && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
foreach ring $rings {
  odb::dbObstruction_destroy $ring
}

# The router may move a neighbour's wires to clear a violation: those nets
# are listed. It also writes back the clock nets of the trunk rule without
# the TAPER mark on their pin vias, which counts here as a change.
set moved {}
dict for {name wire} [net_wires $block] {
  if {!$route_all && $name ni $changed && [dict exists $wires_before $name] && [dict get $wires_before $name] ne $wire} {
    lappend moved $name
  }
}
utl::info FLW 1105 "eco_route.tcl: [llength $moved] unchanged nets were written again by the detailed router"
foreach name [lrange $moved 0 49] {
  puts "  $name"
}

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed -verbose]} {
  write_db [file rootname $::env(ECO_OUTPUT)]_unrouted.odb
  utl::error FLW 1106 "eco_route.tcl: the design has unrouted nets after the ECO"
}

write_db $::env(ECO_OUTPUT)
