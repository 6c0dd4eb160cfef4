# ----------------------------------------------------------------------------
# pre_global_route.tcl : top routing capacity at the partition edges
# ----------------------------------------------------------------------------

# Each partition's east-edge pins leave it on M4 and M6 through gcells that
# lie half inside its obstruction, where the stock 25% adjustment left three
# tracks for up to seven nets and the router spilled into the partition.
# The top's cells fill 46% of its rows, so 15% is kept back instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# The H-tree's last nets end on the partitions' clk pins in those gcells,
# where double spacing finds no room and the router dropped the rule one net
# per 30 iterations. They keep the clock layers without the rule.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pce_part"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 741 "pre_global_route.tcl: trunk rule taken off $released partition clock nets"
