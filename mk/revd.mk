# Revision D: its own copy's netlist implemented anew in revision B's outline
# and pins, by the project's stages with revision D's settings and its own
# floorplan, placement and clock scripts. The stages run in a make of their
# own whose layout folder is REVD_OUT.

REVD_BUILD ?= build/revd
REVD_OUT = $(REVD_BUILD)/flow
REVD_FINAL = $(REVD_BUILD)/final
REVD_STAGE_CLOCK ?= flow/rdm_revd/clock.tcl
REVD_FILES = flow/rdm_uci/timer.tcl flow/rdm_revd/spares.json flow/rdm_revd/spares.tcl scripts/spare_plan.py \
  scripts/spare_anchors.py $(abspath doc/pins_revB_lef.csv) $(abspath doc/pins_revB.csv)
REVD_MAKE = $(MAKE) --no-print-directory BUILD=$(REVD_BUILD) BLOCK=rdm_revd NETLIST=$(REVD_NETLIST) \
  STAGE_FLOORPLAN=flow/rdm_revd/floorplan.tcl STAGE_PLACE=flow/rdm_revd/place.tcl STAGE_CLOCK=$(REVD_STAGE_CLOCK) \
  ECO_HOOKS=$(UCI_HOOKS) BLOCK_FILES="$(REVD_FILES)" FLOORPLAN_SETTINGS=flow/rdm_revd/setup.tcl

# The timing ECO's layout for the round and the checks of this make, brought
# up to date by its own make, which redoes only the stages whose inputs changed
ifneq ($(FLOW_OUT),$(REVD_OUT))
$(addprefix $(REVD_OUT)/final,.def .v .odb) &: $(REVD_NETLIST) FORCE
	$(REVD_MAKE) route
endif

# Flow through placement with the floorplan check on revision D's settings, as CI runs it
.PHONY: revd-ci-flow revd-early
revd-ci-flow: $(REVD_NETLIST)
	$(REVD_MAKE) ci-flow

# Constraints and placement against the sign-off limits
revd-early: revd-place
	signoff run signoff/$(DESIGN)_revd.toml --early $(REVD_OUT)/3_place.def

.PHONY: revd-place revd-cts revd-route
revd-place: $(REVD_NETLIST)
	$(REVD_MAKE) place

revd-cts: $(REVD_NETLIST)
	$(REVD_MAKE) cts

revd-route: $(REVD_NETLIST)
	$(REVD_MAKE) route

# The trial placement's path table: pin paths of the decoder port, half-period
# paths into the SRAM launch registers and gates, the banks' read data into
# the port's output registers, and the global route
.PHONY: revd-trial
revd-trial: $(REVD_OUT)/3_place.odb scripts/trial_report.tcl
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revd FLOW_OUT=$(REVD_OUT) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) DEC_PORT_NS=4.3 \
	TRIAL_REPORT=$(REVD_OUT)/trial.txt $(PNR) -threads $(THREADS) -exit scripts/trial_report.tcl \
	  > $(REVD_OUT)/trial.log 2>&1 || { tail -20 $(REVD_OUT)/trial.log; exit 1; }
	cat $(REVD_OUT)/trial.txt

# Clock arrivals of D's routed layout on its extraction at both corners:
# mean, earliest and latest by clock and the mean of each core_clk region,
# with the clock ports' driving cells and with an ideal edge at the pins
REVD_ARRIVALS_LAYOUT ?= $(REVD_FINAL)/final
.PHONY: revd-extract revd-clock-arrivals
revd-extract: $(REVD_ARRIVALS_LAYOUT)_rc_fast.spef

revd-clock-arrivals: revd-extract
	@for corner in slow fast; do for ideal in 0 1; do \
	  log=$(REVD_ARRIVALS_LAYOUT)_arrivals_$${corner}_$$ideal.log; \
	  ARRIVAL_ODB=$(REVD_ARRIVALS_LAYOUT).odb ARRIVAL_SPEF=$(REVD_ARRIVALS_LAYOUT)_rc_$$corner.spef ARRIVAL_CORNER=$$corner \
	  ARRIVAL_IDEAL=$$ideal $(PNR) -threads $(THREADS) -exit scripts/clock_arrivals.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -E "^$$corner " $$log; \
	done; done

# Revision D's floorplan picture for the README and the integration notes,
# with the spare cells and their tie cells marked. A generated file,
# committed with the script that draws it.
doc/layout_revD.png: $(REVD_FINAL)/final.def scripts/floorplan_image.py
	$(PYTHON_EXE) scripts/floorplan_image.py --def $(REVD_FINAL)/final.def --mark-prefix spare_ \
	  --mark-title "spare cells" --label-by-edge --lef $(filter-out %_tech.lef,$(LEF_FILES)) --png $@ --width 1400
