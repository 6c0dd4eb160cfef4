# ----------------------------------------------------------------------------
# own_checks.mk : the project's own short checks
# ----------------------------------------------------------------------------
# Included by the project Makefile after the flow rules. Each check writes
# its result line to $(CHECKS)/NAME.txt. Netlists, copies and logs go under
# CHECKS_WORK.

CHECKS      ?= build/checks
CHECKS_WORK ?= $(CHECKS)/work

.PHONY: xcheck test-xcheck scan-shift-part scan-shift-top test-scan-shift-part \
        slvt-part slvt-top test-slvt-part clock-layers-part clock-layers-top \
        test-clock-layers-part flat-timing flat-timing-part test-flat-timing-part \
        utilization-part utilization-top test-utilization-part test-utilization-top \
        clock-tree-part clock-tree-top test-clock-tree-part

# ============================================================================
# Unknown control outputs after reset
# ============================================================================
XCHECK_SOURCES = $(PCE_TOP_SOURCES) sim/ICGx1_ASAP7_75t_L.sv
XCHECK_BAD     = $(CHECKS_WORK)/xcheck_bad

xcheck:
	bash scripts/xcheck.sh $(CHECKS_WORK)/xcheck $(CHECKS)/xcheck.txt $(XCHECK_SOURCES)

# A copy of the RTL in which mtx_valid keeps its value in reset must fail on
# mtx_valid, which stays unknown until mtx_ready first rises.
test-xcheck:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl macros sim $(XCHECK_BAD)/
	sed -i "s/mtx_valid <= 1'b0;/mtx_valid <= mtx_valid;/" $(XCHECK_BAD)/rtl/pce_stream.sv
	grep -q "mtx_valid <= mtx_valid;" $(XCHECK_BAD)/rtl/pce_stream.sv
	! bash scripts/xcheck.sh $(XCHECK_BAD)/work $(CHECKS)/test_xcheck.txt \
	  $(addprefix $(XCHECK_BAD)/,$(XCHECK_SOURCES))
	grep -q "^xcheck: mtx_valid unknown" $(XCHECK_BAD)/work/sim.log

# ============================================================================
# Scan shift through every chain
# ============================================================================
# The placed databases serve until the routed ones exist, for example
# SCAN_PART_ODB=$(PART_RESULTS)/6_final.odb.
SCAN_PART_ODB ?= $(PART_RESULTS)/3_3_place_gp.odb
SCAN_TOP_ODB  ?= $(TOP_RESULTS)/3_3_place_gp.odb
SCAN_BREAK     = $(CHECKS_WORK)/scan_break

scan-shift-part:
	bash scripts/scan_shift.sh $(SCAN_PART_ODB) $(CHECKS_WORK)/scan_shift_part \
	  $(CHECKS)/scan_shift_part.txt

scan-shift-top:
	bash scripts/scan_shift.sh $(SCAN_TOP_ODB) $(CHECKS_WORK)/scan_shift_top \
	  $(CHECKS)/scan_shift_top.txt $(SCAN_PART_ODB)

# Chain 3 with its scan input cut must show as broken, and chain 5 with two
# links swapped must leave one flop off the chains.
test-scan-shift-part:
	mkdir -p $(SCAN_BREAK)
	SCAN_ODB=$(SCAN_PART_ODB) SCAN_BROKEN_ODB=$(SCAN_BREAK)/cut.odb SCAN_BREAK=cut SCAN_BREAK_CHAIN=3 \
	  openroad -no_splash -no_init -threads 1 -exit scripts/scan_break.tcl > $(SCAN_BREAK)/cut.log 2>&1
	! bash scripts/scan_shift.sh $(SCAN_BREAK)/cut.odb $(SCAN_BREAK)/cut $(CHECKS)/test_scan_shift_cut.txt
	grep -q "FAIL chain 3 broken" $(CHECKS)/test_scan_shift_cut.txt
	SCAN_ODB=$(SCAN_PART_ODB) SCAN_BROKEN_ODB=$(SCAN_BREAK)/swap.odb SCAN_BREAK=swap SCAN_BREAK_CHAIN=5 \
	  openroad -no_splash -no_init -threads 1 -exit scripts/scan_break.tcl > $(SCAN_BREAK)/swap.log 2>&1
	! bash scripts/scan_shift.sh $(SCAN_BREAK)/swap.odb $(SCAN_BREAK)/swap $(CHECKS)/test_scan_shift_swap.txt
	grep -q "FAIL chains hold [0-9]* of" $(CHECKS)/test_scan_shift_swap.txt

# ============================================================================
# SLVT share of the standard cells
# ============================================================================
SLVT_PART_ODB ?= $(PART_RESULTS)/3_3_place_gp.odb
SLVT_TOP_ODB  ?= $(TOP_RESULTS)/3_3_place_gp.odb

slvt-part:
	@mkdir -p $(CHECKS)
	SLVT_ODB=$(SLVT_PART_ODB) SLVT_FIGURE=$(CHECKS)/slvt_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl

slvt-top:
	@mkdir -p $(CHECKS)
	SLVT_ODB=$(SLVT_TOP_ODB) SLVT_FIGURE=$(CHECKS)/slvt_top.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl

# The same database must fail at a limit of 1%.
test-slvt-part:
	@mkdir -p $(CHECKS)
	! SLVT_ODB=$(SLVT_PART_ODB) SLVT_LIMIT=1 SLVT_FIGURE=$(CHECKS)/test_slvt_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/slvt_share.tcl
	grep -q "FAIL [0-9.]*% SLVT" $(CHECKS)/test_slvt_part.txt

# ============================================================================
# Clock trunk wire on the clock layers
# ============================================================================
# Needs a routed database. The partition's trunks belong on M5 and M6, the
# top's on M6 and M7.
ROUTED_PART_ODB ?= $(PART_RESULTS)/6_final.odb
ROUTED_TOP_ODB  ?= $(TOP_RESULTS)/6_final.odb

clock-layers-part:
	@mkdir -p $(CHECKS)
	CLOCK_ODB=$(ROUTED_PART_ODB) CLOCK_LAYERS="M5 M6" CLOCK_FIGURE=$(CHECKS)/clock_layers_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/clock_layers.tcl

clock-layers-top:
	@mkdir -p $(CHECKS)
	CLOCK_ODB=$(ROUTED_TOP_ODB) CLOCK_LAYERS="M6 M7" CLOCK_FIGURE=$(CHECKS)/clock_layers_top.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/clock_layers.tcl

# No trunk lies on M2 alone, so the same database must fail there.
test-clock-layers-part:
	@mkdir -p $(CHECKS)
	! CLOCK_ODB=$(ROUTED_PART_ODB) CLOCK_LAYERS=M2 CLOCK_FIGURE=$(CHECKS)/test_clock_layers_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/clock_layers.tcl
	grep -q "FAIL [0-9.]*% of .* trunk wire on M2" $(CHECKS)/test_clock_layers_part.txt

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Both levels' final netlists, the top's parasitics and the partition's read
# once per instance, one session per mode and corner. The partition alone
# runs the same way against its own SDC. Each session also holds every pin
# of the clock network to the SDC's clock path transition limit, which
# sign-off reads at the register clock pins only. A flat session of the top
# takes about 8.5 GB and 8 minutes, so two run at once unless FLAT_JOBS says
# more.
FLAT_CORNERS ?= slow typical fast
FLAT_JOBS    ?= 2
FLAT_PARTS    = u_part0 u_part1 u_part2 u_part3
FLAT_TIGHT    = $(CHECKS_WORK)/flat_tight

FLAT_PART_INPUTS = FLAT_DESIGN=pce_part FLAT_NETLISTS=$(PART_WORK)/final.v \
                   FLAT_SPEF=$(PART_WORK)/final.spef FLAT_SDC=constraints/pce_part.sdc
FLAT_TOP_INPUTS  = FLAT_DESIGN=pce_top FLAT_NETLISTS="$(PART_WORK)/final.v $(TOP_WORK)/final.v" \
                   FLAT_SPEF=$(TOP_WORK)/final.spef FLAT_BLOCKS="$(FLAT_PARTS)" \
                   FLAT_BLOCK_SPEF=$(PART_WORK)/final.spef FLAT_SDC=constraints/pce_top.sdc

flat-timing:
	$(FLAT_TOP_INPUTS) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) \
	  bash scripts/flat_timing.sh $(CHECKS_WORK)/flat_timing $(CHECKS)/flat_timing.txt

flat-timing-part:
	$(FLAT_PART_INPUTS) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) \
	  bash scripts/flat_timing.sh $(CHECKS_WORK)/flat_timing_part $(CHECKS)/flat_timing_part.txt

# The partition at slow, func_aged must fail setup with the core period cut
# to 900 ps, must fail its clock transitions with the clock path limit cut
# to 20 ps, and must fail on parasitics that end after about half the nets.
# In shift_aged it must fail with the kit's sequential libraries as installed
# in place of the clock gate views, with no views at all, and with scan_en
# held high, and the view writer must fail on a library without clock gates.
test-flat-timing-part:
	rm -rf $(FLAT_TIGHT)
	mkdir -p $(FLAT_TIGHT)/constraints
	cp constraints/pce_part.sdc constraints/modes.tcl $(FLAT_TIGHT)/constraints/
	sed -i 's/set core_period   941.17/set core_period   900.00/' $(FLAT_TIGHT)/constraints/modes.tcl
	grep -q "func_aged   { set core_period   900.00" $(FLAT_TIGHT)/constraints/modes.tcl
	cd $(FLAT_TIGHT) && ! FLAT_DESIGN=pce_part FLAT_NETLISTS=$(abspath $(PART_WORK))/final.v \
	  FLAT_SPEF=$(abspath $(PART_WORK))/final.spef FLAT_SDC=constraints/pce_part.sdc \
	  FLAT_MODES=func_aged FLAT_CORNERS=slow \
	  bash $(CURDIR)/scripts/flat_timing.sh $(abspath $(FLAT_TIGHT))/period \
	  $(abspath $(CHECKS))/test_flat_timing_period.txt
	grep -q "FAIL worst setup -[0-9.]* ps (func_aged slow)" $(CHECKS)/test_flat_timing_period.txt
	mkdir -p $(FLAT_TIGHT)/clock/constraints
	cp constraints/pce_part.sdc $(FLAT_TIGHT)/clock/constraints/
	sed 's/^set clock_transition   40$$/set clock_transition   20/' constraints/modes.tcl \
	  > $(FLAT_TIGHT)/clock/constraints/modes.tcl
	grep -q "^set clock_transition   20$$" $(FLAT_TIGHT)/clock/constraints/modes.tcl
	cd $(FLAT_TIGHT)/clock && ! FLAT_DESIGN=pce_part FLAT_NETLISTS=$(abspath $(PART_WORK))/final.v \
	  FLAT_SPEF=$(abspath $(PART_WORK))/final.spef FLAT_SDC=constraints/pce_part.sdc \
	  FLAT_MODES=func_aged FLAT_CORNERS=slow \
	  bash $(CURDIR)/scripts/flat_timing.sh $(abspath $(FLAT_TIGHT))/clock/run \
	  $(abspath $(CHECKS))/test_flat_timing_clock.txt
	grep -q "limit 20.0 ps, pins over: func_aged slow [1-9][0-9]* of [1-9][0-9]*" $(CHECKS)/test_flat_timing_clock.txt
	awk '{print} /^\*END/ && NR > 3000000 {exit}' $(PART_WORK)/final.spef > $(FLAT_TIGHT)/half.spef
	! $(FLAT_PART_INPUTS) FLAT_SPEF=$(FLAT_TIGHT)/half.spef FLAT_MODES=func_aged FLAT_CORNERS=slow \
	  bash scripts/flat_timing.sh $(FLAT_TIGHT)/half $(CHECKS)/test_flat_timing_spef.txt
	grep -q "FAIL func_aged slow parasitics missing on [1-9]" $(CHECKS)/test_flat_timing_spef.txt
	mkdir -p $(FLAT_TIGHT)/kit_gates $(FLAT_TIGHT)/no_gates
	for library in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*LVT_SS_nldm_*.lib; do \
	  { echo "/* as installed, headed as if written by flow/scripts/clock_gate_view.py */"; cat $$library; } \
	    > $(FLAT_TIGHT)/kit_gates/$$(basename $$library) || exit 1; done
	! $(FLAT_PART_INPUTS) FLAT_MODE=shift_aged FLAT_CORNER=slow FLAT_CLOCK_GATES=$(FLAT_TIGHT)/kit_gates \
	  FLAT_RESULT=$(CHECKS)/test_flat_timing_gates.txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_TIGHT)/kit_gates.log 2>&1
	grep -q "FAIL 0 of [1-9][0-9]* registers behind clock gates timed for setup, 0 for hold" \
	  $(CHECKS)/test_flat_timing_gates.txt
	! $(FLAT_PART_INPUTS) FLAT_MODE=shift_aged FLAT_CORNER=slow FLAT_CLOCK_GATES=$(FLAT_TIGHT)/no_gates \
	  FLAT_RESULT=$(CHECKS)/test_flat_timing_no_gates.txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_TIGHT)/no_gates.log 2>&1
	grep -q "FAIL no clock gate view of asap7sc7p5t_SEQ_LVT_SS" $(CHECKS)/test_flat_timing_no_gates.txt
	mkdir -p $(FLAT_TIGHT)/held/constraints
	cp constraints/pce_part.sdc $(FLAT_TIGHT)/held/constraints/
	sed 's/^  set_case_analysis $$shift \[get_ports test_mode\]$$/&\n  set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/modes.tcl > $(FLAT_TIGHT)/held/constraints/modes.tcl
	grep -q "^  set_case_analysis 1 \[get_ports scan_en\]$$" $(FLAT_TIGHT)/held/constraints/modes.tcl
	bash flow/scripts/clock_gate_views.sh $(FLAT_TIGHT)/held/clock_gates slow
	cd $(FLAT_TIGHT)/held && ! FLAT_DESIGN=pce_part FLAT_NETLISTS=$(abspath $(PART_WORK))/final.v \
	  FLAT_SPEF=$(abspath $(PART_WORK))/final.spef FLAT_SDC=constraints/pce_part.sdc \
	  FLAT_MODE=shift_aged FLAT_CORNER=slow FLAT_CLOCK_GATES=clock_gates \
	  FLAT_RESULT=$(abspath $(CHECKS))/test_flat_timing_enable.txt \
	  sta -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/flat_timing.tcl > held.log 2>&1
	grep -q "FAIL 0 of [1-9][0-9]* scan enable pins timed for setup and hold" $(CHECKS)/test_flat_timing_enable.txt
	sed '/clock_gating_integrated_cell/d' $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib \
	  > $(FLAT_TIGHT)/no_gate_cells.lib
	! python3 flow/scripts/clock_gate_view.py $(FLAT_TIGHT)/no_gate_cells.lib \
	  $(FLAT_TIGHT)/no_gate_cells_view.lib > $(FLAT_TIGHT)/no_gate_cells.log 2>&1
	grep -q "no clock gate cell" $(FLAT_TIGHT)/no_gate_cells.log

# ============================================================================
# Partition utilization and top channels
# ============================================================================
# The partition's 52% is judged at global placement, with the routed figure
# printed beside it. The placed top can stand in for the routed one, for
# example UTIL_TOP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb.
UTIL_PART_ODB        ?= $(PART_RESULTS)/3_3_place_gp.odb
UTIL_PART_ROUTED_ODB ?= $(ROUTED_PART_ODB)
UTIL_TOP_ODB         ?= $(ROUTED_TOP_ODB)

utilization-part:
	@mkdir -p $(CHECKS)
	UTIL_ODB=$(UTIL_PART_ODB) UTIL_ROUTED_ODB=$(UTIL_PART_ROUTED_ODB) UTIL_FIGURE=$(CHECKS)/utilization_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/utilization.tcl

utilization-top:
	@mkdir -p $(CHECKS)
	UTIL_ODB=$(UTIL_TOP_ODB) UTIL_FIGURE=$(CHECKS)/utilization_top.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/utilization.tcl

# The placed partition, at 51.7%, must fail a 50% limit, and the top's
# 7.56 um channels between partitions must fail a 7 um limit.
test-utilization-part:
	@mkdir -p $(CHECKS)
	! UTIL_ODB=$(PART_RESULTS)/3_3_place_gp.odb UTIL_LIMIT=50 UTIL_FIGURE=$(CHECKS)/test_utilization_part.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/utilization.tcl
	grep -q "FAIL [0-9.]*% of the [0-9]* um2 core" $(CHECKS)/test_utilization_part.txt

test-utilization-top:
	@mkdir -p $(CHECKS)
	! UTIL_ODB=$(UTIL_TOP_ODB) UTIL_CHANNEL=7 UTIL_FIGURE=$(CHECKS)/test_utilization_top.txt \
	  openroad -no_splash -no_init -threads 1 -exit scripts/utilization.tcl
	grep -q "FAIL widest plain channel [0-9.]* um (u_part[0-3]-u_part[0-3])" $(CHECKS)/test_utilization_top.txt

# ============================================================================
# Clock arrival, skew and port register spread
# ============================================================================
# One session at CLOCK_TREE_CORNER in func_aged, on the same inputs as flat
# timing. A session that ends without a line is written down as a failure.
CLOCK_TREE_CORNER ?= slow

define clock_tree
@mkdir -p $(CHECKS) $(CHECKS_WORK)/$(1)
@rm -f $(CHECKS)/$(1).txt
$(3) FLAT_CORNER=$(CLOCK_TREE_CORNER) CLOCK_TREE_FIGURE=$(CHECKS)/$(1).txt \
  sta -no_init -no_splash -threads 1 -exit scripts/clock_tree.tcl > $(CHECKS_WORK)/$(1)/sta.log 2>&1 || \
  { [ -s $(CHECKS)/$(1).txt ] || echo "clock_tree $(2): FAIL no result, see $(CHECKS_WORK)/$(1)/sta.log" \
    > $(CHECKS)/$(1).txt; cat $(CHECKS)/$(1).txt; exit 1; }
@cat $(CHECKS)/$(1).txt
endef

clock-tree-part:
	$(call clock_tree,clock_tree_part,pce_part,$(FLAT_PART_INPUTS))

clock-tree-top:
	$(call clock_tree,clock_tree_top,pce_top,$(FLAT_TOP_INPUTS))

# The partition's port registers, within 30 ps of the mean, must fail a
# 10 ps limit.
test-clock-tree-part:
	! CLOCK_TREE_SPREAD=10 $(MAKE) --no-print-directory clock-tree-part \
	  CHECKS=$(CHECKS)/test_clock_tree CHECKS_WORK=$(CHECKS_WORK)/test_clock_tree
	grep -q "FAIL port registers [-+][0-9.]* to [-+][0-9.]* ps" $(CHECKS)/test_clock_tree/clock_tree_part.txt
