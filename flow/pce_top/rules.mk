# ----------------------------------------------------------------------------
# rules.mk : top-level stages from RTL through global placement
# ----------------------------------------------------------------------------
# Included by the project Makefile and run from the project root. Each step
# reruns when the content of its inputs changes, and then forces its ORFS
# stages. The partition's abstract (build/pce_part) is needed from the
# floorplan on: placement reads its ideal-clock views, the clock tree and
# later stages its routed views and GDS.

include flow/pce_top/sources.mk

TOP_WORK       ?= build/pce_top
TOP_RESULTS     = $(TOP_WORK)/results/asap7/pce_top/base
TOP_LOGS        = $(TOP_WORK)/logs/asap7/pce_top/base
TOP_REPORTS     = $(TOP_WORK)/reports/asap7/pce_top/base
TOP_STAMPS      = $(TOP_WORK)/stamps
TOP_ORFS        = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/flow/pce_top/config.mk \
                  WORK_HOME=$(abspath $(TOP_WORK))
TOP_IF_CHANGED  = bash flow/scripts/if_changed.sh

PCE_PART_LEF   ?= $(PART_WORK)/pce_part.lef
PCE_PART_SLOW  ?= $(PART_IDEAL)/pce_part_slow.lib
PCE_PART_FAST  ?= $(PART_IDEAL)/pce_part_fast.lib
TOP_ABSTRACT    = $(PCE_PART_LEF) $(PCE_PART_SLOW) $(PCE_PART_FAST)
TOP_ORFS_PLACE  = $(TOP_ORFS) PCE_PART_LEF=$(abspath $(PCE_PART_LEF)) \
                  PCE_PART_SLOW=$(abspath $(PCE_PART_SLOW)) PCE_PART_FAST=$(abspath $(PCE_PART_FAST))

ROUTED_VIEWS    = $(PART_WORK)/pce_part.lef $(PART_WORK)/pce_part_slow.lib \
                  $(PART_WORK)/pce_part_fast.lib
ROUTED_PART     = $(ROUTED_VIEWS) $(PART_WORK)/final.gds
TOP_ORFS_LAYOUT = $(TOP_ORFS) PCE_PART_LEF=$(abspath $(PART_WORK)/pce_part.lef) \
                  PCE_PART_SLOW=$(abspath $(PART_WORK)/pce_part_slow.lib) \
                  PCE_PART_FAST=$(abspath $(PART_WORK)/pce_part_fast.lib) \
                  PCE_PART_GDS=$(abspath $(PART_WORK)/final.gds)

TOP_SETTINGS    = flow/common.mk flow/pce_top/config.mk flow/pce_top/sources.mk
TOP_SDC         = constraints/pce_top.sdc constraints/modes.tcl
TOP_LAYOUT      = $(TOP_SETTINGS) flow/pce_top/layout.mk flow/scripts/layer_rc.tcl
TOP_SUMMARY     = flow/scripts/stage_summary.tcl
TOP_FLOORPLAN   = flow/pce_top/geometry.tcl flow/pce_top/floorplan.tcl flow/pce_top/pins.tcl \
                  flow/pce_top/post_floorplan.tcl flow/pce_top/partitions.tcl \
                  flow/pce_top/macros.tcl flow/pce_top/pdn.tcl flow/scripts/scan_swap.tcl

.PHONY: synth-top floorplan-top place-top check-placed-top early-top \
        detail-place-top cts-top grt-top route-top final-top eco-top \
        power-sources-top picture-top picture-final-top clean-top

# ============================================================================
# Synthesis, with the partition as a black box
# ============================================================================
synth-top:
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/synth $(TOP_WORK)/synth.v \
	  $(PCE_TOP_SOURCES) $(TOP_SDC) $(TOP_SETTINGS) flow/pce_top/synth_canonicalize.tcl -- \
	  sh -c '$(TOP_ORFS) do-yosys-canonicalize do-yosys && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v'

# ============================================================================
# Floorplan: outline, pins, scan flops, partitions, memories, taps, grid
# ============================================================================
floorplan-top: synth-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_WORK)/synth.v $(TOP_ABSTRACT) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_FLOORPLAN) -- \
	  $(TOP_ORFS_PLACE) do-1_synth do-floorplan

# ============================================================================
# Global placement and scan stitching, then the landing checks
# ============================================================================
place-top: floorplan-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/place $(TOP_RESULTS)/3_3_place_gp.odb \
	  $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_ABSTRACT) $(TOP_SETTINGS) \
	  flow/pce_top/place.tcl flow/pce_top/post_global_place.tcl flow/pce_top/clock_branches.tcl \
	  flow/scripts/scan_stitch.tcl -- \
	  $(TOP_ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(MAKE) --no-print-directory check-placed-top

check-placed-top:
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/check_placed $(TOP_LOGS)/check_placed.log \
	  $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SDC) flow/scripts/check_placed.tcl -- \
	  $(TOP_ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	    RUN_LOG_NAME_STEM=check_placed

early-top:
	signoff run signoff/pce_top.toml --early $(TOP_WORK)/synth.v

# ============================================================================
# Detailed placement
# ============================================================================
detail-place-top: place-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/detail_place $(TOP_RESULTS)/3_place.odb \
	  $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_LAYOUT) -- \
	  $(TOP_ORFS_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ============================================================================
# Clock trees, H-tree to the partitions and timing repair
# ============================================================================
# From here on the partition's routed views replace the ideal ones.
cts-top: detail-place-top views-part
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/cts $(TOP_RESULTS)/4_cts.odb \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_LAYOUT) $(TOP_SDC) $(ROUTED_VIEWS) \
	  flow/pce_top/pre_cts.tcl flow/pce_top/post_cts.tcl flow/pce_top/branch_balance.tcl flow/pce_top/clock_branches.tcl \
	  flow/scripts/clock_tree_steps.tcl \
	  flow/scripts/long_life.tcl $(TOP_SUMMARY) -- \
	  $(TOP_ORFS_LAYOUT) do-4_1_cts do-4_cts
	@head -n 7 $(TOP_REPORTS)/4_cts_summary.rpt

# ============================================================================
# Global route with repair, judged before detailed routing
# ============================================================================
grt-top: cts-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/grt $(TOP_RESULTS)/5_1_grt.odb \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_LAYOUT) \
	  flow/pce_top/pre_global_route.tcl flow/pce_top/post_global_route.tcl flow/pce_top/branch_balance.tcl \
	  flow/scripts/clock_tree_steps.tcl flow/scripts/hold_on_slack.tcl $(TOP_SUMMARY) -- \
	  $(TOP_ORFS_LAYOUT) do-5_1_grt
	@grep -A 12 "Final congestion report" $(TOP_LOGS)/5_1_grt.log | tail -n 13
	@head -n 7 $(TOP_REPORTS)/5_1_grt_summary.rpt

# ============================================================================
# Detailed route and filler
# ============================================================================
route-top: grt-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/route $(TOP_RESULTS)/5_route.odb \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_LAYOUT) -- \
	  $(TOP_ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ============================================================================
# Final: database, netlist, parasitics and GDS with the partitions merged
# ============================================================================
final-top: route-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/final $(TOP_RESULTS)/6_final.gds \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_LAYOUT) $(ROUTED_PART) \
	  flow/pce_top/pre_final.tcl flow/pce_part/post_final.tcl $(TOP_SUMMARY) -- \
	  $(TOP_ORFS_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@head -n 7 $(TOP_REPORTS)/6_final_summary.rpt

# ============================================================================
# ECO on the routed database
# ============================================================================
# The partition's ECO stage on the top: slew, setup and hold repaired with
# the final stage's extracted parasitics, and only the changed nets routed
# again, as the flow variant eco. Sign-off reads its copies in TOP_WORK.
# Each further pass (TOP_ECO_PASSES) repairs on the previous pass's own
# extraction, since a pass does not see the routes that it gives; the
# branch step runs in the first pass only.
include flow/pce_top/eco.mk

TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/pce_top/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/pce_top/eco
TOP_ECO_ORFS    = $(TOP_ORFS_LAYOUT) FLOW_VARIANT=eco
TOP_ECO_SCRIPT  = flow/scripts/eco_route.tcl
TOP_ECO_BRANCHES = flow/pce_top/eco_branches.tcl flow/pce_top/branch_balance.tcl \
                   flow/scripts/clock_tree_steps.tcl /opt/signoff/sdc.tcl

eco-top: final-top
	@$(TOP_IF_CHANGED) $(TOP_STAMPS)/eco $(TOP_WORK)/final.gds \
	  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	  $(TOP_REPORTS)/5_route_drc.rpt $(TOP_LAYOUT) $(ROUTED_PART) flow/pce_top/eco.mk $(TOP_ECO_SCRIPT) $(TOP_ECO_BRANCHES) flow/pce_top/pre_final.tcl \
	  flow/pce_part/post_final.tcl $(TOP_SUMMARY) $(TOP_SDC) -- \
	  sh -c '$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	      ECO_BRANCH_TCL=$(CURDIR)/flow/pce_top/eco_branches.tcl \
	      ECO_INPUT=$(abspath $(TOP_RESULTS))/6_final.odb ECO_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc \
	      ECO_SPEF=$(abspath $(TOP_RESULTS))/6_final.spef ECO_OUTPUT=$(abspath $(TOP_ECO_RESULTS))/6_1_fill.odb \
	      ECO_DRC_REPORT=$(abspath $(TOP_REPORTS))/5_route_drc.rpt ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) \
	      ECO_REPAIR="$(TOP_ECO_REPAIR)" ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	      ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	      ECO_BLOCK_HOLD_MARGIN=$(TOP_ECO_BLOCK_HOLD_MARGIN) ECO_TRUNK_LAYERS="$(TOP_ECO_TRUNK_LAYERS)" && \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	    $(TOP_ECO_ORFS) do-6_report && \
	    for pass in $(wordlist 2,$(TOP_ECO_PASSES),1 2 3 4); do \
	      cp $(TOP_ECO_REPORTS)/6_final_summary.rpt $(TOP_ECO_REPORTS)/6_final_summary_before_pass$$pass.rpt && \
	      cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco_pass$$pass.odb && \
	      cp $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_0_eco_pass$$pass.spef && \
	      $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_pass$$pass \
	        ECO_BRANCH_TCL= ECO_INPUT=$(abspath $(TOP_ECO_RESULTS))/6_0_eco_pass$$pass.odb \
	        ECO_SDC=$(abspath $(TOP_RESULTS))/6_final.sdc ECO_SPEF=$(abspath $(TOP_ECO_RESULTS))/6_0_eco_pass$$pass.spef \
	        ECO_OUTPUT=$(abspath $(TOP_ECO_RESULTS))/6_1_fill.odb ECO_DRC_REPORT=$(abspath $(TOP_ECO_REPORTS))/eco_route_drc.rpt \
	        ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_REPAIR="$(TOP_ECO_REPAIR)" ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	        ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	        ECO_BLOCK_HOLD_MARGIN=$(TOP_ECO_BLOCK_HOLD_MARGIN) ECO_TRUNK_LAYERS="$(TOP_ECO_TRUNK_LAYERS)" && \
	      $(TOP_ECO_ORFS) do-6_report || exit 1; done && \
	    $(TOP_ECO_ORFS) do-gds && \
	    for kind in odb gds v spef sdc; do \
	      cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_WORK)/final.$$kind || exit 1; done'
	@head -n 7 $(TOP_ECO_REPORTS)/6_final_summary.rpt

# ============================================================================
# Power sources for sign-off (generated file)
# ============================================================================
power-sources-top: floorplan-top
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pce_top/power_sources.tcl \
	  RUN_LOG_NAME_STEM=power_sources POWER_SOURCES=$(CURDIR)/flow/pce_top/power_sources.toml

# ============================================================================
# Layout picture
# ============================================================================
picture-top:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pce_top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(abspath $(TOP_RESULTS)/3_3_place_gp.odb) \
	  PICTURE_PNG=$(abspath $(TOP_WORK))/pce_top_placed_full.png
	convert $(TOP_WORK)/pce_top_placed_full.png -resize 800x $(TOP_WORK)/pce_top_placed.png

picture-final-top:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pce_top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final PICTURE_ODB=$(abspath $(TOP_WORK)/final.odb) \
	  PICTURE_PNG=$(abspath $(TOP_WORK))/pce_top_routed_full.png
	convert $(TOP_WORK)/pce_top_routed_full.png -resize 800x $(TOP_WORK)/pce_top_routed.png

clean-top:
	rm -rf $(TOP_WORK)
