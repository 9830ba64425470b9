# Own checks of revision C's layout; included by the top Makefile after
# mk/revc.mk, which gives REVC_OUT, and mk/spares_check.mk

REVC_BUILD ?= build/revc
REVC_OUT ?= $(REVC_BUILD)/flow
REVC_SETTINGS ?= flow/rdm_revc/setup.tcl
# The placed layout unless REVC_DEF names another, such as $(REVC_FINAL)/final.def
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
cell-classes-revc: $(REVC_FINAL)/final.def
	python3 scripts/cell_classes.py --def $(REVC_FINAL)/final.def --lef $(LEF_FILES) --ties

# Spare clusters against revision C's plan: the read-multiplexer region by
# its anchor pattern, the register clusters at the anchors that placement
# wrote, and a design cell near every anchor
REVC_SPARES_PLAN ?= flow/rdm_revc/spares.json
REVC_ANCHORS ?= $(REVC_OUT)/spare_anchors.txt
REVC_SPARES_OPTIONS = --anchors $(REVC_ANCHORS) --near-design
REVC_SPARES_CHECK = python3 scripts/spare_cells.py --plan $(REVC_SPARES_PLAN) --lef $(SPARES_LEF) $(REVC_SPARES_OPTIONS)

.PHONY: check-spares-revc test-spares-check-revc spares-table-revc
check-spares-revc: $(REVC_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN)
	$(REVC_SPARES_CHECK) --def $(REVC_FINAL)/final.def --used

test-spares-check-revc: $(REVC_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN)
	tests/layout/spares_bad.sh $(REVC_SPARES_OPTIONS) $(REVC_FINAL)/final.def $(REVC_SPARES_PLAN) $(SPARES_LEF)
	tests/floorplan/spare_flops.sh $(REVC_FINAL)/final.def $(REVC_CHECK_FLOORPLAN)

spares-table-revc: $(REVC_FINAL)/final.def $(REVC_ANCHORS) $(REVC_SPARES_PLAN)
	@$(REVC_SPARES_CHECK) --def $(REVC_FINAL)/final.def --rst

# The floorplan, spare and scan checks against a list of used spare flops, on
# revision C's final layout, whose spare flops are all unused
.PHONY: test-used-spare-flops-revc
test-used-spare-flops-revc: $(REVC_FINAL)/final.def $(REVC_FINAL)/final.v $(REVC_ANCHORS) $(REVC_SPARES_PLAN)
	tests/floorplan/used_spare_flops.sh $(REVC_FINAL)/final.def $(REVC_CHECK_FLOORPLAN)
	tests/layout/used_spare_flops.sh $(REVC_SPARES_OPTIONS) $(REVC_FINAL)/final.def $(REVC_SPARES_PLAN) $(SPARES_LEF)
	tests/scan/used_spare_flops.sh $(REVC_FINAL)/final.v $(SCAN_LIBERTY)
