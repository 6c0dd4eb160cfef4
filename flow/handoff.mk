# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of the partition and the top
# ----------------------------------------------------------------------------
# Included by the project Makefile after the flow rules. Everything goes
# under HANDOFF, a folder per level, and nothing of it is committed. Each
# step reruns when the content of its inputs changes, and reads the final
# stages' files, which the final stages make when they are missing.

HANDOFF         ?= build/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_STAMPS   = $(HANDOFF_WORK)/stamps
HANDOFF_PART     = $(HANDOFF)/pce_part
HANDOFF_TOP      = $(HANDOFF)/pce_top
HANDOFF_CORNERS  = slow fast typical
HANDOFF_MODES    = func_aged func_fresh shift_aged shift_fresh
HANDOFF_THREADS ?= 2
HANDOFF_IF_CHANGED = bash flow/scripts/if_changed.sh

.PHONY: handoff handoff-part handoff-top handoff-layout-part handoff-layout-top \
        handoff-views-top handoff-sdc-part handoff-sdc-top handoff-check-views-part \
        handoff-check-views-top handoff-gds-top test-handoff-sdc-part test-handoff-views-part pin-order test-pin-order

handoff: handoff-part handoff-top pin-order

handoff-part: handoff-layout-part handoff-sdc-part handoff-check-views-part

handoff-top: handoff-layout-top handoff-gds-top handoff-views-top handoff-sdc-top \
             handoff-check-views-top

# ============================================================================
# Final stages, by file
# ============================================================================
PART_FINAL = $(PART_WORK)/final.odb $(PART_WORK)/final.gds $(PART_WORK)/final.v $(PART_WORK)/final.spef
TOP_FINAL  = $(TOP_WORK)/final.odb $(TOP_WORK)/final.gds $(TOP_WORK)/final.v $(TOP_WORK)/final.spef

# The partition's final files are the ECO's, which follows its final stage.
$(PART_FINAL) &:
	$(MAKE) --no-print-directory eco-part

$(TOP_FINAL) &:
	$(MAKE) --no-print-directory eco-top

$(PART_VIEWS) $(PART_MIN_VIEWS) &:
	$(MAKE) --no-print-directory views-part

# ============================================================================
# Layout, netlists and parasitics
# ============================================================================
# The partition's LEF and Liberty are the views that the top was built
# with, and each Liberty has its min companion. The power-connected netlist and one SPEF per extraction corner come
# from the final database.
define handoff_layout
@mkdir -p $(2) $(HANDOFF_WORK)
@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/layout_$(1) $(2)/$(1)_typical.spef \
  $(3)/final.odb $(3)/final.gds $(3)/final.v $(4) flow/scripts/handoff_layout.tcl -- \
  sh -c 'cp $(3)/final.v $(2)/$(1).v && $(if $(5),cp $(5) $(2)/$(1).gds &&) \
    for file in $(4); do cp $$file $(2)/ || exit 1; done && \
    HANDOFF_DESIGN=$(1) HANDOFF_FOLDER=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(3)/final.odb \
    openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_layout.tcl \
    > $(HANDOFF_WORK)/layout_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/layout_$(1).log; exit 1; }'
@ls -l $(2)
endef

handoff-layout-part: $(PART_FINAL) $(PART_VIEWS) $(PART_MIN_VIEWS)
	$(call handoff_layout,pce_part,$(HANDOFF_PART),$(PART_WORK),$(PART_VIEWS) $(PART_MIN_VIEWS),$(PART_WORK)/final.gds)

handoff-layout-top: $(TOP_FINAL)
	$(call handoff_layout,pce_top,$(HANDOFF_TOP),$(TOP_WORK),,)

# The top's GDS is the flow's final GDS, with the partitions merged, less
# the second copy of each library cell's shapes that the merge adds. The
# partition's layout must then be in it four times, shape for shape as in
# its own GDS.
handoff-gds-top: $(TOP_FINAL) $(PART_FINAL)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/gds_top $(HANDOFF_TOP)/pce_top.gds \
	  $(TOP_WORK)/final.gds $(PART_WORK)/final.gds flow/scripts/handoff_gds.py -- \
	  $(PYTHON_EXE) flow/scripts/handoff_gds.py $(TOP_WORK)/final.gds $(HANDOFF_TOP)/pce_top.gds \
	    $(PART_WORK)/final.gds pce_part 4 $(HANDOFF_WORK)/gds_pce_top.txt

# ============================================================================
# Top views
# ============================================================================
# As the partition's: the LEF and one Liberty per corner, each view in a
# session of its own, written with the clock propagated and ideal so that
# derate_view.py applies the SDC's derates to the checks, and shift_view.py
# puts the clock-to-output arcs on flat timing and writes a min companion.
# Each session reads the partition's view of the same corner and clock as
# the model writer gave it, underated: a partition check that already
# carried its derates would be derated again in the top's, which left the
# top's sample inputs up to 12.3 ps optimistic at TT on run s1's databases.
# The top's SDC drives every input with a port buffer, which the model
# writer would count into every arc, so the views read a copy without it.
# The flow has no typical corner, so its list is the kit's TT files, the
# memories and the partition's typical view. The recipe runs in sh -c, so
# the escaped variables reach ORFS unexpanded. The sessions run a copy of
# block_views.tcl taken when the step starts, so that all six read the same
# script.
HANDOFF_TOP_VIEW_SDC   = $(HANDOFF_WORK)/pce_top_views.sdc
HANDOFF_TOP_VIEW_PARTS = $(HANDOFF_WORK)/view_parts_top
HANDOFF_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pce_top/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK)/orfs_top) \
  RESULTS_DIR=$(abspath $(TOP_WORK)) NUM_CORES=$(HANDOFF_THREADS) \
  PCE_PART_LEF=$(abspath $(PART_WORK)/pce_part.lef)
HANDOFF_PART_RAW = $(abspath $(PART_VIEW_PARTS))

handoff-views-top: $(TOP_FINAL) $(PART_VIEWS)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_TOP_VIEW_PARTS)/propagated $(HANDOFF_TOP_VIEW_PARTS)/ideal
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/views_top $(HANDOFF_TOP)/pce_top_typical.lib \
	  $(TOP_WORK)/final.odb $(TOP_WORK)/final.spef $(PART_VIEWS) $(TOP_SDC) $(TOP_SETTINGS) \
	  $(foreach clock,propagated ideal,$(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEW_PARTS)/$(clock)/pce_part_$(corner).lib)) \
	  flow/scripts/block_views.tcl flow/scripts/derate_view.py flow/scripts/shift_view.py flow/scripts/liberty_text.py -- \
	  sh -c 'cp flow/scripts/block_views.tcl $(HANDOFF_WORK)/block_views.tcl && \
	    sed "/^set_driving_cell /d" constraints/pce_top.sdc > $(HANDOFF_TOP_VIEW_SDC) && \
	    [ $$(grep -c "^set_driving_cell " constraints/pce_top.sdc) -eq 1 ] && \
	    for corner in $(HANDOFF_CORNERS); do \
	      for clock in propagated ideal; do \
	        $(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(abspath $(HANDOFF_WORK))/block_views.tcl \
	          PCE_PART_SLOW=$(HANDOFF_PART_RAW)/$$clock/pce_part_slow.lib \
	          PCE_PART_FAST=$(HANDOFF_PART_RAW)/$$clock/pce_part_fast.lib \
	          TYPICAL_LIB_FILES="\$$(TC_NLDM_LIB_FILES) \$$(MEMORY_LIBS) $(HANDOFF_PART_RAW)/$$clock/pce_part_typical.lib" \
	          RUN_LOG_NAME_STEM=views_$${corner}_$$clock CORNERS=$$corner VIEW_SOURCE=final VIEW_CLOCK=$$clock \
	          VIEW_SDC=$(abspath $(HANDOFF_TOP_VIEW_SDC)) VIEW_DRIVER_SDC=$(CURDIR)/constraints/pce_top.sdc VIEW_INPUT_DRIVERS=1 \
	          VIEW_FOLDER=$(abspath $(HANDOFF_TOP_VIEW_PARTS))/$$clock \
	          VIEW_NOTE="routed, hand-off" > $(HANDOFF_WORK)/views_top_$${corner}_$$clock.log 2>&1 || \
	          { tail -n 20 $(HANDOFF_WORK)/views_top_$${corner}_$$clock.log; exit 1; }; done; \
	      $(PYTHON) flow/scripts/derate_view.py $(HANDOFF_TOP_VIEW_PARTS)/ideal/pce_top_$$corner.lib \
	        $(HANDOFF_TOP_VIEW_PARTS)/propagated/pce_top_$$corner.lib $(HANDOFF_TOP_VIEW_PARTS)/derated_$$corner.lib && \
	      $(PYTHON) flow/scripts/shift_view.py $(HANDOFF_TOP_VIEW_PARTS)/derated_$$corner.lib \
	        $(HANDOFF_TOP_VIEW_PARTS)/propagated/pce_top_$$corner.shift $(HANDOFF_TOP)/pce_top_$$corner.lib \
	        $(HANDOFF_TOP)/pce_top_$${corner}_min.lib || exit 1; done && \
	    cp $(HANDOFF_TOP_VIEW_PARTS)/propagated/pce_top.lef $(HANDOFF_TOP)/pce_top.lef'
	@head -n 1 $(HANDOFF_TOP)/pce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/pce_top_$(corner).lib)

# ============================================================================
# Stand-alone SDC, timed against the project's
# ============================================================================
# One SDC per mode and corner, written from the project's SDC on the final
# netlist and its parasitics and timed the same, port by port. The result
# lines go to HANDOFF_WORK/sdc_LEVEL.txt. The top times the partitions by
# their views of each corner.
HANDOFF_PART_TIMING = HANDOFF_DESIGN=pce_part HANDOFF_NETLIST=$(PART_WORK)/final.v \
  HANDOFF_SPEF=$(HANDOFF_PART)/pce_part_CORNER.spef HANDOFF_SDC=constraints/pce_part.sdc \
  HANDOFF_SDC_FOLDER=$(HANDOFF_PART)/sdc HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_TOP_TIMING = HANDOFF_DESIGN=pce_top HANDOFF_NETLIST=$(TOP_WORK)/final.v \
  HANDOFF_SPEF=$(HANDOFF_TOP)/pce_top_CORNER.spef HANDOFF_SDC=constraints/pce_top.sdc \
  HANDOFF_BLOCK_LIBS=$(abspath $(PART_WORK))/pce_part_CORNER.lib \
  HANDOFF_BLOCK_MIN_LIBS=$(abspath $(PART_WORK))/pce_part_CORNER_min.lib \
  HANDOFF_SDC_FOLDER=$(HANDOFF_TOP)/sdc HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_TIMING_SCRIPTS = flow/scripts/handoff_timing.sh flow/scripts/handoff_timing.tcl \
  flow/scripts/handoff_sdc.tcl flow/scripts/handoff_compare.py flow/scripts/clock_gate_view.py \
  flow/scripts/clock_gate_views.sh flow/scripts/gated_registers.tcl /opt/signoff/sdc.tcl

handoff-sdc-part: handoff-layout-part
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/sdc_part $(HANDOFF_WORK)/sdc_pce_part.txt \
	  $(PART_WORK)/final.v $(HANDOFF_PART)/pce_part_typical.spef $(PART_SDC) $(HANDOFF_TIMING_SCRIPTS) -- \
	  env $(HANDOFF_PART_TIMING) HANDOFF_JOBS=$(HANDOFF_THREADS) \
	  bash flow/scripts/handoff_timing.sh sdc $(HANDOFF_WORK)/timing_part $(HANDOFF_WORK)/sdc_pce_part.txt

# A top session is the largest on the machine, so they run one at a time.
handoff-sdc-top: handoff-layout-top $(PART_VIEWS) $(PART_MIN_VIEWS)
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/sdc_top $(HANDOFF_WORK)/sdc_pce_top.txt \
	  $(TOP_WORK)/final.v $(HANDOFF_TOP)/pce_top_typical.spef $(PART_VIEWS) $(PART_MIN_VIEWS) $(TOP_SDC) \
	  $(HANDOFF_TIMING_SCRIPTS) -- \
	  env $(HANDOFF_TOP_TIMING) HANDOFF_JOBS=1 \
	  bash flow/scripts/handoff_timing.sh sdc $(HANDOFF_WORK)/timing_top $(HANDOFF_WORK)/sdc_pce_top.txt

# The hand-off SDC with one sample input budget 10 ps short must fail.
HANDOFF_BAD = $(HANDOFF_WORK)/bad_sdc

test-handoff-sdc-part: handoff-sdc-part
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/sdc
	cp $(HANDOFF_WORK)/timing_part/pce_part.project.func_aged.slow.txt $(HANDOFF_BAD)/
	awk '/^set_input_delay -clock core_clk -max .*smp_in_valid/ && !done {$$5 = $$5 - 10; done = 1} {print}' \
	  $(HANDOFF_PART)/sdc/pce_part_func_aged_slow.sdc > $(HANDOFF_BAD)/sdc/pce_part_func_aged_slow.sdc
	! cmp -s $(HANDOFF_PART)/sdc/pce_part_func_aged_slow.sdc $(HANDOFF_BAD)/sdc/pce_part_func_aged_slow.sdc
	HANDOFF_DESIGN=pce_part HANDOFF_TOP=pce_part HANDOFF_MODE=func_aged HANDOFF_CORNER=slow \
	  HANDOFF_NETLIST=$(PART_WORK)/final.v HANDOFF_SPEF=$(HANDOFF_PART)/pce_part_slow.spef HANDOFF_BLOCK_LIBS= \
	  HANDOFF_SDC=$(HANDOFF_BAD)/sdc/pce_part_func_aged_slow.sdc HANDOFF_PROJECT=0 \
	  HANDOFF_RESULT=$(HANDOFF_BAD)/pce_part.handoff.func_aged.slow.txt \
	  sta -no_init -no_splash -threads 1 -exit flow/scripts/handoff_timing.tcl > $(HANDOFF_BAD)/sta.log 2>&1
	! python3 flow/scripts/handoff_compare.py $(HANDOFF_BAD)/pce_part.project.func_aged.slow.txt \
	  $(HANDOFF_BAD)/pce_part.handoff.func_aged.slow.txt > $(HANDOFF_BAD)/compare.txt
	cat $(HANDOFF_BAD)/compare.txt
	grep -Eq "FAIL .*port slack differs by up to (9\.99|10\.0)" $(HANDOFF_BAD)/compare.txt

# ============================================================================
# Views against flat timing at the boundary
# ============================================================================
# Each corner's view, alone in a wrapper, under the func_aged hand-off SDC,
# against the flat netlist's session of the SDC check.
handoff-check-views-part: handoff-sdc-part
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/check_views_part $(HANDOFF_WORK)/views_pce_part.txt \
	  $(PART_VIEWS) $(PART_MIN_VIEWS) $(HANDOFF_WORK)/sdc_pce_part.txt flow/scripts/handoff_wrapper.py \
	  $(HANDOFF_TIMING_SCRIPTS) -- \
	  env $(HANDOFF_PART_TIMING) HANDOFF_VIEW=$(HANDOFF_PART)/pce_part_CORNER.lib \
	  HANDOFF_VIEW_MIN=$(HANDOFF_PART)/pce_part_CORNER_min.lib HANDOFF_JOBS=$(HANDOFF_THREADS) \
	  bash flow/scripts/handoff_timing.sh views $(HANDOFF_WORK)/timing_part $(HANDOFF_WORK)/views_pce_part.txt

# The top's unread APB inputs reach no register, so the view has no arc for
# them and the flat session only a dangling port buffer. rst_n and presetn
# are bounded by set_max_delay from the pin, which a Liberty view cannot
# carry; the hand-off SDC gives the bound to the reader of the view.
HANDOFF_TOP_VIEW_SKIP = clk pclk scan_* test_mode apb_paddr[0] apb_paddr[1] apb_penable rst_n presetn

handoff-check-views-top: handoff-sdc-top handoff-views-top
	@$(HANDOFF_IF_CHANGED) $(HANDOFF_STAMPS)/check_views_top $(HANDOFF_WORK)/views_pce_top.txt \
	  $(HANDOFF_TOP)/pce_top_typical.lib $(HANDOFF_WORK)/sdc_pce_top.txt flow/scripts/handoff_wrapper.py \
	  $(HANDOFF_TIMING_SCRIPTS) -- \
	  env $(HANDOFF_TOP_TIMING) HANDOFF_VIEW=$(HANDOFF_TOP)/pce_top_CORNER.lib \
	  HANDOFF_VIEW_MIN=$(HANDOFF_TOP)/pce_top_CORNER_min.lib HANDOFF_JOBS=$(HANDOFF_THREADS) \
	  HANDOFF_VIEW_SKIP="$(HANDOFF_TOP_VIEW_SKIP)" \
	  bash flow/scripts/handoff_timing.sh views $(HANDOFF_WORK)/timing_top $(HANDOFF_WORK)/views_pce_top.txt

# The views' comparison must fail with one port's slack 8 ps higher than the
# view gives and with one 8 ps lower, which passes the 2 ps of optimism or
# the 5 ps of pessimism allowed whatever the port's own gap.
HANDOFF_BAD_VIEW = $(HANDOFF_WORK)/bad_view
HANDOFF_VIEW_COMPARE = python3 flow/scripts/handoff_compare.py --ports-only --tolerance 2 --pessimism 5 \
  --skip clk --skip 'scan_*' --skip test_mode $(HANDOFF_WORK)/timing_part/pce_part.handoff.func_aged.slow.txt

test-handoff-views-part: handoff-check-views-part
	rm -rf $(HANDOFF_BAD_VIEW)
	mkdir -p $(HANDOFF_BAD_VIEW)
	for change in 8 -8; do \
	  awk -v change=$$change '/^port smp_out_data\[0\] / {$$3 = $$3 + change} {print}' \
	    $(HANDOFF_WORK)/timing_part/pce_part.view.func_aged.slow.txt > $(HANDOFF_BAD_VIEW)/view_$$change.txt && \
	  ! cmp -s $(HANDOFF_WORK)/timing_part/pce_part.view.func_aged.slow.txt $(HANDOFF_BAD_VIEW)/view_$$change.txt && \
	  ! $(HANDOFF_VIEW_COMPARE) $(HANDOFF_BAD_VIEW)/view_$$change.txt || exit 1; done

# ============================================================================
# Pin order of the top (generated document)
# ============================================================================
# Written from the final database's pins and checked against the hand-off
# LEF. PIN_ORDER_DOC names the document and PIN_ORDER_RUN the run whose
# database it reads.
PIN_ORDER_DOC ?= doc/pin_order.rst
PIN_ORDER_RUN ?= signoff_s3_eco2
PIN_ORDER_BAD  = $(HANDOFF_WORK)/pin_order_bad

define pin_order
PIN_ORDER_ODB=$(TOP_WORK)/final.odb PIN_ORDER_LEF=$(1) PIN_ORDER_DOC=$(2) PIN_ORDER_RUN="$(PIN_ORDER_RUN)" \
  PIN_ORDER_RESULT=$(3) openroad -no_splash -no_init -threads 1 -exit scripts/pin_order.tcl
endef

pin-order: handoff-views-top
	$(call pin_order,$(HANDOFF_TOP)/pce_top.lef,$(PIN_ORDER_DOC),$(HANDOFF_WORK)/pin_order.txt) \
	  > $(HANDOFF_WORK)/pin_order.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/pin_order.log; exit 1; }
	@cat $(HANDOFF_WORK)/pin_order.txt

# A LEF with the clk pin 0.1 um off its place must fail on clk.
test-pin-order: handoff-views-top
	rm -rf $(PIN_ORDER_BAD)
	mkdir -p $(PIN_ORDER_BAD)
	awk '/^  PIN clk$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = sprintf("%.3f", $$2 + 0.1); $$4 = sprintf("%.3f", $$4 + 0.1); done = 1} {print}' \
	  $(HANDOFF_TOP)/pce_top.lef > $(PIN_ORDER_BAD)/pce_top.lef
	! cmp -s $(HANDOFF_TOP)/pce_top.lef $(PIN_ORDER_BAD)/pce_top.lef
	! $(call pin_order,$(PIN_ORDER_BAD)/pce_top.lef,$(PIN_ORDER_BAD)/pin_order.rst,$(PIN_ORDER_BAD)/result.txt) \
	  > $(PIN_ORDER_BAD)/pin_order.log 2>&1
	cat $(PIN_ORDER_BAD)/result.txt
	grep -q "FAIL 1 of [0-9]* pins differ .*: clk differs" $(PIN_ORDER_BAD)/result.txt
