# Revision C's setup round after its timing ECO, on the layout's own
# extraction, with revision B's round and gate; included by the top Makefile
# after mk/revc.mk. Its folder REVC_FINAL holds revision C's final layout.

REVC_ROUND_HOOKS = $(UCI_HOOKS)
REVC_DEC_PORT_NS := 3.5

# The layout folder's own make has the rule of its extraction
ifneq ($(FLOW_OUT),$(REVC_OUT))
$(eval $(call revb_extract,$(REVC_OUT)))
endif
$(eval $(call revb_extract,$(REVC_FINAL)))

$(REVC_FINAL)/timing.sum: $(REVC_OUT)/final.odb $(REVC_OUT)/final_rc_fast.spef $(FLOW_LIB) flow/rdm_revc/setup.tcl \
    $(REVC_ROUND_HOOKS) flow/rdm_revc/round_drivers.tcl $(REVB_ROUND)/timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(REVC_FINAL)/final.odb: $(REVC_FINAL)/timing.sum
	@mkdir -p $(REVC_FINAL)
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revc FLOW_OUT=$(REVC_FINAL) FLOW_NETLIST=$(POWER_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=revc_timing FLOW_HOOKS=$(REVC_ROUND_HOOKS) DEC_PORT_NS=$(REVC_DEC_PORT_NS) \
	ROUND_START=$(REVC_OUT)/final ROUND_NAME="revision C round" ROUND_STEM=revc_timing \
	ROUND_PRE_REPAIR=flow/rdm_revc/round_drivers.tcl \
	  $(PNR) -exit $(REVB_ROUND)/timing.tcl > $(REVC_FINAL)/revc_timing.log 2>&1 \
	  || { tail -20 $(REVC_FINAL)/revc_timing.log; exit 1; }

$(REVC_FINAL)/final.def $(REVC_FINAL)/final.v: $(REVC_FINAL)/final.odb
	@test -f $@

# The round's gate on the final layout, extracted again
$(REVC_FINAL)/final_timing.rpt: $(REVC_FINAL)/final.odb $(REVC_FINAL)/final_rc_fast.spef $(REVC_ROUND_HOOKS) \
    $(REVB_ROUND)/check_timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revc FLOW_OUT=$(REVC_FINAL) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_STAGE=revc_check FLOW_HOOKS=$(REVC_ROUND_HOOKS) DEC_PORT_NS=$(REVC_DEC_PORT_NS) \
	CHECK_LAYOUT=$(REVC_FINAL)/final CHECK_REPORT=$@ \
	  $(PNR) -exit $(REVB_ROUND)/check_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^(pass|FAIL) ' $@

$(REVC_FINAL)/final.gds.sum: $(REVC_FINAL)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(REVC_FINAL)/final.gds: $(REVC_FINAL)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(REVC_FINAL)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(REVC_FINAL)/final_gds.log 2>&1 || { tail -5 $(REVC_FINAL)/final_gds.log; exit 1; }

$(REVC_FINAL)/final.png: $(REVC_FINAL)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(REVC_FINAL)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(REVC_FINAL)/final_image.log 2>&1

.PHONY: revc-round revc-log-check
revc-round: $(REVC_FINAL)/final.gds $(REVC_FINAL)/final_timing.rpt

revc-log-check: $(REVC_FINAL)/final.odb
	tools/check_flow_log.sh $(REVC_FINAL)/revc_timing.log
