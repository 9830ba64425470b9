# Sign-off of revision C1; included by the top Makefile after mk/revc1_checks.mk
# and the views' rules

# The abstract's pins against release 1.4's table, as for revision C
LEF_PINS_LEF_REVC1 = $(VIEWS)/revC1/$(DESIGN).lef

.PHONY: check-lef-pins-revC1
check-lef-pins-revC1: $(LEF_PINS_LEF_REVC1) scripts/lef_pins.py
	python3 scripts/lef_pins.py $(LEF_PINS_LEF_REVC1) --compare $(LEF_PINS_TABLE)

# Timing of the pins that the change touches, before (revision C) and after
# (C1), in both modes, on each layout's own extraction
REVC1_CHANGE_PINS = flow/rdm_revc1/change_pins.txt

# $(call change_timing,LAYOUT FOLDER,MODE)
define change_timing
$(1)/change_timing_$(2).txt: $(1)/final.odb $(1)/final_rc_fast.spef scripts/change_timing.tcl $(REVC1_CHANGE_PINS) $(REVC1_HOOKS)
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revc FLOW_OUT=$(1) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_STAGE=change_timing FLOW_HOOKS=$(REVC1_HOOKS) DEC_PORT_NS=$(REVC_DEC_PORT_NS) SIGNOFF_MODE=$(2) \
	CHECK_LAYOUT=$(1)/final CHANGE_REPORT=$$@ CHANGE_PINS=$(REVC1_CHANGE_PINS) \
	  $(PNR) -exit scripts/change_timing.tcl > $(1)/change_timing_$(2).log 2>&1 \
	  || { tail -20 $(1)/change_timing_$(2).log; exit 1; }
endef
$(foreach layout,$(REVC_FINAL) $(REVC1_FINAL),$(foreach mode,func shift,$(eval $(call change_timing,$(layout),$(mode)))))

.PHONY: revc1-change-timing
revc1-change-timing: $(foreach layout,$(REVC_FINAL) $(REVC1_FINAL),$(foreach mode,func shift,$(layout)/change_timing_$(mode).txt))
	@for layout in $(REVC_FINAL) $(REVC1_FINAL); do echo "== $$layout"; cat $$layout/change_timing_func.txt; \
	  tail -n +2 $$layout/change_timing_shift.txt; done

# Setup arcs of the AHB inputs whose cones the change touches, revision C's
# slow model against C1's, for the integration notes
REVC1_ARC_PINS = haddr[*] htrans[*] hsel hready hwrite hwdata[0] hwdata[8] hwdata[*]

.PHONY: revc1-input-arcs
revc1-input-arcs: $(VIEWS)/revC/$(DESIGN)_slow.lib $(VIEWS)/revC1/$(DESIGN)_slow.lib scripts/input_arcs.py
	python3 scripts/input_arcs.py $(VIEWS)/revC/$(DESIGN)_slow.lib $(VIEWS)/revC1/$(DESIGN)_slow.lib \
	  --pins $(foreach pin,$(REVC1_ARC_PINS),'$(pin)')
