# Revision C: release 1.3's netlist (the ID copy's) implemented anew in a 2:1
# outline, by the project's stages with revision C's settings and its own
# floorplan and clock scripts. The stages run in a make of their own whose
# layout folder is REVC_OUT; a setup round on its extraction then writes the
# final layout into REVC_FINAL (tools/revc.mk). The floorplan reads the committed pin order of
# revision A, named by its full path since the top make also builds it.

REVC_BUILD ?= build/revc
REVC_OUT = $(REVC_BUILD)/flow
REVC_FINAL = $(REVC_BUILD)/final
REVC_ARRANGEMENT ?=
REVC_FILES = flow/rdm_uci/timer.tcl flow/rdm_revc/spares.json flow/rdm_revc/columns.tcl flow/lib/spares.tcl scripts/spare_plan.py scripts/spare_anchors.py \
  $(abspath doc/pins_revA.csv) $(abspath doc/pins_revC_lef.csv)
REVC_MAKE = $(MAKE) --no-print-directory BUILD=$(REVC_BUILD) BLOCK=rdm_revc NETLIST=$(POWER_NETLIST) \
  STAGE_FLOORPLAN=flow/rdm_revc/floorplan.tcl STAGE_CLOCK=flow/rdm_revc/clock.tcl \
  ECO_HOOKS=$(UCI_HOOKS) BLOCK_FILES="$(REVC_FILES)" \
  $(if $(REVC_ARRANGEMENT),REVC_ARRANGEMENT=$(REVC_ARRANGEMENT))

.PHONY: revc revc-place revc-route
revc: revc-round $(REVC_FINAL)/final.png

revc-place: $(POWER_NETLIST)
	$(REVC_MAKE) place

revc-route: $(POWER_NETLIST)
	$(REVC_MAKE) route
