# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------
# Run after global placement. SCAN_GROUPS lists {first last port ...}: chains
# first to last take the scan flops clocked from those ports. A group's flops
# are cut into equal stripes from south to north, one a chain, and each stripe
# is walked as a serpentine that starts and ends on its east side. A lockup
# latch goes in wherever a chain passes to another clock. SCAN_NOT_LAST holds
# instance patterns (synchroniser first stages) that may not end a chain.
# Scan flops have only QN, so every link inverts.
#
# A level whose clock splits into branches may set ::scan_branches (flop name
# to branch) and ::scan_branch_order before sourcing this. A group's flops are
# then taken branch by branch, each branch from south to north, so that a
# chain changes branch only where one branch ends.

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set buffer_master [$db findMaster $::env(PORT_BUFFER)]
set buffer_in     A
set buffer_out    Y

set branches     {}
set branch_order {""}
if {[info exists ::scan_branches]} {
  set branches     $::scan_branches
  set branch_order $::scan_branch_order
}

set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

# ============================================================================
# Helpers
# ============================================================================
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set source "NULL"
    foreach pin {A CLK} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set source $found
        break
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# A new cell at a point, clamped into the core.
proc new_cell {block master name point} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [lindex $point 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [lindex $point 1]))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Removes a net that no longer has a load, with the tie cell or buffers
# that drove it.
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    }
  }
}

# A stripe's flops split by clock root, in the group's order, then by branch
proc stripe_segments {stripe roots} {
  set segments {}
  foreach root $roots {
    set current ""
    set segment {}
    foreach member $stripe {
      if {[lindex $member 1] ne $root} {
        continue
      }
      if {[llength $segment] && [lindex $member 4] != $current} {
        lappend segments $segment
        set segment {}
      }
      set current [lindex $member 4]
      lappend segment $member
    }
    if {[llength $segment]} {
      lappend segments $segment
    }
  }
  return $segments
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan flops by clock
# ============================================================================
set flops_by_root {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend flops_by_root $root $inst
}

set groups $::env(SCAN_GROUPS)
set grouped {}
foreach group $groups {
  foreach port [lrange $group 2 end] {
    dict set grouped $port 1
  }
}
dict for {root flops} $flops_by_root {
  if {![dict exists $grouped $root]} {
    utl::error FLW 401 "scan_stitch.tcl: [llength $flops] scan flops on clock '$root' belong to no scan group"
  }
}

# ============================================================================
# Chains
# ============================================================================
set total_links  0
set total_length 0
set lockups      0

foreach group $groups {
  lassign $group first last
  set roots [lrange $group 2 end]
  set chain_count [expr {$last - $first + 1}]

  set members {}
  foreach root $roots {
    if {[dict exists $flops_by_root $root]} {
      foreach flop [dict get $flops_by_root $root] {
        set branch ""
        if {[dict exists $branches [$flop getName]]} {
          set branch [dict get $branches [$flop getName]]
        }
        lappend members [list $flop $root {*}[centre $flop] [lsearch -exact $branch_order $branch]]
      }
    }
  }
  if {[llength $members] < $chain_count} {
    utl::error FLW 402 "scan_stitch.tcl: group $group has [llength $members] scan flops"
  }

  # Stripes from south to north, equal in count, branch by branch
  set members [lsort -integer -index 3 $members]
  set members [lsort -integer -index 4 $members]
  set size    [expr {double([llength $members]) / $chain_count}]

  for {set c 0} {$c < $chain_count} {incr c} {
    set stripe [lrange $members [expr {round($c * $size)}] [expr {round(($c + 1) * $size) - 1}]]

    # Serpentine: even rows run west, odd rows run east
    set ordered {}
    foreach segment [stripe_segments $stripe $roots] {
      set low    [lindex [lsort -integer -index 3 $segment] 0 3]
      set high   [lindex [lsort -integer -index 3 $segment] end 3]
      set height [expr {max(1, $high - $low + 1)}]
      set rows   [expr {max(2, 2 * round($height / (10.0 * $micron)))}]
      set by_row {}
      foreach member $segment {
        set row [expr {min($rows - 1, int(double([lindex $member 3] - $low) / $height * $rows))}]
        dict lappend by_row $row $member
      }
      for {set r 0} {$r < $rows} {incr r} {
        if {![dict exists $by_row $r]} {
          continue
        }
        set order [expr {$r % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $order -index 2 [dict get $by_row $r]]
      }
    }

    # Keep synchroniser first stages off the chain's end
    set end_index [expr {[llength $ordered] - 1}]
    for {set k $end_index} {$k >= 0} {incr k -1} {
      set name [[lindex $ordered $k 0] getName]
      set barred 0
      foreach pattern $not_last {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        break
      }
    }
    if {$k < 0} {
      utl::error FLW 403 "scan_stitch.tcl: every flop of chain [expr {$first + $c}] is barred from its end"
    }
    if {$k != $end_index} {
      set moved   [lindex $ordered $k]
      set ordered [lreplace $ordered $k $k]
      lappend ordered $moved
    }

    # Scan input, through a port buffer
    set chain    [expr {$first + $c}]
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 404 "scan_stitch.tcl: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_${chain}_port"]
      $in_port connect $port_net
    }
    set in_buffer [new_cell $block $buffer_master "scan_in_${chain}_buffer" [port_point $in_port]]
    [$in_buffer findITerm $buffer_in] connect $port_net
    set link [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$in_buffer findITerm $buffer_out] connect $link

    # Links
    set previous ""
    set previous_point [port_point $in_port]
    set index 0
    foreach member $ordered {
      lassign $member flop root x y
      if {$previous ne "" && $root ne [lindex $previous 1]} {
        set launch [lindex $previous 0]
        regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavour
        set latch [new_cell $block [$db findMaster DLLx1_ASAP7_75t_$flavour] \
                     "scan_lockup_${chain}_$index" [list $x $y]]
        [$latch findITerm D] connect $link
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set link [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
        [$latch findITerm Q] connect $link
        incr lockups
      }
      [$flop findITerm SI] connect $link
      set total_length [expr {$total_length + abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
      incr total_links

      set link [[$flop findITerm QN] getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_${chain}_${index}_qn"]
        [$flop findITerm QN] connect $link
      }
      set previous $member
      set previous_point [list $x $y]
      incr index
    }

    # Scan output: the RTL ties it low, usually through a buffer, and the
    # chain's last link takes the tie's place.
    set port_net [$out_port getNet]
    set driver   "NULL"
    set loads    0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      utl::error FLW 407 "scan_stitch.tcl: scan_out\[$chain\] also feeds logic inside"
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set out_buffer [$driver getInst]
      set tie_net [[$out_buffer findITerm $buffer_in] getNet]
      [$out_buffer findITerm $buffer_in] disconnect
    } else {
      set tie_net "NULL"
      if {$driver ne "NULL"} {
        set tie_net [odb::dbNet_create $block "scan_out_${chain}_tie"]
        $driver disconnect
        $driver connect $tie_net
      }
      set out_buffer [new_cell $block $buffer_master "scan_out_${chain}_buffer" [port_point $out_port]]
      [$out_buffer findITerm $buffer_out] connect $port_net
    }
    [$out_buffer findITerm $buffer_in] connect $link
    sweep $tie_net

    set out_point [port_point $out_port]
    set total_length [expr {$total_length + abs([lindex $out_point 0] - [lindex $previous_point 0]) + abs([lindex $out_point 1] - [lindex $previous_point 1])}]

    utl::info FLW 405 "scan_stitch.tcl: chain $chain has [llength $ordered] flops"
  }
}

utl::info FLW 406 [format "scan_stitch.tcl: %d links, %d lockup latches, %.0f um of chain wire" \
  $total_links $lockups [expr {double($total_length) / $micron}]]

# ============================================================================
# Supplies
# ============================================================================
# Port buffers, placement repair and this stitch add cells after the grid was
# built, so every supply pin is joined once more.
global_connect
