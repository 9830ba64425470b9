# Revision D's setup round on the extraction of its timing ECO's layout, with
# revision B's round and gate and revision D's own moves ahead of repair;
# included by the top Makefile after mk/revd.mk. Its folder REVD_FINAL holds
# revision D's final layout.

REVD_ROUND_HOOKS = $(UCI_HOOKS)
REVD_DEC_PORT_NS := 4.3

ifneq ($(FLOW_OUT),$(REVD_OUT))
$(eval $(call revb_extract,$(REVD_OUT)))
endif
$(eval $(call revb_extract,$(REVD_FINAL)))

$(REVD_FINAL)/timing.sum: $(REVD_OUT)/final.odb $(REVD_OUT)/final_rc_fast.spef $(FLOW_LIB) flow/rdm_revd/setup.tcl \
    $(REVD_ROUND_HOOKS) flow/rdm_revd/round.tcl flow/rdm_revc/round_drivers.tcl $(REVB_ROUND)/timing.tcl \
    $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(REVD_FINAL)/final.odb: $(REVD_FINAL)/timing.sum
	@mkdir -p $(REVD_FINAL)
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revd FLOW_OUT=$(REVD_FINAL) FLOW_NETLIST=$(REVD_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=revd_timing FLOW_HOOKS=$(REVD_ROUND_HOOKS) DEC_PORT_NS=$(REVD_DEC_PORT_NS) \
	ROUND_START=$(REVD_OUT)/final ROUND_NAME="revision D round" ROUND_STEM=revd_timing \
	ROUND_PRE_REPAIR=flow/rdm_revd/round.tcl \
	  $(PNR) -exit $(REVB_ROUND)/timing.tcl > $(REVD_FINAL)/revd_timing.log 2>&1 \
	  || { tail -20 $(REVD_FINAL)/revd_timing.log; exit 1; }

$(REVD_FINAL)/final.def $(REVD_FINAL)/final.v: $(REVD_FINAL)/final.odb
	@test -f $@

# The round's gate on the final layout, extracted again
$(REVD_FINAL)/final_timing.rpt: $(REVD_FINAL)/final.odb $(REVD_FINAL)/final_rc_fast.spef $(REVD_ROUND_HOOKS) \
    $(REVB_ROUND)/check_timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revd FLOW_OUT=$(REVD_FINAL) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_STAGE=revd_check FLOW_HOOKS=$(REVD_ROUND_HOOKS) DEC_PORT_NS=$(REVD_DEC_PORT_NS) \
	CHECK_LAYOUT=$(REVD_FINAL)/final CHECK_REPORT=$@ \
	  $(PNR) -exit $(REVB_ROUND)/check_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^(pass|FAIL) ' $@

$(REVD_FINAL)/final.gds.sum: $(REVD_FINAL)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(REVD_FINAL)/final.gds: $(REVD_FINAL)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(REVD_FINAL)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(REVD_FINAL)/final_gds.log 2>&1 || { tail -5 $(REVD_FINAL)/final_gds.log; exit 1; }

$(REVD_FINAL)/final.png: $(REVD_FINAL)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(REVD_FINAL)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(REVD_FINAL)/final_image.log 2>&1

.PHONY: revd revd-round revd-log-check
revd: revd-round $(REVD_FINAL)/final.png
revd-round: $(REVD_FINAL)/final.gds $(REVD_FINAL)/final_timing.rpt

revd-log-check: $(REVD_FINAL)/final.odb
	tools/check_flow_log.sh $(REVD_FINAL)/revd_timing.log
