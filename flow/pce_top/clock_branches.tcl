# ----------------------------------------------------------------------------
# clock_branches.tcl : registers that leave the builder's clock tree
# ----------------------------------------------------------------------------

# Output lane registers as a dict of lane to {name kind} pairs
proc output_lane_registers {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_out_retime/smp_out_(data|valid)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set lane [expr {$kind eq "data" ? $index / 512 : $index}]
    dict lappend lanes $lane [list [$inst getName] $kind]
  }
  return $lanes
}

# The matrix stream's port registers and the core reset synchronizer, found
# as sign-off finds port registers, as {stream names reset names left count}
proc stream_reset_registers {clock_net} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk pclk test_mode} && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_instances {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} {
      dict set port_instances $inst 1
    }
  }

  set registers [dict create stream {} reset {} left 0]
  foreach inst [dict keys $port_instances] {
    set name [$inst getName]
    if {[string match u_out_retime/* $name]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      continue
    }
    if {[string match u_stream/* $name]} {
      dict lappend registers stream $name
    } elseif {[string match u_core_reset_sync/* $name]} {
      dict lappend registers reset $name
    } else {
      dict incr registers left
    }
  }
  return $registers
}

# Registers that a partition pin reaches through buffers and inverters only,
# back from an input and forward from an output
proc pin_registers {iterm} {
  set found {}
  set seen  {}
  set queue [list [$iterm getNet]]
  set back  [$iterm isInputSignal]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      if {$back ? ![$other isOutputSignal] : ![$other isInputSignal]} {
        continue
      }
      set inst   [$other getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [expr {$back ? "A" : "Y"}]
        lappend queue [[$inst findITerm $next] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL" && ($back || [[$other getMTerm] getName] eq "D")} {
        dict set found [$inst getName] 1
      }
    }
  }
  return [dict keys $found]
}

# Top registers that exchange data with one partition only and lie beside
# it, within 100 um of its south and north edges, as a dict of lane to names.
# Registers shared by several partitions, the output lanes and the names in
# taken stay out.
proc partition_boundary_registers {clock_net taken} {
  set block  [ord::get_db_block]
  set margin [expr {100 * [$block getDbUnitsPerMicron]}]
  set owners {}
  set spans  {}
  foreach lane {0 1 2 3} {
    set partition [$block findInst u_part$lane]
    set box [$partition getBBox]
    dict set spans $lane [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
    foreach iterm [$partition getITerms] {
      if {[regexp {^(clk|scan_|test_mode|smp_)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach name [pin_registers $iterm] {
        dict set owners $name $lane 1
      }
    }
  }

  set lanes {}
  dict for {name lanes_of} $owners {
    set inst [$block findInst $name]
    set pin  [$inst findITerm CLK]
    if {[dict size $lanes_of] != 1 || [$pin getNet] ne $clock_net
        || [string match u_out_retime/* $name] || $name in $taken} {
      continue
    }
    set lane [lindex [dict keys $lanes_of] 0]
    lassign [dict get $spans $lane] south north
    set y [lindex [$inst getLocation] 1]
    if {$y >= $south && $y <= $north} {
      dict lappend lanes $lane $name
    }
  }
  return $lanes
}

# Each register's clock branch as post_cts.tcl builds them, for the scan
# stitch. Registers left out stay on the builder's tree.
proc scan_clock_branches {clock_net} {
  set branches {}
  dict for {lane registers} [output_lane_registers] {
    foreach register $registers {
      lassign $register name kind
      if {$kind eq "valid" && $lane != 3} {
        dict set branches $name valid$lane
      } else {
        dict set branches $name lane$lane
      }
    }
  }
  set found [stream_reset_registers $clock_net]
  foreach name [dict get $found stream] {
    dict set branches $name stream
  }
  set taken [concat [dict get $found stream] [dict get $found reset]]
  dict for {lane names} [partition_boundary_registers $clock_net $taken] {
    foreach name $names {
      dict set branches $name boundary$lane
    }
  }
  return $branches
}
