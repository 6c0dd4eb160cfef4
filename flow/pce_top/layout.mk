# ----------------------------------------------------------------------------
# layout.mk : top settings from the clock tree to the final layout
# ----------------------------------------------------------------------------
# Included by config.mk. The stages up to global placement do not read it,
# so a change here reruns only the stages after placement.

# ============================================================================
# Detailed placement
# ============================================================================
# The placement optimizer stops with "bad optional access" on this core,
# where the rows end at the notch and the partitions span 772 rows. The
# legalizer alone serves.
export ENABLE_DPO = 0

# ============================================================================
# Clock tree
# ============================================================================
# The builder's BUFx12 tree serves the top's registers other than the sample
# output registers. post_cts.tcl adds the H-tree to the partitions, the
# output lanes below its legs and the branch delays.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
                  -apply_ndr none
export PRE_CTS_TCL  = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)

# ============================================================================
# Routing
# ============================================================================
# Layer RC fitted to the sign-off extraction (runs/rc_correlation.rst). ORFS
# reads it in place of the platform's setRC.tcl whenever it loads a design.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/scripts/layer_rc.tcl

# With the fitted RC the nets near the slew limit still read up to 23% fast
# at global route (10th percentile), so repair aims at 60 ps.
export SLEW_MARGIN = 25

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# The flow's repair at global route is skipped: post_global_route.tcl first
# balances the register branch again with the routed clock wires, and then
# repairs design rules and timing as the flow would. That repair took 100
# minutes at the top in its first run (33 for repair_design, 66 for
# repair_timing); the route without it missed setup by 144 ps.
export SKIP_INCREMENTAL_REPAIR = 1

# Parasitics of the design repair at global route (global_routing or
# placement, whose layer RC is fitted to extraction); timing repair there
# always reads the global route's. On global-route parasitics design repair
# took 7,898 s in run signoff_s2 and 19 s on placement parasitics in run
# top_grt_p1; the nets that the placement estimate misses (routed round the
# partitions) are left to the ECO stage's slew repair on extraction.
export TOP_GRT_DESIGN_PARASITICS ?= placement

# Buffer removal in timing repair at global route (0 or 1). With 1, design
# repair runs again after timing repair for the slews that removal leaves.
export TOP_GRT_BUFFER_REMOVAL ?= 0

# Lead of the partitions' registers over the register branch that extraction
# added to the global route's estimate; post_global_route.tcl sets the
# branch this far behind them. Run top_boundary set the branch 33.2 ps
# behind at global route and its ECO read 16.9 ps on extraction, both
# counted from the partition's registers' mean clock arrival, so 16 ps. The 37 ps of top_route r1 came
# with an older tree and put the table SRAMs 45.6 ps behind in run exp6b,
# where the stream's port registers missed setup by 66.4 ps. The output
# lanes take no lead. The lead serves the global route and detailed route
# only: the top's ECO (eco_branches.tcl) sets the branch and every lane run
# from the run's own extraction.
export TOP_BRANCH_ROUTE_LEAD_PS = 16

# ============================================================================
# Final
# ============================================================================
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pce_part/post_final.tcl

# The partition's GDS joins the merge. The SRAM abstracts have no layout.
export ADDITIONAL_GDS  = $(PCE_PART_GDS)
export GDS_ALLOW_EMPTY = fake.*
