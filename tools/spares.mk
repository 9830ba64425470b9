# Release 1.3's spare cells, as a placement ECO on release 1.2's revision A; included by the top Makefile
#
# Stage 1 places the spares and their tie cells in the layout tool, stage 2
# routes only the tie nets with every other net held as special wiring, and
# the routed tie nets are spliced into stage 1's DEF, from which the final
# database is read.

SPARES_OUT ?= build/spares/flow
SPARES_PLAN = flow/rdm_spares/plan.json
SPARES_HOOKS = tools/pnr_hooks_uci.tcl

.PHONY: spares spares-log-check

spares: $(SPARES_OUT)/final.gds $(SPARES_OUT)/final.png

# $(call spares_pnr,SCRIPT,STAGE NAME,MORE ENVIRONMENT)
define spares_pnr
	@mkdir -p $(SPARES_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(SPARES_OUT) FLOW_NETLIST=$(UCI_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=$(2) FLOW_HOOKS=$(SPARES_HOOKS) $(3) \
	  $(PNR) -exit $(1) > $(SPARES_OUT)/$(2).log 2>&1 \
	  || { tail -20 $(SPARES_OUT)/$(2).log; exit 1; }
endef

$(SPARES_OUT)/1_place.sum: $(UCI_OUT)/final.odb $(SPARES_PLAN) $(FLOW_LIB) $(SPARES_HOOKS) flow/rdm_spares/place.tcl flow/rdm_spares/marks.tcl \
    scripts/spare_plan.py scripts/spare_sites.py FORCE
	$(inputs_sum)
$(SPARES_OUT)/1_place.def: $(SPARES_OUT)/1_place.sum
	$(call spares_pnr,flow/rdm_spares/place.tcl,spares_place,SPARES_START=$(UCI_OUT)/final.odb SPARES_PLAN=$(SPARES_PLAN))

$(SPARES_OUT)/2_route.sum: $(SPARES_OUT)/1_place.def $(FLOW_LIB) flow/rdm_spares/route.tcl flow/rdm_spares/held_route.tcl FORCE
	$(inputs_sum)
$(SPARES_OUT)/2_route_held.def: $(SPARES_OUT)/2_route.sum
	$(call spares_pnr,flow/rdm_spares/route.tcl,spares_route,HELD_DEF=$(SPARES_OUT)/1_place.def \
	  HELD_ROUTE_NETS='spare_*_tie_*' HELD_TOP_LAYER=Metal3 HELD_OUT=$@)

$(SPARES_OUT)/final.def: $(SPARES_OUT)/1_place.def $(SPARES_OUT)/2_route_held.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --base $(SPARES_OUT)/1_place.def --routed $(SPARES_OUT)/2_route_held.def \
	  --nets 'spare_*_tie_*' --out $@

$(SPARES_OUT)/final.sum: $(SPARES_OUT)/final.def $(SPARES_OUT)/1_place.def $(FLOW_LIB) flow/rdm_spares/final.tcl flow/rdm_spares/marks.tcl FORCE
	$(inputs_sum)
$(SPARES_OUT)/final.odb: $(SPARES_OUT)/final.sum
	$(call spares_pnr,flow/rdm_spares/final.tcl,spares_final,FINAL_DEF=$(SPARES_OUT)/final.def FINAL_MARKS=$(SPARES_OUT)/marks.txt)
$(SPARES_OUT)/final.v: $(SPARES_OUT)/final.odb
	@test -f $@

$(SPARES_OUT)/final.gds.sum: $(SPARES_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(SPARES_OUT)/final.gds: $(SPARES_OUT)/final.gds.sum $(SPARES_OUT)/final.odb
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(SPARES_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(SPARES_OUT)/final_gds.log 2>&1 || { tail -5 $(SPARES_OUT)/final_gds.log; exit 1; }

$(SPARES_OUT)/final.png: $(SPARES_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(SPARES_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(SPARES_OUT)/final_image.log 2>&1

spares-log-check: $(SPARES_OUT)/final.odb
	tools/check_flow_log.sh $(SPARES_OUT)/spares_place.log $(SPARES_OUT)/spares_route.log $(SPARES_OUT)/spares_final.log
