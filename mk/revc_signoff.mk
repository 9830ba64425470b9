# Checks of revision C's layout; included by the top Makefile after mk/revc.mk

REVC_SETTINGS = flow/rdm_revc/setup.tcl

# Revision C's final layout for the views and checks of this make, brought
# up to date by its own make, which has the layout's rules and redoes only the
# stages whose inputs changed.
ifneq ($(FLOW_OUT),$(REVC_OUT))
$(addprefix $(REVC_OUT)/final,.def .v .odb .gds) &: $(POWER_NETLIST) FORCE
	$(REVC_MAKE) gds route
endif

# Own checks of the final layout. Revision C is built from release 1.3's
# netlist and not by an ECO, so the ECO change check has no start and is
# reported as skipped.
OWN_CHECKS_REVC = OWN_LAYOUT=$(REVC_FINAL) OWN_OUT=$(REVC_BUILD)/own OWN_SOURCE=$(POWER_SRC) \
  OWN_SETTINGS=$(REVC_SETTINGS) OWN_SPARES=1 OWN_SPARE_PLAN=flow/rdm_revc/spares.json \
  OWN_SPARE_OPTIONS="--anchors $(REVC_OUT)/spare_anchors.txt --near-design" scripts/own_checks.sh

.PHONY: own-checks-revc revc-ci-flow revc-early
own-checks-revc: $(REVC_FINAL)/final.def $(REVC_FINAL)/final.v $(POWER_SRC)/applied
	$(OWN_CHECKS_REVC)

# Flow through placement with the floorplan check on revision C's settings, as CI runs it
revc-ci-flow: $(POWER_NETLIST)
	$(REVC_MAKE) FLOORPLAN_SETTINGS=$(REVC_SETTINGS) ci-flow

# Constraints and placement against the sign-off limits
revc-early: revc-place
	signoff run signoff/$(DESIGN)_revc.toml --early $(REVC_OUT)/3_place.def

# Revision C's floorplan picture for the integration notes, with the spare
# cells and their tie cells marked. A generated file, committed with the
# script that draws it.
doc/layout_revC.png: $(REVC_FINAL)/final.def scripts/floorplan_image.py
	$(PYTHON_EXE) scripts/floorplan_image.py --def $(REVC_FINAL)/final.def --mark-prefix spare_ \
	  --mark-title "spare cells" --label-by-edge --lef $(filter-out %_tech.lef,$(LEF_FILES)) --png $@ --width 1400
