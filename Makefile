DESIGN ?= rdm
BUILD ?= build/$(DESIGN)
FLOW_OUT ?= $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= $(wildcard constraints/$(DESIGN).sdc)
# Fixed, so that every run repeats exactly
THREADS := 8
ECO_SPEF = $(FLOW_OUT)/6_route_rc_fast.spef

.PHONY: all synth floorplan pdn place cts route gds signoff ci-flow check-floorplan test-floorplan-check early clean-flow
all: place

# A stage that fails leaves no output behind for the next make to take as done
.DELETE_ON_ERROR:

-include tools/synth.mk
-include tools/equiv.mk
-include tools/bench.mk
-include tools/scan.mk
include tools/tools.mk
include tools/uci.mk
include tools/spares.mk
include tools/id.mk
include tools/power.mk
include tools/revc1.mk
include tools/revd_copy.mk
include mk/revc1_function.mk
include mk/field_power.mk
include tools/field.mk
include tools/id_layout.mk
include tools/revb.mk
include mk/spares_check.mk
include mk/revc.mk
include mk/revd.mk
include tools/revc.mk
include tools/revd.mk
include tools/revd_equiv.mk
include tools/revc1_layout.mk
include mk/findings.mk
include mk/revc_checks.mk
include mk/revc1_checks.mk
include mk/revd_checks.mk
include mk/revd_handoff.mk
include mk/revd_fast.mk
include mk/revc_signoff.mk
include mk/power_analysis.mk
include mk/power_handoff.mk
include mk/power_checks.mk

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
place: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.png
cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/5_groute.png $(FLOW_OUT)/final.png
gds: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png

# Floorplan and scan plan on the placed design
LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FLOORPLAN_SETTINGS ?= flow/$(DESIGN)/setup.tcl
# Spare flops that a metal fix has connected; the floorplan, scan and spare
# checks hold them as chain registers and every other spare flop to its ties
USED_SPARE_FLOPS ?=
CHECK_FLOORPLAN = --settings $(FLOORPLAN_SETTINGS) --lef $(LEF_FILES) \
  $(if $(USED_SPARE_FLOPS),--used-spare-flops $(USED_SPARE_FLOPS))
LAYOUT_OUT ?= $(FLOW_OUT)

check-floorplan: $(FLOW_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/3_place.def $(CHECK_FLOORPLAN)

test-floorplan-check: $(FLOW_OUT)/3_place.odb
	tests/floorplan/flipped_macro.sh $(FLOW_OUT)/3_place.def $(CHECK_FLOORPLAN)

test-floorplan-check-final: $(LAYOUT_OUT)/final.def
	tests/floorplan/flipped_macro.sh $(LAYOUT_OUT)/final.def $(CHECK_FLOORPLAN) $(PIN_WINDOW)

# Flow through placement, as CI runs it
ci-flow: flow-log-check check-floorplan test-floorplan-check

# Constraints and placement against the sign-off limits
early: $(FLOW_OUT)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_OUT)/3_place.def

clean-flow:
	rm -rf $(FLOW_OUT)

# Picture of the placed design
$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_OUT)/3_place.def IMAGE_PNG=$@ \
	  openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_OUT)/3_place_image.log 2>&1

# Pictures of the global route, with its congestion map, and of the routed design
ROUTE_IMAGE = QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(DESIGN) openroad -no_init -threads $(THREADS) -exit scripts/route_image.tcl

$(FLOW_OUT)/5_groute.png: $(FLOW_OUT)/5_groute.odb scripts/route_image.tcl
	IMAGE_DEF=$(FLOW_OUT)/5_groute.def IMAGE_CONGESTION=1 IMAGE_SIGNALS=0 IMAGE_PNG=$@ \
	  $(ROUTE_IMAGE) > $(FLOW_OUT)/5_groute_image.log 2>&1

# Parasitics of a routed layout at both corners (STAGE_rc_slow.spef, STAGE_rc_fast.spef).
# OpenROAD's extraction with the kit's rules gives the same files as sign-off's, and
# the timing ECO works on them.
EXTRACT = FLOW_DESIGN=$(DESIGN) openroad -no_init -threads $(THREADS) -exit flow/lib/extract.tcl

$(FLOW_OUT)/6_route_rc.sum: $(FLOW_OUT)/6_route.odb flow/lib/extract.tcl flow/$(DESIGN)/setup.tcl FORCE
	$(inputs_sum)
$(ECO_SPEF): $(FLOW_OUT)/6_route_rc.sum
	EXTRACT_STEM=$(FLOW_OUT)/6_route $(EXTRACT) > $(FLOW_OUT)/6_route_rc.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/6_route_rc.log; exit 1; }
	@test -f $@

$(FLOW_OUT)/final_rc.sum: $(FLOW_OUT)/final.def flow/lib/extract.tcl flow/$(DESIGN)/setup.tcl FORCE
	$(inputs_sum)
$(FLOW_OUT)/final_rc_fast.spef: $(FLOW_OUT)/final_rc.sum
	EXTRACT_STEM=$(FLOW_OUT)/final $(EXTRACT) > $(FLOW_OUT)/final_rc.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/final_rc.log; exit 1; }
	@test -f $@

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(FLOW_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(FLOW_OUT)/final_image.log 2>&1

PYTHON_EXE ?= python3

# The README's floorplan picture of revision A as released: cell density,
# macros, pins, straps, and the cells that the functional ECO added, resized
# or moved against release 1.1's layout
doc/layout.png: $(ID_OUT)/final.def $(UCI_OUT)/final.def scripts/floorplan_image.py
	$(PYTHON_EXE) scripts/floorplan_image.py --def $(ID_OUT)/final.def --changed-from $(UCI_OUT)/final.def \
	  --changed-title "spare cells" --lef $(filter-out %_tech.lef,$(LEF_FILES)) --png $@ --width 1400

# Revision B's picture, with the cells that its port ECO added, resized or
# moved against the layout it started from
doc/layout_revB.png: $(REVB_OUT)/final.def $(REVB_BASE)/final.def scripts/floorplan_image.py
	$(PYTHON_EXE) scripts/floorplan_image.py --def $(REVB_OUT)/final.def --changed-from $(REVB_BASE)/final.def \
	  --changed-title "decoder port repeaters" --lef $(filter-out %_tech.lef,$(LEF_FILES)) --png $@ --width 1400

# GDS: the routed DEF streamed with the kit's cell and SRAM layouts, read where they lie
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(FLOW_OUT)/final.gds.sum: $(FLOW_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(FLOW_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(FLOW_OUT)/final_gds.log 2>&1 || { tail -5 $(FLOW_OUT)/final_gds.log; exit 1; }

# Checks on the routed layout: revision A's, or another's in LAYOUT_OUT
.PHONY: check-clock-tree test-clock-tree-check check-tm2-spacing test-tm2-spacing-check
check-clock-tree: $(LAYOUT_OUT)/final.def
	for corner in slow fast; do \
	  CLOCK_CHECK_DEF=$(LAYOUT_OUT)/final.def CLOCK_CHECK_CORNER=$$corner FLOW_DESIGN=$(DESIGN) \
	    openroad -no_init -threads $(THREADS) -exit scripts/check_clock_limits.tcl > $(LAYOUT_OUT)/final_clock_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(LAYOUT_OUT)/final_clock_$$corner.log; \
	  test $$status -eq 0 || { tail -5 $(LAYOUT_OUT)/final_clock_$$corner.log; exit 1; }; \
	done

test-clock-tree-check: $(LAYOUT_OUT)/final.def
	tests/layout/clock_early_sram.sh $(LAYOUT_OUT)/final.def
	tests/layout/clock_late_root.sh $(LAYOUT_OUT)/final.def

check-tm2-spacing: $(LAYOUT_OUT)/final.def
	python3 scripts/check_tm2_spacing.py $(LAYOUT_OUT)/final.def

test-tm2-spacing-check: $(LAYOUT_OUT)/final.def
	tests/layout/tm2_close_straps.sh $(LAYOUT_OUT)/final.def

# Instances of the final layout by class, and the clock trees' cells by depth
.PHONY: cell-classes clock-levels extraction-compare
cell-classes: $(FLOW_OUT)/final.def
	python3 scripts/cell_classes.py --def $(FLOW_OUT)/final.def --lef $(LEF_FILES) --ties

clock-levels: $(LAYOUT_OUT)/final.def
	LEVELS_DEF=$(LAYOUT_OUT)/final.def FLOW_DESIGN=$(DESIGN) openroad -no_init -exit scripts/clock_levels.tcl \
	  > $(LAYOUT_OUT)/clock_levels.log 2>&1 || { tail -5 $(LAYOUT_OUT)/clock_levels.log; exit 1; }
	grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(LAYOUT_OUT)/clock_levels.log

# Repair cells of the final layout by step, purpose and net, from the records
# that each layout stage writes
REPAIR_LOGS = $(addprefix $(FLOW_OUT)/,3_place_repair.tsv 4_cts_repair.tsv 5_groute_repair.tsv 7_eco_repair.tsv)
REPAIR_CLASSES_FLAGS ?=
.PHONY: repair-classes test-repair-classes
repair-classes: $(FLOW_OUT)/final.def
	python3 scripts/repair_classes.py --def $(FLOW_OUT)/final.def --netlist $(NETLIST) \
	  --log $(REPAIR_LOGS) --lef $(LEF_FILES) $(REPAIR_CLASSES_FLAGS)

test-repair-classes: $(FLOW_OUT)/final.def
	tests/layout/repair_classes_bad.sh $(FLOW_OUT)/final.def $(NETLIST) $(REPAIR_LOGS) --lef $(LEF_FILES)

# The final layout timed in the router on the flow's extraction and on another
# extraction of the same layout, by default that of a sign-off run in build/so_timing
REFERENCE_SPEF ?= build/so_timing/parasitics
REFERENCE_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C
extraction-compare: $(FLOW_OUT)/final_rc_fast.spef
	@for pair in $(REFERENCE_CORNERS); do \
	  corner=$${pair%%:*}; reference=$(REFERENCE_SPEF)/$${pair#*:}.spef; \
	  test -f $$reference || { echo "no reference parasitics $$reference"; exit 1; }; \
	  for side in flow reference; do \
	    spef=$(FLOW_OUT)/final_rc_$$corner.spef; test $$side = flow || spef=$$reference; \
	    FLOW_DESIGN=$(DESIGN) TIMING_CORNER=$$corner TIMING_ODB=$(FLOW_OUT)/final.odb TIMING_SPEF=$$spef \
	      TIMING_OUT=$(FLOW_OUT)/final_timing_$${side}_$$corner.txt \
	      $(PNR) -threads $(THREADS) -exit scripts/extraction_timing.tcl > $(FLOW_OUT)/final_timing_$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(FLOW_OUT)/final_timing_$${side}_$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/compare_extraction.py --corner $$corner \
	    $(FLOW_OUT)/final_timing_flow_$$corner.txt $(FLOW_OUT)/final_timing_reference_$$corner.txt || exit 1; \
	done

# Endpoint slack of a routed layout in the router, timed as the timing ECO times it on the
# parasitics of a sign-off slack run, against that run's own slack: the worst 200 setup
# endpoints at the slow corner and hold endpoints at the fast corner. TIMER_SETTINGS is
# sourced after the SPEF files; empty, the router keeps its own settings. The layout is
# not rebuilt here, since the sign-off run's parasitics belong to the one it read.
.PHONY: timer-compare test-timer-compare
TIMER_ODB ?= $(FLOW_OUT)/final.odb
TIMER_SIGNOFF ?= build/so_timing
TIMER_SETTINGS ?= flow/rdm_uci/timer.tcl
TIMER_LIMIT ?= 0.02
TIMER_OUT ?= $(BUILD)/timer
TIMER_SLACK = $(TIMER_OUT)/$(notdir $(basename $(TIMER_ODB)))$(if $(TIMER_SETTINGS),_set).tsv

$(TIMER_SLACK): scripts/timer_slack.tcl $(TIMER_SETTINGS) FORCE
	@test -f $(TIMER_ODB) || { echo "no layout $(TIMER_ODB)"; exit 1; }
	@mkdir -p $(TIMER_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(TIMER_OUT) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_HOOKS=$(if $(TIMER_SETTINGS),$(UCI_HOOKS),$(PNR_HOOKS)) \
	TIMING_ODB=$(TIMER_ODB) TIMING_SETTINGS=$(TIMER_SETTINGS) TIMING_OUT=$@ \
	TIMING_SPEF_SLOW=$(TIMER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	TIMING_SPEF_FAST=$(TIMER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	  $(PNR) -exit scripts/timer_slack.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

timer-compare: $(TIMER_SLACK)
	python3 scripts/compare_timers.py --flow $< --signoff $(TIMER_SIGNOFF) --limit $(TIMER_LIMIT)

test-timer-compare: $(TIMER_SLACK)
	tests/layout/timer_compare_bad.sh $< $(TIMER_SIGNOFF)

# An ECO's layout against its start: macros, clock gates and tree buffers
# unchanged, at most ECO_LIMIT_PCT of the standard cells added, resized or
# moved, and the changes counted by class
ECO_START ?= $(FLOW_OUT)/final.def
ECO_LIMIT_PCT ?= 5
.PHONY: check-eco-change test-eco-change-check
check-eco-change: $(ECO_START) $(LAYOUT_OUT)/final.def
	python3 scripts/check_eco_change.py --start $(ECO_START) --final $(LAYOUT_OUT)/final.def --lef $(LEF_FILES) \
	  --limit-pct $(ECO_LIMIT_PCT) --keep-clock-tree --classes

test-eco-change-check: $(ECO_START) $(LAYOUT_OUT)/final.def
	tests/layout/eco_change_bad.sh $(ECO_START) $(LAYOUT_OUT)/final.def $(LEF_FILES)

# Sign-off of release 1.9: revision D, laid out anew from its own copy of
# the RTL, at 115 MHz and at 122.88 MHz, one layout under two
# configurations. Release 1.6's revision C1, release 1.5's revision C,
# release 1.3's layouts (the spares layout, the metal-only ECO, that is
# revision A as delivered, and revision B) and those that the chain starts
# from (release 1.1's and 1.2's revision A) are rebuilt and held to runs
# r30's, r26's, r20's and r17's by hash, so their sign-off of runs r29, r25
# and r19 holds. The
# configurations run two at a time on a share of the cores each: a third
# side by side, with its DRC decks, ran the 48 GB machine out of memory (run
# r19). Earlier revisions' configurations run by name with SIGNOFF_CONFIGS;
# their own checks are own-checks-revc1, own-checks-revc, own-checks-spares,
# own-checks-id and own-checks-revb. SIGNOFF_FLAGS passes --release or
# --record through.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= $(DESIGN)_revd $(DESIGN)_revd_fast
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CORES ?= $(if $(word 2,$(SIGNOFF_CONFIGS)),7,12)
signoff: check-chain-starts test-chain-starts-check $(REVD_SRC)/applied $(REVD_NETLIST) $(REVD_FINAL)/final.def $(REVD_FINAL)/final.gds \
    $(REVD_FINAL)/final_timing.rpt
	status=0; mkdir -p build/signoff; \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I CONFIG sh -c \
	  'signoff run signoff/CONFIG.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/CONFIG \
	    > build/signoff/CONFIG.log 2>&1' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== $$config"; tail -n 3 build/signoff/$$config.log; \
	done; \
	$(OWN_CHECKS_REVD) || status=1; \
	exit $$status

# Final DEFs of the chain's starts against run r17's, of release 1.3's
# layouts against run r20's, of release 1.5's revision C against run r26's
# and of release 1.6's revision C1 against run r30's. Release 1.7's revision
# D (runs/release_1_7.sha256) is laid out anew in release 1.9 and is held
# only at the commits of release 1.8.
.PHONY: check-chain-starts test-chain-starts-check
CHAIN_HASHES = runs/chain_starts.sha256 runs/release_1_3.sha256 runs/release_1_5.sha256 runs/release_1_6.sha256
CHAIN_DEFS = $(FLOW_OUT)/final.def $(UCI_OUT)/final.def $(SPARES_OUT)/final.def $(ID_OUT)/final.def $(REVB_OUT)/final.def \
  $(REVC_FINAL)/final.def $(REVC1_FINAL)/final.def
check-chain-starts: $(CHAIN_DEFS)
	sha256sum -c runs/chain_starts.sha256
	sha256sum -c runs/release_1_3.sha256
	sha256sum -c runs/release_1_5.sha256
	sha256sum -c runs/release_1_6.sha256

test-chain-starts-check: $(CHAIN_DEFS)
	tests/chain/changed_def.sh $(ID_OUT)/final.def $(CHAIN_HASHES)
	tests/chain/changed_def.sh $(REVC_FINAL)/final.def $(CHAIN_HASHES)
	tests/chain/changed_def.sh $(REVC1_FINAL)/final.def $(CHAIN_HASHES)

# The project's own checks on the final layout of each revision
.PHONY: own-checks own-checks-uci own-checks-id own-checks-revb check-floorplan-final
own-checks: $(FLOW_OUT)/final.def
	scripts/own_checks.sh

OWN_CHECKS_UCI = OWN_LAYOUT=$(UCI_OUT) OWN_OUT=$(UCI_BUILD)/own OWN_SOURCE=$(UCI_SRC) \
  OWN_ECO_START=$(FLOW_OUT)/final.def scripts/own_checks.sh
OWN_CHECKS_ID = OWN_LAYOUT=$(ID_OUT) OWN_OUT=$(ID_BUILD)/own OWN_SOURCE=$(ID_SRC) \
  OWN_ECO_START=$(SPARES_OUT)/final.def OWN_SPARES=1 scripts/own_checks.sh
OWN_CHECKS_REVB = OWN_LAYOUT=$(REVB_OUT) OWN_OUT=$(BUILD)/own_revb OWN_PIN_WINDOW=dec=revision_b_window \
  OWN_SOURCE=$(ID_SRC) OWN_ECO_START=$(REVB_BASE)/final.def OWN_SPARES=1 scripts/own_checks.sh

own-checks-uci: $(UCI_OUT)/final.def $(UCI_OUT)/final.v $(UCI_SRC)/applied
	$(OWN_CHECKS_UCI)

own-checks-id: $(ID_OUT)/final.def $(ID_OUT)/final.v $(ID_SRC)/applied
	$(OWN_CHECKS_ID)

own-checks-revb: $(REVB_OUT)/final.def $(REVB_OUT)/final.v $(ID_SRC)/applied
	$(OWN_CHECKS_REVB)

check-floorplan-final: $(LAYOUT_OUT)/final.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_OUT)/final.def $(CHECK_FLOORPLAN) $(PIN_WINDOW)

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Hand-off views of each revision: layout folder, decoder port budget and,
# for revision D, the fabric reset released on a clock edge
VIEWS = build/views
VIEW_REVISIONS = revA revB revC revC1 revD
VIEWS_revA = $(ID_OUT) 3.5
VIEWS_revB = $(BUILD)/revb 4.3
VIEWS_revC = $(REVC_FINAL) 3.5
VIEWS_revC1 = $(REVC1_FINAL) 3.5
VIEWS_revD = $(REVD_FINAL) 4.3 sync
PYTHON_EXE ?= python3
include tools/views.mk
include mk/revc1_signoff.mk

$(VIEWS)/%/model.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@test $$(grep -c '^set_driving_cell' $<) -gt 0 && ! grep -q 'set_driving_cell' $@

# $(call view_files,REVISION,LAYOUT FOLDER)
define view_files
$(VIEWS)/$(1)/$(DESIGN).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/pins_$(1).csv: $(2)/final.def scripts/pin_table.py
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py $$< $$@

# The committed copy is the contract with the top level
doc/pins_$(1).csv: $(VIEWS)/$(1)/pins_$(1).csv
	cp $$< $$@

$(VIEWS)/$(1)/host.v: $(VIEWS)/$(1)/$(DESIGN).v tests/views/make_host.py
	python3 tests/views/make_host.py $$< $(DESIGN) $$@

.PHONY: views-$(1) check-views-$(1) check-views-gds-$(1)
views-$(1): $(addprefix $(VIEWS)/$(1)/$(DESIGN),.gds .lef .v) $(VIEWS)/$(1)/pins_$(1).csv \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(DESIGN)_$(corner).lib $(VIEWS)/$(1)/$(DESIGN)_$(corner).spef) \
  $(foreach corner,$(VIEW_SHIFT_CORNERS),$(VIEWS)/$(1)/$(DESIGN)_shift_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(DESIGN)_$(mode).sdc)

check-views-gds-$(1): $(VIEWS)/$(1)/$(DESIGN).gds $(VIEWS)/$(1)/$(DESIGN).lef
	$(PYTHON_EXE) tests/views/check_gds.py --gds $(VIEWS)/$(1)/$(DESIGN).gds --lef $(VIEWS)/$(1)/$(DESIGN).lef \
	  --map $(PLATFORM_DIR)/sg13g2.map

check-views-$(1): views-$(1) check-views-timing-$(1) check-views-gds-$(1)
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_files,$(revision),$(word 1,$(VIEWS_$(revision))))))

.PHONY: views check-views test-views-files
views: $(addprefix views-,$(VIEW_REVISIONS))
check-views: $(addprefix check-views-,$(VIEW_REVISIONS))

# The GDS check must reject an abstract with a pin moved off its shape, and
# the pin table a DEF with a pin inside the die
test-views-files: test-views-check $(VIEWS)/revA/$(DESIGN).gds $(FLOW_OUT)/final.def
	tests/views/expect_failure.sh 'FAIL pin dec_rd_en: Metal4' \
	  $(PYTHON_EXE) tests/views/check_gds.py --gds $(VIEWS)/revA/$(DESIGN).gds --lef $(VIEWS)/bad_lef/$(DESIGN).lef \
	  --map $(PLATFORM_DIR)/sg13g2.map
	tests/views/move_def_pin.sh $(FLOW_OUT)/final.def dec_rd_en $(VIEWS)/bad_pin.def
	tests/views/expect_failure.sh 'pin dec_rd_en does not touch the die edge' \
	  python3 scripts/pin_table.py $(VIEWS)/bad_pin.def $(VIEWS)/bad_pins.csv

# Sign-off compares the committed pin order with the one built here, and the
# views of every revision are read back first; the abstracts of revisions C
# and C1 keep release 1.4's pins, and revision D's those of revision B
signoff: $(VIEWS)/revA/pins_revA.csv $(VIEWS)/revB/pins_revB.csv $(VIEWS)/revC/pins_revC.csv $(VIEWS)/revC1/pins_revC1.csv \
    $(VIEWS)/revD/pins_revD.csv check-views test-views-files check-lef-pins-revC check-lef-pins-revC1 test-lef-pins-check \
    check-lef-pins-revd

# Unit benches of the patched copy, each module against its own bench
.PHONY: uci-unit
uci-unit: $(UCI_SRC)/applied
	cd $(UCI_SRC) && UNIT_BUILD=$(abspath $(UCI_BUILD))/unit tests/unit/run_unit.sh
