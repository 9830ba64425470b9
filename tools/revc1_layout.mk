# Revision C1: the change put into revision C's final layout in metal alone;
# included by the top Makefile after tools/revc.mk and tools/revc1.mk
#
# scripts/eco_change.py proves the change (flow/rdm_revc1/change.json)
# against the C1 copy's synthesis and writes the layout tool's patch, the
# layout tool connects the spares (stage 1), the changed nets alone are routed
# with every other net held (stage 2), and their wiring is spliced into stage
# 1's DEF, from which the final database is read.

REVC1_FINAL = $(REVC1_BUILD)/final
REVC1_CHANGE = flow/rdm_revc1/change.json
REVC1_HOOKS = $(REVC_ROUND_HOOKS)

.PHONY: revc1 revc1-change revc1-log-check

revc1: $(REVC1_FINAL)/final.gds $(REVC1_FINAL)/final.png $(REVC1_FINAL)/final_timing.rpt
revc1-change: $(REVC1_FINAL)/patch.tcl

# $(call revc1_pnr,SCRIPT,STAGE NAME,MORE ENVIRONMENT)
define revc1_pnr
	@mkdir -p $(REVC1_FINAL)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(REVC1_FINAL) FLOW_NETLIST=$(REVC1_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=$(2) FLOW_HOOKS=$(REVC1_HOOKS) $(3) \
	  $(PNR) -exit $(1) > $(REVC1_FINAL)/$(2).log 2>&1 \
	  || { tail -20 $(REVC1_FINAL)/$(2).log; exit 1; }
endef

$(REVC1_FINAL)/patch.tcl: $(REVC_FINAL)/final.v $(REVC_FINAL)/final.def $(REVC1_NETLIST) $(POWER_NETLIST) $(REVC1_CHANGE) \
    scripts/eco_change.py scripts/eco_cones.py scripts/eco_spares.py
	@mkdir -p $(REVC1_FINAL)
	python3 scripts/eco_change.py --old $(REVC_FINAL)/final.v --new $(REVC1_NETLIST) --base $(POWER_NETLIST) \
	  --def $(REVC_FINAL)/final.def --liberty $(UCI_LIBERTY) --change $(REVC1_CHANGE) \
	  --report $(REVC1_FINAL)/change.rpt --tcl $@.new > $(REVC1_FINAL)/change.log 2>&1 \
	  || { tail -20 $(REVC1_FINAL)/change.log; exit 1; }
	mv $@.new $@
	cat $(REVC1_FINAL)/change.rpt

$(REVC1_FINAL)/1_patch.sum: $(REVC_FINAL)/final.odb $(REVC1_FINAL)/patch.tcl $(FLOW_LIB) flow/rdm_revc1/patch.tcl flow/rdm_spares/marks.tcl FORCE
	$(inputs_sum)
$(REVC1_FINAL)/1_patch.def: $(REVC1_FINAL)/1_patch.sum
	$(call revc1_pnr,flow/rdm_revc1/patch.tcl,revc1_patch,PATCH_START=$(REVC_FINAL)/final.odb \
	  PATCH_FILE=$(REVC1_FINAL)/patch.tcl PATCH_NEW_PREFIX=eco_c1_)

$(REVC1_FINAL)/2_route.sum: $(REVC1_FINAL)/1_patch.def $(FLOW_LIB) flow/rdm_revc1/route.tcl flow/rdm_spares/held_route.tcl FORCE
	$(inputs_sum)
$(REVC1_FINAL)/2_route_held.def: $(REVC1_FINAL)/2_route.sum
	$(call revc1_pnr,flow/rdm_revc1/route.tcl,revc1_route,HELD_DEF=$(REVC1_FINAL)/1_patch.def \
	  HELD_ROUTE_FILE=$(REVC1_FINAL)/1_patch_nets.txt HELD_TOP_LAYER=Metal3 HELD_OUT=$@ \
	  HELD_REGION_FILE=$(REVC1_FINAL)/1_patch_cells.txt HELD_REGION_MARGIN=150)

$(REVC1_FINAL)/final.def: $(REVC1_FINAL)/1_patch.def $(REVC1_FINAL)/2_route_held.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --base $(REVC1_FINAL)/1_patch.def --routed $(REVC1_FINAL)/2_route_held.def \
	  --nets $$(cat $(REVC1_FINAL)/1_patch_nets.txt) --out $@

$(REVC1_FINAL)/final.sum: $(REVC1_FINAL)/final.def $(REVC1_FINAL)/1_patch.def $(FLOW_LIB) flow/rdm_spares/final.tcl \
    flow/rdm_spares/marks.tcl FORCE
	$(inputs_sum)
$(REVC1_FINAL)/final.odb: $(REVC1_FINAL)/final.sum
	$(call revc1_pnr,flow/rdm_spares/final.tcl,revc1_final,FINAL_DEF=$(REVC1_FINAL)/final.def FINAL_MARKS=$(REVC1_FINAL)/marks.txt)
$(REVC1_FINAL)/final.v: $(REVC1_FINAL)/final.odb
	@test -f $@

$(REVC1_FINAL)/final.gds.sum: $(REVC1_FINAL)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(REVC1_FINAL)/final.gds: $(REVC1_FINAL)/final.gds.sum $(REVC1_FINAL)/final.odb
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(REVC1_FINAL)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(REVC1_FINAL)/final_gds.log 2>&1 || { tail -5 $(REVC1_FINAL)/final_gds.log; exit 1; }

$(REVC1_FINAL)/final.png: $(REVC1_FINAL)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(REVC1_FINAL)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(REVC1_FINAL)/final_image.log 2>&1

# The layout on its own extraction, timed as revision C's round gate times it
$(eval $(call revb_extract,$(REVC1_FINAL)))

$(REVC1_FINAL)/final_timing.rpt: $(REVC1_FINAL)/final.odb $(REVC1_FINAL)/final_rc_fast.spef $(REVC1_HOOKS) \
    $(REVB_ROUND)/check_timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revc FLOW_OUT=$(REVC1_FINAL) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_STAGE=revc1_check FLOW_HOOKS=$(REVC1_HOOKS) DEC_PORT_NS=$(REVC_DEC_PORT_NS) \
	CHECK_LAYOUT=$(REVC1_FINAL)/final CHECK_REPORT=$@ \
	  $(PNR) -exit $(REVB_ROUND)/check_timing.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^(pass|FAIL) ' $@

revc1-log-check: $(REVC1_FINAL)/final.odb
	tools/check_flow_log.sh $(REVC1_FINAL)/revc1_patch.log $(REVC1_FINAL)/revc1_route.log $(REVC1_FINAL)/revc1_final.log
