# ----------------------------------------------------------------------------
# pdn.tcl : power grid of pce_top
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] geometry.tcl]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap phase
# ============================================================================
# The top's M6 straps take the phase of the partitions' M6 supply pins. The
# M8 straps then run midway between M6 pairs everywhere: an M8 strap closer
# than about 1.4 um to an M6 strap of the other net blocks the M6-to-M9 via
# stacks there.
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set first  ""
set lowest 1e9
set west   1e9
set east   -1e9
foreach mterm [[[ord::get_db] findMaster pce_part] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set west   [expr {min($west, [$box xMin] / double($dbu))}]
      set east   [expr {max($east, [$box xMax] / double($dbu))}]
      if {$centre < $lowest} {
        set lowest $centre
        set first  [$mterm getSigType]
      }
    }
  }
}
if {$first eq ""} {
  error "pce_part has no M6 supply pin"
}
set pitch    $::fp(strap_pitch)
set m6_phase [expr {fmod($::fp(part_y,0) + $lowest - $::fp(core_inset), $pitch)}]
set m8_phase [expr {fmod($m6_phase + 0.192 + $pitch / 2.0, $pitch)}]

# The M9 pair straddles the midpoint of the partitions' M6 pins, where
# sign-off draws each partition's current.
set m9_pitch 6.0
set middle   [expr {$::fp(part_x) + ($west + $east) / 2.0}]
set m9_phase [expr {fmod($middle + $m9_pitch / 4.0 - $::fp(core_inset), $m9_pitch)}]
puts [format "Strap phase from the core edge: M6 %.3f um (%s first), M8 %.3f um, M9 %.3f um" \
  $m6_phase $first $m8_phase $m9_phase]

# ============================================================================
# Top region and mesh
# ============================================================================
# Rails and M5/M6 straps as in the platform's grid feed the top's own cells.
# M8 and M9 form the mesh over the whole die that the bumps feed, at the
# LEF's maximum width of 2 um and its 1 um spacing for wide metal. An M8
# strap runs midway between M6 pairs, 1.36 um clear of the M8 landing pads
# above them. The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch $pitch    -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch    -offset $m6_phase -starts_with $first
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 3.4   -pitch 10.8      -offset $m8_phase
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch $m9_pitch -offset $m9_phase -starts_with GROUND

# pdngen drops the M6 straps of the west strip unless they reach M9, so its
# own M6-to-M9 stacks stay in the plan and are replaced below. The 0.114
# um cut pitch keeps the V8 cuts 57 nm apart.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.384 0.114} -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Memories
# ============================================================================
# The M4 supply bars of the SRAMs take vias from M5 straps at a fifth of
# the core grid's pitch. The register file draws 8 mA per net, which one
# core M5 strap across it carried through five V5 vias of two cuts.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -voltage_domains CORE -halo [lrepeat 4 $::fp(halo)]
add_pdn_stripe  -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# ============================================================================
# M6-to-M9 stacks
# ============================================================================
# pdngen cannot build an M6-to-M9 stack that the deck passes: one M7 pad
# across the M9 strap breaks the 640 nm width limit, and one cut pitch for
# all three cut layers puts V8 too close. So its stacks are replaced when
# it returns. Each stack here has M7 pads of 0.288 um on every sixth
# track, each with four V6 bars and 16 V7 cuts, under an M8 pad as wide as
# the crossing with up to 51 V8 cuts at 0.114 um.
#
# Each partition draws 116 mA per net through its pins' crossings, which
# take five pads, as do the crossings over and beside the memories. Any
# other crossing, and one at a strap's end, takes one pad and leaves the
# other M7 tracks under the strap to signals.
proc stack_via {name bottom cut top size spacing rows columns bottom_enclosure top_enclosure} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer  [$tech findLayer $bottom]
  $params setCutLayer     [$tech findLayer $cut]
  $params setTopLayer     [$tech findLayer $top]
  $params setXCutSize     [lindex $size 0]
  $params setYCutSize     [lindex $size 1]
  $params setXCutSpacing  [lindex $spacing 0]
  $params setYCutSpacing  [lindex $spacing 1]
  $params setNumCutRows    $rows
  $params setNumCutCols    $columns
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure    [lindex $top_enclosure 0]
  $params setYTopEnclosure    [lindex $top_enclosure 1]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

proc add_stack {swire x0 x1 y pads} {
  set block [ord::get_db_block]
  set x     [expr {($x0 + $x1) / 2}]
  set track [expr {16 + round(($x - 16) / 64.0) * 64}]
  set first [expr {-($pads / 2)}]
  for {set step $first} {$step < $first + $pads} {incr step} {
    odb::dbSBox_create $swire [$block findVia pce_stack_v6] [expr {$track + $step * 384}] $y STRIPE
    odb::dbSBox_create $swire [$block findVia pce_stack_v7] [expr {$track + $step * 384}] $y STRIPE
  }
  set columns   [expr {min(17, ($x1 - $x0 - 80) / 114 + 1)}]
  set enclosure [expr {($x1 - $x0 - $columns * 114 + 74) / 2}]
  set v8 [stack_via pce_stack_v8_$columns M8 V8 M9 {40 40} {74 74} 3 $columns [list $enclosure 10] [list $enclosure 10]]
  odb::dbSBox_create $swire $v8 $x $y STRIPE
}

# ============================================================================
# Pin access at the partitions' side edges
# ============================================================================
# The partitions' M6 signal pins fill the tracks of their east and west
# edges, the supply tracks among them, since the partitions' own M6 straps
# stop 1.08 um inside the edge. pdngen ran the top's M6 straps to 0.104 um
# from the edge, which left a pin on or beside a strap's track no way out:
# run s1's detailed route ended on 240 shorts and spacing misses between
# such pins' wires and the strap ends. The top's straps therefore stop
# 1.08 um outside the edge too, and any via that lands on M6 in that gap
# goes with them.
# Gap beside an edge that a shape from x0 to x1 at y0 to y1 reaches into
proc edge_gap {edges clearance x0 y0 x1 y1} {
  foreach edge $edges {
    lassign $edge west south east north
    if {$y1 <= $south || $y0 >= $north} continue
    if {$x0 < $east + $clearance && $x1 > $east} {
      return [list east [expr {$east + $clearance}]]
    }
    if {$x1 > $west - $clearance && $x0 < $west} {
      return [list west [expr {$west - $clearance}]]
    }
  }
  return ""
}

proc clear_partition_edges {} {
  set block     [ord::get_db_block]
  set clearance [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_part"} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set trimmed 0
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      set changes {}
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set layers [list [[[$wire getTechVia] getBottomLayer] getName] [[[$wire getTechVia] getTopLayer] getName]]
          } else {
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          }
          if {"M6" ni $layers} continue
        } elseif {[[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        set gap [edge_gap $edges $clearance [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$gap ne ""} {
          lappend changes [list $wire {*}$gap]
        }
      }
      foreach change $changes {
        lassign $change wire side limit
        if {[$wire isVia]} {
          odb::dbSBox_destroy $wire
          incr removed
          continue
        }
        set x0 [$wire xMin]
        set x1 [$wire xMax]
        if {$side eq "east"} {
          set x0 $limit
        } else {
          set x1 $limit
        }
        set y0    [$wire yMin]
        set y1    [$wire yMax]
        set layer [$wire getTechLayer]
        set type  [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        if {$x1 > $x0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
        }
        incr trimmed
      }
    }
  }
  puts "Partition side edges: $trimmed M6 straps stopped 1.08 um short, $removed vias on M6 removed"
}

proc add_stacks {command args} {
  if {[llength $command] != 1} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {$dbu != 1000} {
    error "the stacks are drawn for 1000 database units per um, not $dbu"
  }
  clear_partition_edges

  # Cut arrays in database units, on M7 tracks at 16 + 64n
  stack_via pce_stack_v6 M6 V6 M7 {288 32} {0 48}  4 1  {0 8}  {0 0}
  stack_via pce_stack_v7 M7 V7 M8 {32 32}  {46 46} 4 4  {11 3} {11 11}

  # Memories with their halo and the M9 strap width beyond it
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_64x64}} continue
    set margin [expr {round(($::fp(halo) + 2.0) * $dbu)}]
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }

  set counts {partition 0 memory 0 top 0}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set straps {}
    set rows   {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set shape [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        switch [[$wire getTechLayer] getName] {
          M9 { lappend straps $shape }
          M6 { lappend rows [list {*}$shape top] }
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne "pce_part"} continue
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient]; the stacks assume R0"
      }
      lassign [$inst getOrigin] origin_x origin_y
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} continue
          lappend rows [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                             [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] partition]
        }
      }
    }

    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        if {[regexp {^via(6_7|7_8|8_9_\d+_288)_} [[$wire getBlockVia] getName]]} {
          odb::dbSBox_destroy $wire
        }
      }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1 kind
      set y [expr {($row_y0 + $row_y1) / 2}]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y0 > $row_y0 || $y1 < $row_y1} continue
        if {$kind eq "partition" && ($x0 < $row_x0 || $x1 > $row_x1)} continue
        set x0 [expr {max($x0, $row_x0)}]
        set x1 [expr {min($x1, $row_x1)}]
        if {$x1 - $x0 < 400} continue
        set x [expr {($x0 + $x1) / 2}]
        set where $kind
        if {$kind eq "top"} {
          foreach memory $memories {
            lassign $memory mx0 my0 mx1 my1
            if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
              set where memory
            }
          }
        }
        set pads [expr {$where eq "top" || $x1 - $x0 < 2000 ? 1 : 5}]
        add_stack $swire $x0 $x1 $y $pads
        dict incr counts $where
      }
    }
  }
  if {![dict get $counts partition]} {
    error "no M9 strap crosses a partition's M6 supply pin"
  }
  puts "M6-to-M9 stacks: [dict get $counts partition] on partition pins,\
    [dict get $counts memory] at memories, [dict get $counts top] elsewhere"
}
trace add execution pdngen leave add_stacks
