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
  foreach name [dict get [stream_reset_registers $clock_net] stream] {
    dict set branches $name stream
  }
  return $branches
}
