# ----------------------------------------------------------------------------
# eco_branches.tcl : clock branch delays from the routed top's extraction
# ----------------------------------------------------------------------------
# Sourced by eco_route.tcl through ECO_BRANCH_TCL, with the final stage's
# extracted parasitics read and the incremental global route started. The
# global route step set the register branch by a lead taken from an earlier
# run; here it and each lane run are set from this run's own extraction,
# ahead of timing repair.
source /opt/signoff/sdc.tcl
source $::env(FLOW_SCRIPTS)/clock_tree_steps.tcl
source [file join [file dirname [info script]] branch_balance.tcl]

set changed [extracted_branch_delays [lindex $::env(CORNERS) 0]]
utl::info FLW 760 "eco_branches.tcl: $changed delay buffers changed on the register branch and the lane runs"
