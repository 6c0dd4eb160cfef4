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
