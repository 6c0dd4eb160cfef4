# ----------------------------------------------------------------------------
# post_global_route.tcl : top summary after global routing
# ----------------------------------------------------------------------------
set ::summary_stage 5_1_grt
source $::env(FLOW_SCRIPTS)/stage_summary.tcl
