# Own checks of revision D's layout; included by the top Makefile after
# mk/revd.mk, mk/spares_check.mk and mk/revc1_checks.mk

REVD_BUILD ?= build/revd
REVD_OUT ?= $(REVD_BUILD)/flow
REVD_FINAL ?= $(REVD_BUILD)/final
REVD_SETTINGS = flow/rdm_revd/setup.tcl
REVD_CHECK_FLOORPLAN = --settings $(REVD_SETTINGS) --lef $(LEF_FILES)
REVD_VIEWS ?= build/views/revD
REVD_REFERENCE_VIEWS ?= build/views/revB
REVD_VIEW_CORNERS = slow typ fast
REVD_TECH_LEF = $(filter %_tech.lef,$(LEF_FILES))

# Spares against D's plan: the general clusters at the anchors that placement
# wrote, the read-multiplexer set whole or split in two halves, and every
# hrdata register within 70 um of one of its spares. The final layout unless
# REVD_SPARES_DEF names another, such as $(REVD_OUT)/3_place.def.
REVD_SPARES_PLAN ?= flow/rdm_revd/spares.json
REVD_ANCHORS ?= $(REVD_OUT)/spare_anchors.txt
REVD_SPARES_DEF ?= $(REVD_FINAL)/final.def
REVD_SPARES_OPTIONS = --anchors $(REVD_ANCHORS) --near-design --split hrdata --reach hrdata 70
REVD_SPARES_CHECK = python3 scripts/spare_cells.py --plan $(REVD_SPARES_PLAN) --lef $(SPARES_LEF) $(REVD_SPARES_OPTIONS)

.PHONY: check-spares-revd test-spares-check-revd test-spares-reach-revd spares-table-revd
check-spares-revd: $(REVD_SPARES_DEF) $(REVD_ANCHORS) $(REVD_SPARES_PLAN)
	$(REVD_SPARES_CHECK) --def $(REVD_SPARES_DEF) --used

test-spares-check-revd: $(REVD_SPARES_DEF) $(REVD_ANCHORS) $(REVD_SPARES_PLAN) test-spares-reach-revd
	tests/layout/spares_bad.sh $(REVD_SPARES_OPTIONS) $(REVD_SPARES_DEF) $(REVD_SPARES_PLAN) $(SPARES_LEF)

# A register moved 200 um and a half short of one spare
test-spares-reach-revd: $(REVD_SPARES_DEF) $(REVD_ANCHORS) $(REVD_SPARES_PLAN)
	tests/layout/spares_reach.sh $(REVD_SPARES_OPTIONS) $(REVD_SPARES_DEF) $(REVD_SPARES_PLAN) $(SPARES_LEF)

spares-table-revd: $(REVD_SPARES_DEF) $(REVD_ANCHORS) $(REVD_SPARES_PLAN)
	@$(REVD_SPARES_CHECK) --def $(REVD_SPARES_DEF) --rst

# Outline, keep-outs, B's pin windows, SRAM array, scan chains and spare flops
.PHONY: check-floorplan-revd test-floorplan-check-revd
check-floorplan-revd: $(REVD_FINAL)/final.def
	python3 scripts/check_floorplan.py --def $(REVD_FINAL)/final.def $(REVD_CHECK_FLOORPLAN)

test-floorplan-check-revd: $(REVD_FINAL)/final.def
	tests/floorplan/flipped_macro.sh $(REVD_FINAL)/final.def $(REVD_CHECK_FLOORPLAN)
	tests/floorplan/spare_flops.sh $(REVD_FINAL)/final.def $(REVD_CHECK_FLOORPLAN)

# Every signal pin and supply strap of D's abstract at revision B's layer and
# rectangle, and the comparison failing on a moved pin and a moved strap
REVD_LEF_TABLE = doc/pins_revB_lef.csv
.PHONY: check-lef-pins-revd test-lef-pins-check-revd
check-lef-pins-revd: $(REVD_VIEWS)/$(DESIGN).lef $(REVD_LEF_TABLE)
	python3 scripts/lef_pins.py $(REVD_VIEWS)/$(DESIGN).lef --compare $(REVD_LEF_TABLE)

test-lef-pins-check-revd: $(REVD_VIEWS)/$(DESIGN).lef $(REVD_LEF_TABLE)
	tests/lef_pins/moved_pin.sh $(REVD_VIEWS)/$(DESIGN).lef $(REVD_LEF_TABLE) $(REVD_TECH_LEF)
	tests/lef_pins/moved_strap.sh $(REVD_VIEWS)/$(DESIGN).lef $(REVD_LEF_TABLE) $(REVD_TECH_LEF)

# Mean core_clk and fab_clk arrivals of D's functional models within 50 ps of
# revision B's at each corner, and the check failing on a model moved by 60 ps
REVD_MODELS = $(foreach corner,$(REVD_VIEW_CORNERS),$(REVD_VIEWS)/$(DESIGN)_$(corner).lib)
REVD_REFERENCE_MODELS = $(foreach corner,$(REVD_VIEW_CORNERS),$(REVD_REFERENCE_VIEWS)/$(DESIGN)_$(corner).lib)
.PHONY: check-clock-means-revd test-clock-means-check-revd
check-clock-means-revd: $(REVD_MODELS) $(REVD_REFERENCE_MODELS)
	python3 scripts/check_clock_means.py $(REVD_VIEWS) $(REVD_REFERENCE_VIEWS) --design $(DESIGN) \
	  --corners $(REVD_VIEW_CORNERS) --limit 0.050

test-clock-means-check-revd: $(REVD_MODELS)
	tests/clock_means/shifted_core_clk.sh $(REVD_VIEWS)

# Floorplan, clock tree at both corners, TopMetal2 spacing, scan shift,
# four-state reset on revision D's copy, spares with their reach, the
# abstract and mean clock arrivals against revision B, each with its failing
# case, and the new testbench tests failing on the C1 RTL and on releases 1.9,
# 1.11, 1.12 and 1.13. D is built from its netlist, so the ECO change check
# has no start.
REVD_EXTRA_CHECKS = bench-before-mend:test-revd-bench-before bench-before-collection:test-revd-bench-release19 \
  bench-before-release112:test-revd-bench-release111 bench-before-release113:test-revd-bench-release112 \
  bench-before-release114:test-revd-bench-release113 \
  spares-reach-bad-input:test-spares-reach-revd \
  lef-pins:check-lef-pins-revd lef-pins-bad-input:test-lef-pins-check-revd \
  clock-means:check-clock-means-revd clock-means-bad-input:test-clock-means-check-revd
OWN_CHECKS_REVD = OWN_LAYOUT=$(REVD_FINAL) OWN_OUT=$(REVD_BUILD)/own OWN_SOURCE=$(REVD_SRC) \
  OWN_SETTINGS=$(REVD_SETTINGS) OWN_SPARES=1 OWN_SPARE_PLAN=$(REVD_SPARES_PLAN) \
  OWN_SPARE_OPTIONS="$(REVD_SPARES_OPTIONS)" OWN_EXTRA_CHECKS="$(REVD_EXTRA_CHECKS)" scripts/own_checks.sh

.PHONY: own-checks-revd
own-checks-revd: $(REVD_FINAL)/final.def $(REVD_FINAL)/final.v $(REVD_SRC)/applied $(REVD_BEFORE_SRC)/applied \
    $(REVD_RELEASE19_SRC)/applied $(REVD_RELEASE111_SRC)/applied $(REVD_RELEASE112_SRC)/applied \
    $(REVD_RELEASE113_SRC)/applied $(REVD_ANCHORS) \
    $(REVD_VIEWS)/$(DESIGN).lef $(REVD_MODELS) $(REVD_REFERENCE_MODELS)
	$(OWN_CHECKS_REVD)

# Revision D's design description is C1's but for the copy's paths, so that
# its bench runs are C1's twelve, with the copy's tests inside them
.PHONY: check-revd-description test-revd-description
check-revd-description:
	python3 scripts/compare_copy.py designs/rdm_revd.json designs/rdm_revc1.json --path build/revc1/src/=build/revd/src/

test-revd-description:
	tests/revd/description_changed.sh

# Revision D's new tests, in the workload and resets runs, fail on the C1
# RTL with revision D's testbench
.PHONY: test-revd-bench-before
test-revd-bench-before: $(REVD_BEFORE_SRC)/applied
	tests/revd/bench_before.sh $(REVD_BEFORE_SRC) $(REVD_BUILD)/bench_before

# The workload run's subframes of release 1.10, two users with full ACK/RI
# vectors and small repeated blocks, miss the 2,600-cycle bound on release
# 1.9's RTL with revision D's testbench
.PHONY: test-revd-bench-release19
test-revd-bench-release19: $(REVD_RELEASE19_SRC)/applied
	tests/revd/bench_release19.sh $(REVD_RELEASE19_SRC) $(REVD_BUILD)/bench_release19

# The workload run's eight-user subframes of blocks of two and four rows miss
# the 2,600-cycle bound, and the errors run loses a subframe after one
# abandoned during its combined block's read-back, on release 1.11's RTL with
# revision D's testbench
.PHONY: test-revd-bench-release111
test-revd-bench-release111: $(REVD_RELEASE111_SRC)/applied
	tests/revd/bench_release111.sh $(REVD_RELEASE111_SRC) $(REVD_BUILD)/bench_release111

# The workload run's subframes of two K = 6,016 blocks beside K = 40 blocks,
# in three orders, and of one long combined 16QAM block beside a full ACK
# vector miss the 2,600-cycle bound on release 1.12's RTL with revision D's
# testbench
.PHONY: test-revd-bench-release112
test-revd-bench-release112: $(REVD_RELEASE112_SRC)/applied
	tests/revd/bench_release112.sh $(REVD_RELEASE112_SRC) $(REVD_BUILD)/bench_release112

# The workload run's subframes of two K = 6,016 blocks beside two K = 40
# blocks, in three orders and in the fixed order of subframe 36, miss the
# 2,600-cycle bound on release 1.13's RTL with revision D's testbench
.PHONY: test-revd-bench-release113
test-revd-bench-release113: $(REVD_RELEASE113_SRC)/applied
	tests/revd/bench_release113.sh $(REVD_RELEASE113_SRC) $(REVD_BUILD)/bench_release113
