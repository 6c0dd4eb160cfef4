# ----------------------------------------------------------------------------
# eco.mk : partition settings of the ECO on the routed database
# ----------------------------------------------------------------------------
# Included by rules.mk and passed to eco_route.tcl on ORFS's command line.

# ============================================================================
# Repairs and margins
# ============================================================================
# Slew is repaired 10% inside the SDC's limits, as in the flow. Setup is
# repaired only where it fails, and hold within 3 ps: the flow's hold margin
# of 15 ps would buffer hundreds of met endpoints on the routed layout, and
# the clock step's splits moved hold at FF from +1.7 ps on the session's
# parasitics to -0.9 ps once routed and extracted.
PART_ECO_REPAIR       = design setup hold
PART_ECO_SLEW_MARGIN  = 10
PART_ECO_SETUP_MARGIN = 0
PART_ECO_HOLD_MARGIN  = 3
