# Own checks of revision C's layout; included by the top Makefile after
# mk/revc.mk, which gives REVC_OUT, and mk/spares_check.mk

REVC_BUILD ?= build/revc
REVC_OUT ?= $(REVC_BUILD)/flow
REVC_SETTINGS ?= flow/rdm_revc/setup.tcl
# The placed layout, as CI checks it; the final one with REVC_DEF=$(REVC_OUT)/final.def
REVC_DEF ?= $(REVC_OUT)/3_place.def
REVC_CHECK_FLOORPLAN = --settings $(REVC_SETTINGS) --lef $(LEF_FILES)

.PHONY: check-floorplan-revc test-floorplan-check-revc

# Outline, keep-outs, pin sides and windows, SRAM array and scan chains
check-floorplan-revc: $(REVC_DEF)
	python3 scripts/check_floorplan.py --def $(REVC_DEF) $(REVC_CHECK_FLOORPLAN)

test-floorplan-check-revc: $(REVC_DEF)
	tests/floorplan/edge_rules.sh $(REVC_DEF) $(REVC_SETTINGS) $(LEF_FILES)
	tests/floorplan/flipped_macro.sh $(REVC_DEF) $(REVC_CHECK_FLOORPLAN)

# Instances of the final layout by class, spares apart
.PHONY: cell-classes-revc
cell-classes-revc: $(REVC_OUT)/final.def
	python3 scripts/cell_classes.py --def $(REVC_OUT)/final.def --lef $(LEF_FILES) --ties
