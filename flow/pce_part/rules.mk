# ----------------------------------------------------------------------------
# rules.mk : partition stages from RTL to GDS and timing views
# ----------------------------------------------------------------------------
# Included by the project Makefile and run from the project root. Each step
# reruns when the content of its inputs changes, not their dates, and then
# forces its ORFS stages.

include flow/pce_part/sources.mk

PART_WORK     ?= build/pce_part
PART_RESULTS   = $(PART_WORK)/results/asap7/pce_part/base
PART_LOGS      = $(PART_WORK)/logs/asap7/pce_part/base
PART_REPORTS   = $(PART_WORK)/reports/asap7/pce_part/base
PART_STAMPS    = $(PART_WORK)/stamps
PART_ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/pce_part/config.mk \
                 WORK_HOME=$(abspath $(PART_WORK))
PART_IF_CHANGED = bash flow/scripts/if_changed.sh

PART_SETTINGS  = flow/common.mk flow/pce_part/config.mk flow/pce_part/sources.mk
PART_LAYOUT    = $(PART_SETTINGS) flow/pce_part/layout.mk flow/scripts/layer_rc.tcl
PART_SDC       = constraints/pce_part.sdc constraints/modes.tcl
PART_SUMMARY   = flow/scripts/stage_summary.tcl

.PHONY: synth-part floorplan-part place-part check-placed-part part-check-timing \
        part-check-VDD part-check-VSS check-floorplan-part test-check-floorplan-part \
        early-part detail-place-part cts-part grt-part route-part final-part eco-part \
        views-part views-part-estimate views-part-ideal picture-part picture-final-part clean-part

# ============================================================================
# Synthesis
# ============================================================================
synth-part:
	@$(PART_IF_CHANGED) $(PART_STAMPS)/synth $(PART_RESULTS)/1_synth.odb \
	  $(PCE_PART_SOURCES) $(PART_SDC) $(PART_SETTINGS) -- \
	  $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ============================================================================
# Floorplan: pins, scan flops, SRAMs, taps, power grid
# ============================================================================
floorplan-part: synth-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/floorplan $(PART_RESULTS)/2_floorplan.odb \
	  $(PART_RESULTS)/1_synth.odb $(PART_RESULTS)/1_synth.sdc $(PART_SETTINGS) \
	  flow/pce_part/pins.tcl flow/pce_part/post_floorplan.tcl flow/pce_part/macros.tcl \
	  flow/pce_part/pdn.tcl flow/scripts/scan_swap.tcl -- \
	  $(PART_ORFS) do-floorplan

# ============================================================================
# Global placement and scan stitching, then the landing checks
# ============================================================================
place-part: floorplan-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/place $(PART_RESULTS)/3_3_place_gp.odb \
	  $(PART_RESULTS)/2_floorplan.odb $(PART_RESULTS)/2_floorplan.sdc $(PART_SETTINGS) \
	  flow/pce_part/post_global_place.tcl flow/scripts/scan_stitch.tcl -- \
	  $(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(MAKE) --no-print-directory check-placed-part

# Constraints and timing, and each supply's grid, in three sessions at once
check-placed-part:
	@$(PART_IF_CHANGED) $(PART_STAMPS)/check_placed $(PART_LOGS)/check_placed.log \
	  $(PART_RESULTS)/3_3_place_gp.odb $(PART_SDC) flow/scripts/check_placed.tcl \
	  flow/scripts/check_grid.tcl -- \
	  $(MAKE) --no-print-directory -j3 part-check-timing part-check-VDD part-check-VSS

part-check-timing:
	@$(PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

part-check-VDD part-check-VSS: part-check-%:
	@mkdir -p $(PART_LOGS)
	@CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb GRID_NET=$* \
	  openroad -no_splash -no_init -threads 1 -exit flow/scripts/check_grid.tcl \
	  > $(PART_LOGS)/check_grid_$*.log 2>&1 || { tail -n 20 $(PART_LOGS)/check_grid_$*.log; exit 1; }
	@tail -n 1 $(PART_LOGS)/check_grid_$*.log

check-floorplan-part:
	CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/pce_part/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl

# The check must reject a placed database with one sample input moved east.
test-check-floorplan-part:
	CHECK_ODB=$(PART_RESULTS)/3_3_place_gp.odb CASE_ODB=$(PART_WORK)/moved_pin.odb \
	  openroad -no_splash -no_init -threads 1 -exit flow/pce_part/moved_pin.tcl
	! CHECK_ODB=$(PART_WORK)/moved_pin.odb CHECK_CONFIG=flow/pce_part/config.mk \
	  openroad -no_splash -no_init -threads 1 -exit scripts/check_floorplan.tcl \
	  > $(PART_WORK)/moved_pin.log
	cat $(PART_WORK)/moved_pin.log
	grep -q "^FAIL pin_sides: smp_in_data\[0\]" $(PART_WORK)/moved_pin.log

early-part:
	signoff run signoff/pce_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb

# ============================================================================
# Detailed placement
# ============================================================================
detail-place-part: place-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/detail_place $(PART_RESULTS)/3_place.odb \
	  $(PART_RESULTS)/3_3_place_gp.odb $(PART_RESULTS)/2_floorplan.sdc $(PART_LAYOUT) -- \
	  $(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ============================================================================
# Clock tree, SRAM clocks and timing repair
# ============================================================================
cts-part: detail-place-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/cts $(PART_RESULTS)/4_cts.odb \
	  $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc $(PART_LAYOUT) $(PART_SDC) \
	  flow/pce_part/pre_cts.tcl flow/pce_part/post_cts.tcl flow/scripts/long_life.tcl $(PART_SUMMARY) -- \
	  $(PART_ORFS) do-4_1_cts do-4_cts
	@head -n 7 $(PART_REPORTS)/4_cts_summary.rpt

# ============================================================================
# Global route with repair, judged before detailed routing
# ============================================================================
grt-part: cts-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/grt $(PART_RESULTS)/5_1_grt.odb \
	  $(PART_RESULTS)/4_cts.odb $(PART_RESULTS)/4_cts.sdc $(PART_LAYOUT) \
	  flow/pce_part/post_global_route.tcl flow/scripts/repair_slew_leftovers.tcl $(PART_SUMMARY) -- \
	  $(PART_ORFS) do-5_1_grt
	@grep -A 12 "Final congestion report" $(PART_LOGS)/5_1_grt.log | tail -n 13
	@head -n 7 $(PART_REPORTS)/5_1_grt_summary.rpt

# ============================================================================
# Detailed route and filler
# ============================================================================
route-part: grt-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/route $(PART_RESULTS)/5_route.odb \
	  $(PART_RESULTS)/5_1_grt.odb $(PART_RESULTS)/5_1_grt.sdc $(PART_LAYOUT) -- \
	  $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ============================================================================
# Final: database, netlist, parasitics and GDS
# ============================================================================
final-part: route-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/final $(PART_RESULTS)/6_final.gds \
	  $(PART_RESULTS)/5_route.odb $(PART_RESULTS)/5_route.sdc $(PART_LAYOUT) \
	  flow/pce_part/post_final.tcl $(PART_SUMMARY) -- \
	  $(PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@head -n 7 $(PART_REPORTS)/6_final_summary.rpt

# ============================================================================
# ECO on the routed database
# ============================================================================
# Slew, setup and hold are repaired on the final database with its extracted
# parasitics, and only the changed nets are routed again. The result is the
# flow variant eco, whose final report and GDS the flow writes as for base.
# Sign-off reads final.odb and final.gds from the build folder.
include flow/pce_part/eco.mk

PART_ECO_RESULTS = $(PART_WORK)/results/asap7/pce_part/eco
PART_ECO_REPORTS = $(PART_WORK)/reports/asap7/pce_part/eco
PART_ECO_ORFS    = $(PART_ORFS) FLOW_VARIANT=eco
PART_ECO_SCRIPT  = flow/scripts/eco_route.tcl

eco-part: final-part
	@$(PART_IF_CHANGED) $(PART_STAMPS)/eco $(PART_WORK)/final.gds \
	  $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.sdc $(PART_RESULTS)/6_final.spef \
	  $(PART_LAYOUT) flow/pce_part/eco.mk $(PART_ECO_SCRIPT) flow/pce_part/post_final.tcl $(PART_SUMMARY) -- \
	  sh -c '$(PART_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(PART_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	      ECO_INPUT=$(abspath $(PART_RESULTS))/6_final.odb ECO_SDC=$(abspath $(PART_RESULTS))/6_final.sdc \
	      ECO_SPEF=$(abspath $(PART_RESULTS))/6_final.spef ECO_OUTPUT=$(abspath $(PART_ECO_RESULTS))/6_1_fill.odb \
	      ECO_REPAIR="$(PART_ECO_REPAIR)" ECO_SLEW_MARGIN=$(PART_ECO_SLEW_MARGIN) \
	      ECO_SETUP_MARGIN=$(PART_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN) && \
	    cp $(PART_RESULTS)/6_final.sdc $(PART_ECO_RESULTS)/6_1_fill.sdc && \
	    cp $(PART_RESULTS)/6_final.sdc $(PART_ECO_RESULTS)/6_final.sdc && \
	    $(PART_ECO_ORFS) do-6_report do-gds && \
	    for kind in odb gds v spef sdc; do \
	      cp $(PART_ECO_RESULTS)/6_final.$$kind $(PART_WORK)/final.$$kind || exit 1; done'
	@head -n 7 $(PART_ECO_REPORTS)/6_final_summary.rpt

# ============================================================================
# Timing views for the top
# ============================================================================
# LEF and one Liberty per corner, each view in a session of its own. The
# routed views come from the ECO's final database and its extracted
# parasitics.
# Until then the clock tree database gives views marked as estimates.
PART_VIEW_CORNERS = slow fast typical
PART_IDEAL_CORNERS = slow fast
PART_VIEWS        = $(PART_WORK)/pce_part.lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_WORK)/pce_part_$(corner).lib)

# The model writer ignores derates, so each corner is written twice, with the
# clock propagated and ideal, and derate_view.py applies the SDC's derates to
# the checks from the two. It also gives each output its latest path only,
# underated, so shift_view.py moves those arcs to flat timing's latest
# arrival over the top's late derate, and writes a min companion per corner
# with the earliest, for read_liberty -min.
PART_VIEW_PARTS   = $(PART_WORK)/view_parts
PART_VIEW_SCRIPTS = flow/scripts/block_views.tcl flow/scripts/derate_view.py flow/scripts/shift_view.py \
                    flow/scripts/liberty_text.py
PART_MIN_VIEWS    = $(foreach corner,$(PART_VIEW_CORNERS),$(PART_WORK)/pce_part_$(corner)_min.lib)

define part_views
@mkdir -p $(PART_VIEW_PARTS)/propagated $(PART_VIEW_PARTS)/ideal
@$(PART_IF_CHANGED) $(PART_STAMPS)/views $(PART_WORK)/pce_part.lef \
  $(PART_WORK)/results/asap7/pce_part/$(4)/$(1).odb $(2) $(PART_SDC) $(PART_SETTINGS) $(PART_VIEW_SCRIPTS) -- \
  sh -c 'for corner in $(PART_VIEW_CORNERS); do \
    for clock in propagated ideal; do \
      $(PART_ORFS) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
        RUN_LOG_NAME_STEM=views_$${corner}_$$clock CORNERS=$$corner VIEW_SOURCE=$(1) VIEW_CLOCK=$$clock \
        VIEW_SDC=$(CURDIR)/constraints/pce_part.sdc VIEW_FOLDER=$(abspath $(PART_VIEW_PARTS))/$$clock \
        VIEW_NOTE="$(3)" || exit 1; done; \
    $(PYTHON) flow/scripts/derate_view.py $(PART_VIEW_PARTS)/ideal/pce_part_$$corner.lib \
      $(PART_VIEW_PARTS)/propagated/pce_part_$$corner.lib $(PART_VIEW_PARTS)/derated_$$corner.lib && \
    $(PYTHON) flow/scripts/shift_view.py $(PART_VIEW_PARTS)/derated_$$corner.lib \
      $(PART_VIEW_PARTS)/propagated/pce_part_$$corner.shift $(PART_WORK)/pce_part_$$corner.lib \
      $(PART_WORK)/pce_part_$${corner}_min.lib || exit 1; done && \
    cp $(PART_VIEW_PARTS)/propagated/pce_part.lef $(PART_WORK)/pce_part.lef'
@head -n 1 $(PART_VIEWS)
endef

views-part: eco-part
	$(call part_views,6_final,$(PART_ECO_RESULTS)/6_final.spef,routed,eco)

views-part-estimate: cts-part
	$(call part_views,4_cts,,estimate from the clock tree stage before routing,base)

# Views for the top's floorplan and placement, which run with an ideal clock:
# the routed partition's checks written with the clock ideal, derated, and the
# tree path zeroed, so that the partition's registers take the top's ideal
# edge. The top reads the routed LEF beside them.
PART_IDEAL = $(PART_WORK)/ideal

views-part-ideal: eco-part
	@mkdir -p $(PART_IDEAL)/underated
	@$(PART_IF_CHANGED) $(PART_STAMPS)/views_ideal $(PART_IDEAL)/pce_part_$(lastword $(PART_IDEAL_CORNERS)).lib \
	  $(PART_ECO_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_final.spef $(PART_SDC) $(PART_SETTINGS) \
	  $(PART_VIEW_SCRIPTS) flow/scripts/zero_tree_path.py -- \
	  sh -c 'for corner in $(PART_IDEAL_CORNERS); do \
	    $(PART_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl \
	      RUN_LOG_NAME_STEM=views_ideal_$$corner CORNERS=$$corner VIEW_SOURCE=6_final VIEW_CLOCK=ideal \
	      VIEW_SDC=$(CURDIR)/constraints/pce_part.sdc VIEW_FOLDER=$(abspath $(PART_IDEAL))/underated \
	      VIEW_NOTE="routed, tree path zeroed" && \
	    $(PYTHON) flow/scripts/derate_view.py $(PART_IDEAL)/underated/pce_part_$$corner.lib - \
	      $(PART_IDEAL)/pce_part_$$corner.lib && \
	    $(PYTHON) flow/scripts/zero_tree_path.py $(PART_IDEAL)/pce_part_$$corner.lib || exit 1; done'
	@head -n 1 $(foreach corner,$(PART_IDEAL_CORNERS),$(PART_IDEAL)/pce_part_$(corner).lib)

# ============================================================================
# Layout pictures
# ============================================================================
picture-part:
	PICTURE_ODB=$(PART_RESULTS)/3_3_place_gp.odb PICTURE_PNG=$(PART_WORK)/pce_part_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads 1 -exit flow/scripts/picture.tcl

picture-final-part:
	PICTURE_ODB=$(PART_WORK)/final.odb PICTURE_PNG=$(PART_WORK)/pce_part_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads 1 -exit flow/scripts/picture.tcl

clean-part:
	rm -rf $(PART_WORK)
