# Release 1.3's ID change as a metal-only ECO on the spares layout; included by the top Makefile
#
# The changed register inputs are found against the spares layout's netlist
# and mapped onto spare cells (scripts/eco_spares.py), the layout tool
# connects them and cuts their ties (stage 1), the changed nets alone are
# routed with every other net held (stage 2), and their wiring is spliced
# into stage 1's DEF, from which the final database is read.

ID_BUILD ?= build/id
ID_OUT ?= $(ID_BUILD)/flow
ID_NETLIST ?= $(ID_BUILD)/synth/rdm.v
ID_REGION = hrdata

.PHONY: id id-log-check

id: $(ID_OUT)/final.gds $(ID_OUT)/final.png

# $(call id_pnr,SCRIPT,STAGE NAME,MORE ENVIRONMENT)
define id_pnr
	@mkdir -p $(ID_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(ID_OUT) FLOW_NETLIST=$(ID_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=$(2) FLOW_HOOKS=$(SPARES_HOOKS) $(3) \
	  $(PNR) -exit $(1) > $(ID_OUT)/$(2).log 2>&1 \
	  || { tail -20 $(ID_OUT)/$(2).log; exit 1; }
endef

$(ID_OUT)/patch.tcl: $(SPARES_OUT)/final.v $(SPARES_OUT)/final.def $(ID_NETLIST) scripts/eco_spares.py scripts/eco_cones.py
	@mkdir -p $(ID_OUT)
	python3 scripts/eco_spares.py --old $(SPARES_OUT)/final.v --new $(ID_NETLIST) --def $(SPARES_OUT)/final.def \
	  --liberty $(UCI_LIBERTY) --region $(ID_REGION) --out $(ID_OUT)/patch.json --tcl $@ \
	  > $(ID_OUT)/patch.log 2>&1 || { tail -5 $(ID_OUT)/patch.log; exit 1; }
	cat $(ID_OUT)/patch.log

$(ID_OUT)/1_patch.sum: $(SPARES_OUT)/final.odb $(ID_OUT)/patch.tcl $(FLOW_LIB) flow/rdm_id/patch.tcl flow/rdm_spares/marks.tcl FORCE
	$(inputs_sum)
$(ID_OUT)/1_patch.def: $(ID_OUT)/1_patch.sum
	$(call id_pnr,flow/rdm_id/patch.tcl,id_patch,ID_START=$(SPARES_OUT)/final.odb ID_PATCH=$(ID_OUT)/patch.tcl)

$(ID_OUT)/2_route.sum: $(ID_OUT)/1_patch.def $(FLOW_LIB) flow/rdm_spares/route.tcl flow/rdm_spares/held_route.tcl FORCE
	$(inputs_sum)
$(ID_OUT)/2_route_held.def: $(ID_OUT)/2_route.sum
	$(call id_pnr,flow/rdm_spares/route.tcl,id_route,HELD_DEF=$(ID_OUT)/1_patch.def \
	  HELD_ROUTE_FILE=$(ID_OUT)/1_patch_nets.txt HELD_TOP_LAYER=Metal3 HELD_OUT=$@)

$(ID_OUT)/final.def: $(ID_OUT)/1_patch.def $(ID_OUT)/2_route_held.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --base $(ID_OUT)/1_patch.def --routed $(ID_OUT)/2_route_held.def \
	  --nets $$(cat $(ID_OUT)/1_patch_nets.txt) --out $@

$(ID_OUT)/final.sum: $(ID_OUT)/final.def $(ID_OUT)/1_patch.def $(FLOW_LIB) flow/rdm_spares/final.tcl flow/rdm_spares/marks.tcl FORCE
	$(inputs_sum)
$(ID_OUT)/final.odb: $(ID_OUT)/final.sum
	$(call id_pnr,flow/rdm_spares/final.tcl,id_final,FINAL_DEF=$(ID_OUT)/final.def FINAL_MARKS=$(ID_OUT)/marks.txt)
$(ID_OUT)/final.v: $(ID_OUT)/final.odb
	@test -f $@

$(ID_OUT)/final.gds.sum: $(ID_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(ID_OUT)/final.gds: $(ID_OUT)/final.gds.sum $(ID_OUT)/final.odb
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(ID_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(ID_OUT)/final_gds.log 2>&1 || { tail -5 $(ID_OUT)/final_gds.log; exit 1; }

$(ID_OUT)/final.png: $(ID_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(ID_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(ID_OUT)/final_image.log 2>&1

# Timing of the ECO's layout on its own extraction, with the corrected timer
$(ID_OUT)/final_rc_fast.spef: $(ID_OUT)/final.def flow/lib/extract.tcl
	EXTRACT_STEM=$(ID_OUT)/final $(EXTRACT) > $(ID_OUT)/final_rc.log 2>&1 || { tail -20 $(ID_OUT)/final_rc.log; exit 1; }

id-log-check: $(ID_OUT)/final.odb
	tools/check_flow_log.sh $(ID_OUT)/id_patch.log $(ID_OUT)/id_route.log $(ID_OUT)/id_final.log
