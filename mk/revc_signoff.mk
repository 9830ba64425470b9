# Checks of revision C's layout; included by the top Makefile after mk/revc.mk

REVC_SETTINGS = flow/rdm_revc/setup.tcl

# Own checks of the final layout. Revision C is built from release 1.3's
# netlist and not by an ECO, so the ECO change check has no start and is
# reported as skipped.
OWN_CHECKS_REVC = OWN_LAYOUT=$(REVC_OUT) OWN_OUT=$(REVC_BUILD)/own OWN_SOURCE=$(ID_SRC) \
  OWN_SETTINGS=$(REVC_SETTINGS) OWN_SPARES=1 OWN_SPARE_PLAN=flow/rdm_revc/spares.json scripts/own_checks.sh

.PHONY: own-checks-revc
own-checks-revc: $(REVC_OUT)/final.def $(REVC_OUT)/final.v $(ID_SRC)/applied
	$(OWN_CHECKS_REVC)

