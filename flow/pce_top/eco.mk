# ----------------------------------------------------------------------------
# eco.mk : top settings of the ECO on the routed database
# ----------------------------------------------------------------------------
# Included by rules.mk and passed to eco_route.tcl on ORFS's command line.

# ============================================================================
# Repairs and margins
# ============================================================================
# Flat timing reads hold 4 to 6 ps worse than the top's own timing on the
# views, so setup and hold are repaired 5 ps inside.
TOP_ECO_REPAIR       = design setup hold
TOP_ECO_SLEW_MARGIN  = 10
TOP_ECO_SETUP_MARGIN = 5
TOP_ECO_HOLD_MARGIN  = 5

# Registers behind the partitions' outputs read hold up to 7.5 ps later on
# the views than in flat timing (run signoff_s3), so they take 8 ps more.
TOP_ECO_BLOCK_HOLD_MARGIN = 8

# ============================================================================
# Routing
# ============================================================================
# Every net is routed again from its global-route guides: between the kept
# wires of the unchanged nets, the changed nets alone did not converge on
# the top (eco_route.tcl).
TOP_ECO_ROUTE_ALL    = 1

# Trunk nets of the clock tree that the route stage left on M4 and M5 are
# lifted to the clock layers for the detailed route (eco_route.tcl).
TOP_ECO_TRUNK_LAYERS = M6 M7

# One pass. A second pass on its own extraction read -19.1 ps of setup where
# the first had left -11.9 ps, because every net is routed again after its
# session (run signoff_s3_eco3).
TOP_ECO_PASSES       = 1
