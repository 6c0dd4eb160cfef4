# ----------------------------------------------------------------------------
# pre_cts.tcl : top set-up ahead of clock tree synthesis
# ----------------------------------------------------------------------------

# ============================================================================
# Trunk wire
# ============================================================================
source $::env(FLOW_SCRIPTS)/long_life.tcl

# The tree is sized with M6's resistance, the higher of the two trunk layers.
set_wire_rc -clock -layer M6

# ============================================================================
# Block clock pins
# ============================================================================
# The tree builder would put the partitions and SRAMs on one macro tree.
# Their clock pins leave the net here: post_cts.tcl drives the partitions
# from the H-tree and hangs the SRAMs on the register tree.
set block [ord::get_db_block]
set ::block_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 721 "pre_cts.tcl: [$pin getName /] is on no net"
    }
    lappend ::block_clocks [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 722 "pre_cts.tcl: [llength $::block_clocks] block clock pins taken off the tree"

# ============================================================================
# Output lane registers
# ============================================================================
# The sample output registers of lane p are clocked from partition p's leg of
# the H-tree (post_cts.tcl), so their clock leaves the builder's tree here.
# Left on it, they drew the register tree 760 um out to the southeast corner.
source [file join [file dirname [info script]] clock_branches.tcl]

set clock_net [[$block findBTerm clk] getNet]
set ::lane_registers [output_lane_registers]
dict for {lane registers} $::lane_registers {
  foreach register $registers {
    set pin [[$block findInst [lindex $register 0]] findITerm CLK]
    if {[$pin getNet] ne $clock_net} {
      utl::error FLW 723 "pre_cts.tcl: [$pin getName /] is not on [$clock_net getName]"
    }
    $pin disconnect
  }
}
set counts [lmap lane [lsort -integer [dict keys $::lane_registers]] {llength [dict get $::lane_registers $lane]}]
if {[llength $counts] != 4} {
  utl::error FLW 724 "pre_cts.tcl: output registers in [llength $counts] lanes, not 4"
}
utl::info FLW 725 "pre_cts.tcl: output lane registers taken off the tree, [join $counts { }] by lane"

# ============================================================================
# Stream and reset port registers
# ============================================================================
# The matrix stream's port registers and the core reset synchronizer also
# leave the builder's tree, for runs of their own like the lanes'. On that
# tree the stream registers drifted 36 to 53 ps from the lanes between SS
# and FF, and the synchronizer sat at its deepest leaves, 64 ps after the
# port registers' mean at SS.
set found [stream_reset_registers $clock_net]
set ::port_registers {}
foreach kind {stream reset} {
  foreach name [dict get $found $kind] {
    dict lappend ::port_registers $kind $name
    [[$block findInst $name] findITerm CLK] disconnect
  }
}
set left [dict get $found left]
foreach kind {stream reset} {
  if {![dict exists $::port_registers $kind]} {
    utl::error FLW 726 "pre_cts.tcl: no $kind port registers on [$clock_net getName]"
  }
}
utl::info FLW 727 [format "pre_cts.tcl: %d stream and %d reset port registers taken off the tree, %d other port registers left on it" \
  [llength [dict get $::port_registers stream]] [llength [dict get $::port_registers reset]] $left]

# ============================================================================
# Partition boundary registers
# ============================================================================
# Registers beside a partition that exchange data with it alone hang from
# that partition's leg too. On the builder's tree, u_part0's read-back
# registers at its south end sat about 170 ps after the partitions' register
# mean at SS, and hold repair on cfg_rdata began at -115 ps and ran for hours.
set taken [concat [dict get $::port_registers stream] [dict get $::port_registers reset]]
set ::boundary_registers [partition_boundary_registers $clock_net $taken]
dict for {lane names} $::boundary_registers {
  foreach name $names {
    [[$block findInst $name] findITerm CLK] disconnect
  }
}
utl::info FLW 728 "pre_cts.tcl: partition boundary registers taken off the tree, [join [lmap lane {0 1 2 3} {expr {[dict exists $::boundary_registers $lane] ? [llength [dict get $::boundary_registers $lane]] : 0}}] { }] by lane"
