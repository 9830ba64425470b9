# Release 1.2's functional ECO on revision A's release 1.1 database; included by the top Makefile
#
# The patch in eco/ is applied to a copy of the RTL, testbench and tests, the
# copy is synthesized with the project's synthesis script, the changed cones
# are found against release 1.1's synthesized netlist, and the layout tool
# patches them into release 1.1's final database (stage 1), then repairs
# timing on the extracted wires (stage 2).

UCI_BUILD ?= build/uci
UCI_SRC = $(UCI_BUILD)/src
UCI_SYNTH = $(UCI_BUILD)/synth
UCI_OUT ?= $(UCI_BUILD)/flow
UCI_PATCH = eco/rdm_uci.patch
UCI_DESIGN = designs/rdm_uci.json
UCI_NETLIST = $(UCI_SYNTH)/rdm.v
UCI_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UCI_HOOKS = tools/pnr_hooks_uci.tcl
UCI_COPIED = design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tests/*.f tests/unit/*)

.PHONY: uci-src uci-synth uci uci-log-check

uci-src: $(UCI_SRC)/applied
uci-synth: $(UCI_NETLIST)
uci: $(UCI_OUT)/final.gds $(UCI_OUT)/final.png

# The patched copy: released rtl/, tb/ and tests/ with the patch applied
$(UCI_SRC)/applied.sum: $(UCI_PATCH) $(UCI_COPIED) FORCE
	$(inputs_sum)
$(UCI_SRC)/applied: $(UCI_SRC)/applied.sum
	rm -rf $(UCI_SRC)/rtl $(UCI_SRC)/tb $(UCI_SRC)/tests
	mkdir -p $(UCI_SRC)
	cp -r rtl tb tests design.json $(UCI_SRC)/
	patch -d $(UCI_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(UCI_PATCH) > $(UCI_SRC)/patch.log
	cp $(UCI_PATCH) $@

# The patched RTL through the project's synthesis script, in a make of its own
# whose synthesis rule builds this netlist
ifndef UCI_SYNTHESIS
$(UCI_NETLIST): $(UCI_SRC)/applied $(UCI_DESIGN) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(UCI_DESIGN) SYNTH_DIR=$(UCI_SYNTH) UCI_SYNTHESIS=1
endif

# Changed cones against release 1.1's synthesized netlist
$(UCI_OUT)/patch.tcl: $(NETLIST) $(UCI_NETLIST) scripts/eco_cones.py
	@mkdir -p $(UCI_OUT)
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(UCI_NETLIST) --liberty $(UCI_LIBERTY) \
	  --out $(UCI_OUT)/patch.json --tcl $@ > $(UCI_OUT)/patch.log 2>&1 || { tail -5 $(UCI_OUT)/patch.log; exit 1; }
	tail -1 $(UCI_OUT)/patch.log

# $(call uci_pnr,SCRIPT,STAGE NAME,MORE ENVIRONMENT)
define uci_pnr
	@mkdir -p $(UCI_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(UCI_OUT) FLOW_NETLIST=$(UCI_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=$(2) FLOW_HOOKS=$(UCI_HOOKS) $(3) \
	  $(PNR) -exit $(1) > $(UCI_OUT)/$(2).log 2>&1 \
	  || { tail -20 $(UCI_OUT)/$(2).log; exit 1; }
endef

$(UCI_OUT)/1_route.sum: $(FLOW_OUT)/final.odb $(UCI_OUT)/patch.tcl $(FLOW_LIB) $(UCI_HOOKS) flow/rdm_uci/eco.tcl FORCE
	$(inputs_sum)
$(UCI_OUT)/1_route.odb: $(UCI_OUT)/1_route.sum
	$(call uci_pnr,flow/rdm_uci/eco.tcl,uci_eco,ECO_START=$(FLOW_OUT)/final.odb ECO_PATCH=$(UCI_OUT)/patch.tcl)
$(UCI_OUT)/1_route.def: $(UCI_OUT)/1_route.odb
	@test -f $@

$(UCI_OUT)/1_route_rc.sum: $(UCI_OUT)/1_route.def flow/lib/extract.tcl flow/$(DESIGN)/setup.tcl FORCE
	$(inputs_sum)
$(UCI_OUT)/1_route_rc_fast.spef: $(UCI_OUT)/1_route_rc.sum
	EXTRACT_STEM=$(UCI_OUT)/1_route $(EXTRACT) > $(UCI_OUT)/1_route_rc.log 2>&1 \
	  || { tail -20 $(UCI_OUT)/1_route_rc.log; exit 1; }
	@test -f $@

$(UCI_OUT)/2_timing.sum: $(UCI_OUT)/1_route.odb $(UCI_OUT)/1_route_rc_fast.spef $(FLOW_LIB) $(UCI_HOOKS) \
    flow/rdm_uci/timing.tcl $(wildcard flow/rdm_uci/timer.tcl) scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(UCI_OUT)/2_timing.odb: $(UCI_OUT)/2_timing.sum
	$(call uci_pnr,flow/rdm_uci/timing.tcl,uci_timing)

$(UCI_OUT)/final.def $(UCI_OUT)/final.v $(UCI_OUT)/final.odb: $(UCI_OUT)/2_timing.odb
	@test -f $@

$(UCI_OUT)/final.gds.sum: $(UCI_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(UCI_OUT)/final.gds: $(UCI_OUT)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(UCI_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(UCI_OUT)/final_gds.log 2>&1 || { tail -5 $(UCI_OUT)/final_gds.log; exit 1; }

$(UCI_OUT)/final.png: $(UCI_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(UCI_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(UCI_OUT)/final_image.log 2>&1

uci-log-check: $(UCI_OUT)/2_timing.odb
	tools/check_flow_log.sh $(UCI_OUT)/uci_eco.log $(UCI_OUT)/uci_timing.log
