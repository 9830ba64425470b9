# Own checks of revision C1's layout; included by the top Makefile after
# mk/revc_checks.mk. C1 is revision C's final layout with a metal-only
# change, so it keeps revision C's settings, spare plan and anchors, and its
# configuration lists the spare flops that the change connects.

REVC1_BUILD ?= build/revc1
REVC1_FINAL = $(REVC1_BUILD)/final
REVC1_SETTINGS = flow/rdm_revc/setup.tcl
REVC1_USED_SPARE_FLOPS = flow/rdm_revc1/spare_flops.txt
REVC1_CHECK_FLOORPLAN = --settings $(REVC1_SETTINGS) --lef $(LEF_FILES) --used-spare-flops $(REVC1_USED_SPARE_FLOPS)
REVC1_SPARES_CHECK = $(REVC_SPARES_CHECK) --used-spare-flops $(REVC1_USED_SPARE_FLOPS)

# Floorplan, clock tree at both corners, TopMetal2 spacing, scan shift,
# four-state reset, spares and used spare flops, each with its failing case,
# and the change against revision C's final layout: no cell added, moved or
# resized, and the clock tree's cells kept
OWN_CHECKS_REVC1 = OWN_LAYOUT=$(REVC1_FINAL) OWN_OUT=$(REVC1_BUILD)/own OWN_SOURCE=$(REVC1_SRC) \
  OWN_SETTINGS=$(REVC1_SETTINGS) OWN_SPARES=1 OWN_SPARE_PLAN=$(REVC_SPARES_PLAN) \
  OWN_SPARE_OPTIONS="$(REVC_SPARES_OPTIONS)" OWN_USED_SPARE_FLOPS=$(REVC1_USED_SPARE_FLOPS) \
  OWN_ECO_START=$(REVC_FINAL)/final.def OWN_ECO_LIMIT_PCT=0 scripts/own_checks.sh

.PHONY: own-checks-revc1
own-checks-revc1: $(REVC1_FINAL)/final.def $(REVC1_FINAL)/final.v $(REVC1_SRC)/applied $(REVC_FINAL)/final.def \
    $(REVC_ANCHORS) $(REVC1_USED_SPARE_FLOPS)
	$(OWN_CHECKS_REVC1)

# Outline, keep-outs, pins, SRAM array and scan chains, the listed spare flops
# as chain registers
.PHONY: check-floorplan-revc1 test-floorplan-check-revc1
check-floorplan-revc1: $(REVC1_FINAL)/final.def $(REVC1_USED_SPARE_FLOPS)
	python3 scripts/check_floorplan.py --def $(REVC1_FINAL)/final.def $(REVC1_CHECK_FLOORPLAN)

test-floorplan-check-revc1: $(REVC1_FINAL)/final.def $(REVC1_USED_SPARE_FLOPS)
	tests/floorplan/edge_rules.sh $(REVC1_FINAL)/final.def $(REVC1_SETTINGS) $(LEF_FILES)
	tests/floorplan/flipped_macro.sh $(REVC1_FINAL)/final.def $(REVC1_CHECK_FLOORPLAN)
	tests/floorplan/spare_flops.sh $(REVC1_FINAL)/final.def $(REVC1_CHECK_FLOORPLAN)
	tests/floorplan/used_spare_flops.sh $(REVC1_FINAL)/final.def $(REVC1_CHECK_FLOORPLAN)

# Spares used and left by cluster, the listed spare flops among the used
.PHONY: check-spares-revc1 test-spares-check-revc1 spares-table-revc1
check-spares-revc1: $(REVC1_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN) $(REVC1_USED_SPARE_FLOPS)
	$(REVC1_SPARES_CHECK) --def $(REVC1_FINAL)/final.def

test-spares-check-revc1: $(REVC1_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN) $(REVC1_USED_SPARE_FLOPS)
	tests/layout/spares_bad.sh $(REVC_SPARES_OPTIONS) $(REVC1_FINAL)/final.def $(REVC_SPARES_PLAN) $(SPARES_LEF)
	tests/layout/used_spare_flops.sh $(REVC_SPARES_OPTIONS) --used-spare-flops $(REVC1_USED_SPARE_FLOPS) \
	  $(REVC1_FINAL)/final.def $(REVC_SPARES_PLAN) $(SPARES_LEF)

spares-table-revc1: $(REVC1_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN)
	@$(REVC_SPARES_CHECK) --def $(REVC1_FINAL)/final.def --rst

# Scan shift through every chain of C1's final netlist at the lengths that
# the trace finds, and the trace against the list
.PHONY: check-scan-revc1 test-scan-check-revc1
check-scan-revc1: $(REVC1_FINAL)/final.v $(REVC1_USED_SPARE_FLOPS)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(REVC1_FINAL)/final.v SCAN_OUT=$(REVC1_BUILD)/scan \
	  USED_SPARE_FLOPS=$(REVC1_USED_SPARE_FLOPS)

test-scan-check-revc1: $(REVC1_FINAL)/final.v $(REVC1_USED_SPARE_FLOPS)
	$(MAKE) --no-print-directory test-scan-check SCAN_NETLIST=$(REVC1_FINAL)/final.v SCAN_OUT=$(REVC1_BUILD)/scan \
	  USED_SPARE_FLOPS=$(REVC1_USED_SPARE_FLOPS)
	tests/scan/spare_flops.sh --used-spare-flops $(REVC1_USED_SPARE_FLOPS) $(REVC1_FINAL)/final.v $(SCAN_LIBERTY)
	tests/scan/used_spare_flops.sh --used-spare-flops $(REVC1_USED_SPARE_FLOPS) $(REVC1_FINAL)/final.v $(SCAN_LIBERTY)

# Insertion delay and skew of both clocks at both corners, C1's beside
# revision C's of release 1.5, each held to the settings' limits
.PHONY: clock-tree-revc1
clock-tree-revc1: $(REVC1_FINAL)/final.def $(REVC_FINAL)/final.def
	$(MAKE) --no-print-directory check-clock-tree LAYOUT_OUT=$(REVC_FINAL)
	$(MAKE) --no-print-directory check-clock-tree LAYOUT_OUT=$(REVC1_FINAL)
	@for corner in slow fast; do \
	  echo "== $$corner corner, revision C then C1"; \
	  grep -h ' sinks, ' $(REVC_FINAL)/final_clock_$$corner.rpt $(REVC1_FINAL)/final_clock_$$corner.rpt; \
	done

# C1's design description is the power copy's but for the copy's paths, so
# that C1 is judged by the bench and settings that signed off revision C
.PHONY: check-revc1-description test-revc1-description
check-revc1-description:
	python3 scripts/compare_copy.py designs/rdm_revc1.json designs/rdm_power.json \
	  --path build/power/src/=build/revc1/src/ --path build/id/src/tb/=build/revc1/src/tb/

test-revc1-description:
	tests/revc1_checks/description_changed.sh
