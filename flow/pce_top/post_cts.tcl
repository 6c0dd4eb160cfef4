# ----------------------------------------------------------------------------
# post_cts.tcl : H-tree, register branch delay, timing repair and trunks
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/clock_tree_steps.tcl
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] branch_balance.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set slow   [lindex $::env(CORNERS) 0]

# The one instance that a net drives; insert_buffer numbers its new names.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 730 "post_cts.tcl: [$net getName] drives [llength $loads] pins, not one"
  }
  return [lindex $loads 0]
}

# ============================================================================
# Root buffer and register branch
# ============================================================================
# A BUFx16f beside the clk pin drives both the H-tree and the register
# branch, whose root buffer takes the builder's tree.
set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] port_x port_y
set root_x [expr {double($port_x) / $micron}]
set root_y [expr {double($port_y) / $micron - 2.0}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
  -buffer_name clk_root_buffer -net_name clk_root -location [list $root_x $root_y]
set root_net [[[single_load [$clock_port getNet]] findITerm Y] getNet]
insert_buffer -net [$root_net getName] -buffer_cell BUFx12_ASAP7_75t_L \
  -buffer_name clk_register_root -net_name clk_registers -location [list $root_x [expr {$root_y - 2.0}]]
set root_net      [[[single_load [$clock_port getNet]] findITerm Y] getNet]
set register_root [single_load $root_net]
set register_net  [[$register_root findITerm Y] getNet]

# ============================================================================
# H-tree to the partitions
# ============================================================================
# The tree runs down the east side of the partition column: from the root to
# the column's midpoint, north and south to the midpoints of the partition
# pairs, then to each partition's clk pin. Every path from the midpoint has
# the same buffers and the same wire, and no run is longer than 72 um, which
# keeps its transition under 40 ps. The last buffer of each leg stands level
# with the clk pin: a net that ends on the pin is a leaf to the global
# router, which routed the 54 um runs to the pins on M2 and M3 in run
# top_boundary, at 53 ps of transition and 250 um of trunk wire off the
# clock layers.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tree_x      [expr {round(($::fp(column_east) + 3.0) * $micron)}]

set partition_pins {}
foreach entry $::block_clocks {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "pce_part"} {
    continue
  }
  lassign [box_centre [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
  lappend partition_pins [list $inst_name $pin_y]
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 731 "post_cts.tcl: [llength $partition_pins] partition clock pins, not 4"
}
set partition_pins [lsort -integer -index 1 $partition_pins]
set pin_y {}
foreach entry $partition_pins {
  lappend pin_y [lindex $entry 1]
}
set middle_y [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2}]
set pair_y   [list [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}] \
                   [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]]

set root_dbu_x [expr {round($root_x * $micron)}]
set root_dbu_y [expr {round($root_y * $micron)}]
set net [new_buffer $tree_master clk_htree_root_1 [expr {($root_dbu_x + $tree_x) / 2}] \
  [expr {($root_dbu_y + $middle_y) / 2}] $root_net]
set middle_net [new_buffer $tree_master clk_htree_root_2 $tree_x $middle_y $net]

foreach side {south north} side_y $pair_y pair {{0 1} {2 3}} {
  set net $middle_net
  for {set step 0} {$step < 4} {incr step} {
    set y [expr {$middle_y + ($side_y - $middle_y) * $step / 3}]
    set net [new_buffer $tree_master clk_htree_${side}_[expr {$step + 1}] $tree_x $y $net]
  }
  foreach lane $pair {
    lassign [lindex $partition_pins $lane] inst_name y_pin
    set leaf [new_buffer $tree_master clk_htree_lane${lane}_1 $tree_x [expr {($side_y + $y_pin) / 2}] $net]
    set leaf [new_buffer $tree_master clk_htree_lane${lane}_2 $tree_x $y_pin $leaf]
    [[$block findInst $inst_name] findITerm clk] connect $leaf
  }
}
utl::info FLW 732 [format "post_cts.tcl: H-tree at x %.1f um, midpoint y %.1f um, pairs at %.1f and %.1f um" \
  [expr {double($tree_x) / $micron}] [expr {double($middle_y) / $micron}] \
  [expr {double([lindex $pair_y 0]) / $micron}] [expr {double([lindex $pair_y 1]) / $micron}]]

# ============================================================================
# Output lanes from the partitions' legs
# ============================================================================
# Lane p's output registers take their clock from the net into
# clk_htree_lane<p>_1, the output of the pair's clk_htree_<side>_4, so that
# their clock path is the partition's up to that buffer. Each of the two pair
# nets carries two taps, so the legs stay equal. A tap buffer beside
# clk_htree_lane<p>_1 drives a run of buffers, at most 70 um apart, east to
# the output column and along it to the middle of the lane's band. There the
# run's last buffer drives four band buffers, and each band buffer at most
# five leaf buffers of 32 registers within 30 um, in order of y. The valid
# registers of lanes 0 to 2 sit at the north end of the output band, beyond
# their lanes, and get runs of their own. Runs from u_part2 and u_part3 turn
# east below the table SRAMs.
# With the leaves on the run's last buffer (16 or 17 loads over 114 um) the
# band net read 66 to 69 ps of clock slew at SS. The band level adds about
# 20 ps to each lane, so the tap sits one buffer higher than the input of
# clk_htree_lane<p>_2, where lane 3 kept no delay buffer at global route.
set lane_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set lane_step    [expr {70.0 * $micron}]
set leaf_size    32
set band_size    5
set lane_bands   4
set turn_y       [expr {round($::fp(output_top) * $micron)}]

# The point at a distance along a path of points, in database units
proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? double($distance) / $length : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

# Buffers evenly along a path, the last at its end; returns the last net
proc lane_run {master name points input step} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    lassign [path_point $points [expr {$length * $index / $count}]] x y
    set net [new_buffer $master ${name}_$index $x $y $net]
  }
  return $net
}

# Leaves of up to leaf_size registers in order of y, each at its registers'
# centre, and at least the given bands of at most band_size leaves, each
# band buffer 2.5 um west of the westernmost leaf. Leaf nets carry no trunk rule and cannot cross an SRAM, so a leaf takes
# registers of one column only, the column being the blocks west and east of
# a register at its height among those inside the registers' x span. Registers are {name x y}; returns {leaves bands
# spine_x middle_y}, a leaf as {x y names} and a band as {x y leaves}.
proc band_plan {registers leaf_size bands band_size} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set xs     [lmap register $registers {lindex $register 1}]
  set west   [tcl::mathfunc::min {*}$xs]
  set east   [tcl::mathfunc::max {*}$xs]
  set boxes  {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > $west && [$box xMax] < $east} {
      lappend boxes [list [$inst getName] $box]
    }
  }
  set columns {}
  foreach register $registers {
    lassign $register name x y
    set key {}
    foreach entry $boxes {
      lassign $entry box_name box
      if {$y > [$box yMin] && $y < [$box yMax]} {
        lappend key [expr {$x > [$box xMax] ? "west" : "east"}]:$box_name
      }
    }
    dict lappend columns [lsort $key] $register
  }
  set leaves {}
  dict for {key members} $columns {
    set members [lsort -integer -index 2 $members]
    set count   [llength $members]
    set groups  [expr {int(ceil(double($count) / $leaf_size))}]
    for {set group 0} {$group < $groups} {incr group} {
      set share [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $share {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      lappend leaves [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}] \
        [lmap member $share {lindex $member 0}]]
    }
  }
  set leaves  [lsort -real -index 1 $leaves]
  set groups  [llength $leaves]
  set bands   [expr {min($groups, max($bands, int(ceil(double($groups) / $band_size))))}]
  set spine_x [expr {[tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 0}]] - 2.5 * $micron}]
  set plan {}
  set sum_y 0.0
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $leaves [expr {$band * $groups / $bands}] [expr {($band + 1) * $groups / $bands - 1}]]
    set band_y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
    set sum_y  [expr {$sum_y + $band_y}]
    lappend plan [list $spine_x $band_y $members]
  }
  return [list $leaves $plan $spine_x [expr {$sum_y / $bands}]]
}

# Band buffers and leaves of a plan below the run's last net
proc build_bands {master name plan input} {
  set block [ord::get_db_block]
  lassign $plan leaves bands
  set leaf 0
  set band 0
  foreach entry $bands {
    lassign $entry x y members
    incr band
    set band_net [new_buffer $master ${name}_band_$band $x $y $input]
    foreach member $members {
      lassign $member leaf_x leaf_y names
      incr leaf
      set leaf_net [new_buffer $master ${name}_leaf_$leaf $leaf_x $leaf_y $band_net]
      foreach register $names {
        [[$block findInst $register] findITerm CLK] connect $leaf_net
      }
    }
  }
  return [list $band $leaf]
}

# Registers as {name x y}
proc register_places {names} {
  set block [ord::get_db_block]
  return [lmap name $names {
    lassign [box_centre [[$block findInst $name] getBBox]] x y
    list $name $x $y
  }]
}

# Lane 2's band lies 130 to 330 um south of its leg, and its run from the
# leg read 60.6 ps late at global route in run s1 with no delay buffer left
# to take off. Its tap therefore sits two buffers higher on the north trunk,
# at the input of clk_htree_north_3, and the lane takes delay buffers like
# the others. With each leg's last buffer beside the pin, lane 3 took no
# delay buffer at the clock tree stage and read 40.2 ps late at global route
# (exp6), so its tap sits one buffer higher, at the input of
# clk_htree_north_4.
set tap_levels {2 2 3 1}

set tap_nets {}
foreach entry $partition_pins {
  lassign $entry inst_name pin_y
  set lane    [string range $inst_name end end]
  set first   [$block findInst clk_htree_lane${lane}_1]
  lassign [box_centre [$first getBBox]] first_x tap_y
  set tap_input [$first findITerm A]
  set levels [expr {[dict exists $tap_levels $lane] ? [dict get $tap_levels $lane] : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver "NULL"
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      utl::error FLW 743 "post_cts.tcl: no trunk buffer $level levels above [$first getName]"
    }
    set tap_input [$driver findITerm A]
    lassign [box_centre [$driver getBBox]] first_x tap_y
  }
  set tap_net [new_buffer $lane_master clk_lane${lane}_tap $tree_x $tap_y [$tap_input getNet]]
  utl::info FLW 744 "post_cts.tcl: lane $lane tapped at the input of [[$tap_input getInst] getName]"
  dict set tap_nets $lane [list $tap_net $tap_y]
  set data  {}
  set valid {}
  foreach register [dict get $::lane_registers $lane] {
    lassign $register name kind
    if {$kind eq "valid" && $lane != 3} {
      lappend valid $name
    } else {
      lappend data $name
    }
  }

  # Run, bands and leaves of the data registers
  set plan [band_plan [register_places $data] $leaf_size $lane_bands $band_size]
  lassign $plan leaves bands spine_x middle_y
  set start [list [list $tree_x $tap_y]]
  if {$tap_y > $turn_y} {
    lappend start [list $tree_x $turn_y]
  }
  lappend start [list $spine_x [expr {min($tap_y, $turn_y)}]] [list $spine_x $middle_y]
  set run_net [lane_run $lane_master clk_lane${lane}_data $start $tap_net $lane_step]
  lassign [build_bands $lane_master clk_lane${lane} $plan $run_net] band_count leaf_count

  # Runs of the valid registers
  foreach name $valid {
    lassign [lindex [register_places [list $name]] 0] name valid_x valid_y
    set valid_net [lane_run $lane_master clk_lane${lane}_valid \
      [list {*}[lrange $start 0 end-1] [list $spine_x $valid_y]] $tap_net $lane_step]
    [[$block findInst $name] findITerm CLK] connect $valid_net
  }
  utl::info FLW 736 [format "post_cts.tcl: lane %d from the input of %s, %d registers on %d leaves in %d bands at x %.1f um, %d valid runs" \
    $lane [$first getName] [llength $data] $leaf_count $band_count [expr {double($spine_x) / $micron}] [llength $valid]]
}

# ============================================================================
# Stream and reset port registers
# ============================================================================
# The matrix stream's port registers, beside the table SRAMs at the north end
# of the east edge, hang from lane 3's tap on a run that turns east below the
# SRAMs like lane 3's. The core reset synchronizer, in the corridor beside
# u_part3's leg, hangs from lane 2's tap. Both runs end in band and leaf
# buffers like a lane's, so that they drift with the lanes between corners.
foreach kind {stream reset} lane {3 2} {
  lassign [dict get $tap_nets $lane] tap_net tap_y
  set names [dict get $::port_registers $kind]
  set plan  [band_plan [register_places $names] $leaf_size 1 $band_size]
  lassign $plan leaves bands spine_x middle_y
  set start [list [list $tree_x $tap_y]]
  if {$kind eq "stream"} {
    if {$tap_y > $turn_y} {
      lappend start [list $tree_x $turn_y]
    }
    lappend start [list $spine_x [expr {min($tap_y, $turn_y)}]]
  } else {
    lappend start [list $tree_x $middle_y]
  }
  lappend start [list $spine_x $middle_y]
  set run_net [lane_run $lane_master clk_lane${lane}_${kind} $start $tap_net $lane_step]
  lassign [build_bands $lane_master clk_${kind} $plan $run_net] band_count leaf_count
  utl::info FLW 740 [format "post_cts.tcl: %d %s port registers from lane %d's tap, %d leaves in %d bands at (%.1f, %.1f) um" \
    [llength $names] $kind $lane $leaf_count $band_count [expr {double($spine_x) / $micron}] [expr {double($middle_y) / $micron}]]
}

# ============================================================================
# Partition boundary registers
# ============================================================================
# Each partition's boundary registers hang from its lane tap on a run down
# the H-tree's column to their middle, with leaves of at most 16 registers,
# since they spread over up to 200 um along the partition's edge.
dict for {lane names} $::boundary_registers {
  lassign [dict get $tap_nets $lane] tap_net tap_y
  set plan [band_plan [register_places $names] 16 1 $band_size]
  lassign $plan leaves bands spine_x middle_y
  set start [list [list $tree_x $tap_y] [list $tree_x $middle_y] [list $spine_x $middle_y]]
  set run_net [lane_run $lane_master clk_lane${lane}_boundary $start $tap_net $lane_step]
  lassign [build_bands $lane_master clk_boundary${lane} $plan $run_net] band_count leaf_count
  utl::info FLW 745 [format "post_cts.tcl: %d boundary registers of u_part%d from its lane tap, %d leaves in %d bands at (%.1f, %.1f) um" \
    [llength $names] $lane $leaf_count $band_count [expr {double($spine_x) / $micron}] [expr {double($middle_y) / $micron}]]
}

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
set index 0
foreach entry $::block_clocks {
  lassign $entry inst_name pin_name
  if {[[[$block findInst $inst_name] getMaster] getName] eq "pce_part"} {
    continue
  }
  incr index
  hang_macro_clock $register_net $inst_name $pin_name $index
}
global_connect

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port delays now count from the registers' mean clock arrival, so the SDC
# is read again. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan enable and test mode stay free in the flow so that hold repair sees
# the shift paths. Sign-off holds both low in the functional modes and times
# scan enable only at the 10 ns shift period, so repair leaves their setup at
# the functional period alone.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ============================================================================
# Leaves across the SRAMs
# ============================================================================
# The builder clusters by distance alone, and gave one leaf of the table's
# gated tree registers on both sides of the west table SRAM. Leaf nets keep
# no trunk rule, and that one was routed on M2 and M3 round the SRAM's south
# end, 130 um, for 140 ps of clock slew. Registers that lie across an SRAM
# from their leaf buffer get a leaf buffer of their own on their side, driven
# from the same net.
proc split_macro_leaves {root} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set split 0
  dict for {net_name value} [tree_nets $root] {
    set net [lindex $value 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![drives_registers $net]} {
      continue
    }
    lassign [box_centre [$driver getBBox]] driver_x driver_y
    foreach box $boxes {
      set far {}
      foreach iterm [$net getITerms] {
        if {![is_register_clock $iterm]} {
          continue
        }
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set across_x [expr {($driver_x < [$box xMin] && $x > [$box xMax]) || ($driver_x > [$box xMax] && $x < [$box xMin])}]
        set across_y [expr {($driver_y < [$box yMin] && $y > [$box yMax]) || ($driver_y > [$box yMax] && $y < [$box yMin])}]
        set beside_x [expr {$driver_y > [$box yMin] && $driver_y < [$box yMax] && $y > [$box yMin] && $y < [$box yMax]}]
        set beside_y [expr {$driver_x > [$box xMin] && $driver_x < [$box xMax] && $x > [$box xMin] && $x < [$box xMax]}]
        if {($across_x && $beside_x) || ($across_y && $beside_y)} {
          lappend far [list $iterm $x $y]
        }
      }
      if {![llength $far]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      incr split
      set leaf_net [new_buffer [$driver getMaster] clkbuf_split_$split [expr {$sum_x / [llength $far]}] \
        [expr {$sum_y / [llength $far]}] [[$driver findITerm A] getNet]]
      foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      utl::info FLW 738 [format "post_cts.tcl: %d registers of %s lie across a macro from %s, now on clkbuf_split_%d" \
        [llength $far] $net_name [$driver getName] $split]
    }

    # A leaf buffer left with no load goes, with its net: run s1's final
    # database kept four such buffers, whose one-pin nets had no wire.
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      utl::info FLW 745 "post_cts.tcl: [$driver getName] has no load left and is removed with $net_name"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $split
}
split_macro_leaves $register_net

# ============================================================================
# Tree sizing and gated branches
# ============================================================================
set port_net [[$block findBTerm clk] getNet]
upsize_tree_buffers $port_net
balance_gated_branches $register_net core_clk $slow

# ============================================================================
# Branch delay
# ============================================================================
# A partition's registers lie, on average, the mean clock arrival in its
# view's heading behind its clk pin. BUFx12 delay buffers ahead of the
# H-tree's or the register branch's first buffer bring the top's registers
# to that mean behind the partitions' pins. The builder's tree is mostly cell
# delay and the H-tree and the partitions' trees carry more wire, so the gap
# differs between SS and FF, and the count taken is the one that leaves the
# worse of the two gaps smallest.
set fast       [lindex $::env(CORNERS) 1]
set tree_paths [view_tree_paths [list $slow $fast]]
set defaults   {22e-12 13e-12}
set register_pins [register_pins [lmap {name value} [tree_nets $register_net] {lindex $value 0}]]

proc branch_gaps {partitions tree_paths pins} {
  estimate_parasitics -placement
  return [lmap {corner tree_path} $tree_paths {branch_gap $partitions $tree_path $pins $corner ""}]
}

set gaps       [branch_gaps $partition_pins $tree_paths $register_pins]
set first_gaps $gaps
set htree      0
set register   0
for {set pass 0} {$pass < 4} {incr pass} {
  set count [minimax_count $gaps [delay_buffer_delays [list $slow $fast] $defaults] -24 24]
  if {$count == 0} {
    break
  }
  for {set index 0} {$index < abs($count)} {incr index} {
    if {$count > 0 && $htree > 0} {
      remove_buffers [[delay_buffer_ahead [[$block findInst clk_htree_root_1] findITerm A] clk_branch_delay*] getName]
      incr htree -1
    } elseif {$count < 0 && $register > 0} {
      remove_buffers [[delay_buffer_ahead [$register_root findITerm A] clk_branch_delay*] getName]
      incr register -1
    } else {
      set delayed [expr {$count > 0 ? [$register_root getName] : "clk_htree_root_1"}]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $delayed/A] \
        -buffer_name clk_branch_delay -location [list $root_x [expr {$root_y - 4.0}]]
      if {$count > 0} {
        incr register
      } else {
        incr htree
      }
    }
  }
  set gaps [branch_gaps $partition_pins $tree_paths $register_pins]
}
utl::info FLW 735 [format "post_cts.tcl: %d delay buffers ahead of the register branch, %d ahead of the H-tree, registers %.1f ps at SS and %.1f ps at FF from the partitions' mean (%.1f and %.1f ps before)" \
  $register $htree {*}[lmap gap [concat $gaps $first_gaps] {expr {$gap * 1e12}}]]

# ============================================================================
# Lane delay
# ============================================================================
# Each lane run is brought to its partition's register mean, the pin's
# arrival and the view's mean clock arrival, by BUFx12 delay buffers after the
# tap, with the same rule between SS and FF.
set runs [lane_runs]
lassign [balance_lane_runs $runs $tree_paths -placement $defaults 5] gaps added
foreach run $runs {
  lassign $run first partition pins
  lassign [dict get $gaps $first] slow_gap fast_gap
  if {max(abs($slow_gap), abs($fast_gap)) > 15e-12} {
    utl::warn FLW 739 [format "post_cts.tcl: %s is %.1f ps at SS and %.1f ps at FF from %s's register mean" \
      $first [expr {$slow_gap * 1e12}] [expr {$fast_gap * 1e12}] $partition]
  }
  utl::info FLW 737 [format "post_cts.tcl: %s, %d registers, %d delay buffers, %.1f ps at SS and %.1f ps at FF from %s's register mean" \
    $first [dict size $pins] [delay_buffers_ahead [[$block findInst $first] findITerm A] clk_lane_delay*] \
    [expr {$slow_gap * 1e12}] [expr {$fast_gap * 1e12}] $partition]
}

# ============================================================================
# Lockup latches between branches
# ============================================================================
# The scan chains were stitched by placement before the tree, when every
# core register had one clock. A link from one branch to another (the
# builder's tree, a lane run, the stream or reset run) now spans two trees
# that are balanced in their means only, and at FF such links failed hold
# by up to 60 ps. A low-level latch on the launching register's leaf goes in
# ahead of each such scan input, as the stitcher does between clocks. It
# stands beside the launching register: placed at the scan input, it drew
# its leaf net across the core, to 400 ps of clock slew.
set branches {}
foreach pin [dict keys $register_pins] {
  dict set branches $pin tree
}
foreach run [lane_runs] {
  lassign $run first partition pins
  foreach pin [dict keys $pins] {
    dict set branches $pin $first
  }
}

# The register that drives a scan input, through buffers, or ""
proc scan_launch {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

set lockups 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  set clock   [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $clock eq "NULL" || ![dict exists $branches [$clock getName /]]} {
    continue
  }
  set launch [scan_launch $scan_in]
  if {$launch eq ""} {
    continue
  }
  set launch_clock [[$launch findITerm CLK] getName /]
  if {![dict exists $branches $launch_clock]
      || [dict get $branches $launch_clock] eq [dict get $branches [$clock getName /]]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavour
  incr lockups
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] clk_scan_lockup_$lockups]
  $latch setLocation {*}[$launch getLocation]
  $latch setPlacementStatus PLACED
  set link [$scan_in getNet]
  $scan_in disconnect
  [$latch findITerm D] connect $link
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block clk_scan_lockup_${lockups}_q]
  [$latch findITerm Q] connect $output
  $scan_in connect $output
}
utl::info FLW 742 "post_cts.tcl: $lockups lockup latches on scan links between clock branches"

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
# Trunks get double spacing on M6 and M7 at the layers' own width. A trunk
# drives only buffers, clock gates and partition clock pins.
set tech [ord::get_db_tech]
set spacing {}
foreach layer {M6 M7} {
  lappend spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $micron}]
}
create_ndr -name clock_trunk -spacing $spacing
set trunk_rule [$block findNonDefaultRule clock_trunk]

set trunks 0
dict for {net_name value} [tree_nets $port_net] {
  set net [lindex $value 0]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]
        && [$master getName] ne "pce_part"} {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
utl::info FLW 713 "post_cts.tcl: $trunks trunk nets on rule clock_trunk"

# ============================================================================
# Summary
# ============================================================================
set ::summary_stage 4_cts
source $::env(FLOW_SCRIPTS)/stage_summary.tcl
