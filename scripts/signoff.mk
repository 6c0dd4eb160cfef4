# ----------------------------------------------------------------------------
# signoff.mk : whole sign-off of both levels and the own checks
# ----------------------------------------------------------------------------
# Included by the project Makefile after the flow rules and the own checks.

SIGNOFF_OUT   ?= build/signoff
SIGNOFF_CORES ?= 8
FINAL_CHECKS   = $(CHECKS)/final

.PHONY: signoff signoff-levels signoff-part signoff-top signoff-checks signoff-summary

# ============================================================================
# Whole run
# ============================================================================
# Every part runs to its end even when an earlier one fails, and the summary
# then gives the verdict of the whole.
signoff:
	-@$(MAKE) --no-print-directory -k -j2 signoff-levels
	-@$(MAKE) --no-print-directory -k signoff-checks
	@bash scripts/signoff_summary.sh $(SIGNOFF_OUT) $(FINAL_CHECKS)

# The partition's sign-off runs beside the top's flow
signoff-levels: signoff-part signoff-top

# ============================================================================
# Sign-off command, one level at a time
# ============================================================================
signoff-part: views-part
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/pce_part.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/pce_part \
	  > $(SIGNOFF_OUT)/pce_part.log 2>&1; tail -n 1 $(SIGNOFF_OUT)/pce_part.log

signoff-top: eco-top
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/pce_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/pce_top \
	  > $(SIGNOFF_OUT)/pce_top.log 2>&1; tail -n 1 $(SIGNOFF_OUT)/pce_top.log

# ============================================================================
# Own checks on the routed databases
# ============================================================================
FINAL_CHECK_VARS = CHECKS=$(FINAL_CHECKS) CHECKS_WORK=$(FINAL_CHECKS)/work \
                   SCAN_PART_ODB=$(PART_WORK)/final.odb SCAN_TOP_ODB=$(TOP_WORK)/final.odb \
                   SLVT_PART_ODB=$(PART_WORK)/final.odb SLVT_TOP_ODB=$(TOP_WORK)/final.odb \
                   ROUTED_PART_ODB=$(PART_WORK)/final.odb ROUTED_TOP_ODB=$(TOP_WORK)/final.odb \
                   UTIL_PART_ROUTED_ODB=$(PART_WORK)/final.odb UTIL_TOP_ODB=$(TOP_WORK)/final.odb

FINAL_CHECK_RULES = xcheck scan-shift-part scan-shift-top slvt-part slvt-top \
                    clock-layers-part clock-layers-top utilization-part utilization-top \
                    clock-tree-part clock-tree-top flat-timing-part flat-timing

signoff-checks:
	@rm -rf $(FINAL_CHECKS)
	@mkdir -p $(FINAL_CHECKS)
	-$(MAKE) --no-print-directory check-resets > $(FINAL_CHECKS)/check_resets.log 2>&1; \
	  status=$$?; verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
	  echo "check_resets pce_top: $$verdict ($$(tail -n 1 $(FINAL_CHECKS)/check_resets.log))" \
	  > $(FINAL_CHECKS)/check_resets.txt
	-$(MAKE) --no-print-directory -k $(FINAL_CHECK_VARS) $(FINAL_CHECK_RULES)

# ============================================================================
# Summary of the last whole run
# ============================================================================
signoff-summary:
	@bash scripts/signoff_summary.sh $(SIGNOFF_OUT) $(FINAL_CHECKS)
