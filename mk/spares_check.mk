# Spare cells of release 1.3's layouts against the spare plan; included by the
# top Makefile, which gives LAYOUT_OUT, LEF_FILES, the floorplan check's
# arguments and the scan check's netlist

SPARES_PLAN ?= flow/rdm_spares/plan.json
SPARES_OUT ?= build/spares/flow
# The spares stage's layout, unless the command line or the own checks name another
SPARES_LAYOUT = $(if $(filter command line environment,$(origin LAYOUT_OUT)),$(LAYOUT_OUT),$(SPARES_OUT))
SPARES_LEF = $(filter-out %_tech.lef,$(LEF_FILES))
# Revision C's register clusters come from its placement (--anchors)
SPARES_OPTIONS ?=
SPARES_CHECK = python3 scripts/spare_cells.py --plan $(SPARES_PLAN) --lef $(SPARES_LEF) $(SPARES_OPTIONS)
USED_SPARE_FLOPS_OPTION = $(if $(USED_SPARE_FLOPS),--used-spare-flops $(USED_SPARE_FLOPS))

.PHONY: check-spares test-spares-check spares-table test-scan-spares test-used-spare-flops

# Kinds by region, cluster spread, registers to the nearest full cluster, and
# the spares that a metal fix has used, spare flops against USED_SPARE_FLOPS
check-spares: $(SPARES_LAYOUT)/final.def $(SPARES_PLAN) $(USED_SPARE_FLOPS)
	$(SPARES_CHECK) --def $(SPARES_LAYOUT)/final.def --used $(USED_SPARE_FLOPS_OPTION)

test-spares-check: $(SPARES_LAYOUT)/final.def $(SPARES_PLAN)
	tests/layout/spares_bad.sh $(SPARES_OPTIONS) $(SPARES_LAYOUT)/final.def $(SPARES_PLAN) $(SPARES_LEF)
	tests/floorplan/spare_flops.sh $(SPARES_LAYOUT)/final.def $(CHECK_FLOORPLAN) $(PIN_WINDOW)

# The clusters as a table for the integration notes
spares-table: $(SPARES_LAYOUT)/final.def $(SPARES_PLAN)
	@$(SPARES_CHECK) --def $(SPARES_LAYOUT)/final.def --rst

# Spare flops stay off the chains and tied; one on a chain or untied fails
test-scan-spares: $(SCAN_NETLIST) $(USED_SPARE_FLOPS)
	tests/scan/spare_flops.sh $(USED_SPARE_FLOPS_OPTION) $(SCAN_NETLIST) $(SCAN_LIBERTY)

# The floorplan, scan and spare checks against the used spare flops: a spare
# flop threaded into a chain passes when listed and fails when not, and one
# listed but left on its ties fails. The scan test also shifts through two
# chains that a listed spare flop each has made one register longer.
test-used-spare-flops: $(SPARES_LAYOUT)/final.def $(SCAN_NETLIST) $(SPARES_PLAN) $(USED_SPARE_FLOPS)
	tests/floorplan/used_spare_flops.sh $(SPARES_LAYOUT)/final.def $(CHECK_FLOORPLAN) $(PIN_WINDOW)
	tests/layout/used_spare_flops.sh $(SPARES_OPTIONS) $(USED_SPARE_FLOPS_OPTION) $(SPARES_LAYOUT)/final.def \
	  $(SPARES_PLAN) $(SPARES_LEF)
	tests/scan/used_spare_flops.sh $(USED_SPARE_FLOPS_OPTION) $(SCAN_NETLIST) $(SCAN_LIBERTY)

# A trial layout for the checks ahead of the spares stage: release 1.2's
# final DEF with the planned spares, their tie cells and tie nets added
SPARES_TRIAL = build/spares_trial
$(SPARES_TRIAL)/final.def: $(UCI_OUT)/final.def $(SPARES_PLAN) tests/layout/add_spares.py
	@mkdir -p $(@D)
	python3 tests/layout/add_spares.py --plan $(SPARES_PLAN) --def $(UCI_OUT)/final.def --lef $(SPARES_LEF) --out $@

# Own checks of the spares stage's layout with the spare checks added. The
# metal-only and revision B layouts of release 1.3 set OWN_SPARES=1 as well.
OWN_CHECKS_SPARES = OWN_LAYOUT=$(SPARES_OUT) OWN_OUT=$(dir $(SPARES_OUT))own OWN_SOURCE=$(UCI_SRC) \
  OWN_ECO_START=$(UCI_OUT)/final.def OWN_SPARES=1 scripts/own_checks.sh

.PHONY: own-checks-spares
own-checks-spares: $(SPARES_OUT)/final.def $(SPARES_OUT)/final.v $(UCI_SRC)/applied
	$(OWN_CHECKS_SPARES)
