# Revision B: the decoder port ECO on revision A's final database, then a
# setup round on its extracted wires; included by the top Makefile
#
# Since release 1.3 revision A's final database is that of the metal-only ECO
# (tools/id_layout.mk). Revision B of releases 1.1 and 1.2 is built by their own commits.
# REVB_BASE names the layout that revision B starts from, and nothing else
# does.

REVB_OUT ?= $(BUILD)/revb
REVB_BASE ?= $(ID_OUT)
REVB_PORT = $(REVB_OUT)/port
REVB_DEC_PORT_NS := 4.3
REVB_HOOKS = $(UCI_HOOKS)
REVB_ROUND = flow/rdm_revb

.PHONY: revb revb-log-check revb-timing-check test-revb-timing-check

revb: $(REVB_OUT)/final.gds $(REVB_OUT)/final.png $(REVB_OUT)/final_timing.rpt

# Revision A's hold ECO writes its final database beside the DEF
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.def
	@test -f $@

# The released port ECO, whose final.* in REVB_PORT is its routed layout
$(REVB_PORT)/final.sum: $(REVB_BASE)/final.odb $(FLOW_LIB) flow/$(DESIGN)/eco_revb.tcl scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(REVB_PORT)/final.odb: $(REVB_PORT)/final.sum
	@mkdir -p $(REVB_PORT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(REVB_PORT) FLOW_NETLIST=$(ID_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=eco_revb REVB_START=$(REVB_BASE)/final.odb DEC_PORT_NS=$(REVB_DEC_PORT_NS) \
	  $(PNR) -exit flow/$(DESIGN)/eco_revb.tcl > $(REVB_PORT)/eco_revb.log 2>&1 \
	  || { tail -20 $(REVB_PORT)/eco_revb.log; exit 1; }

$(REVB_PORT)/final.def $(REVB_PORT)/final.v: $(REVB_PORT)/final.odb
	@test -f $@

# $(call revb_extract,LAYOUT FOLDER)
define revb_extract
$(1)/final_rc.sum: $(1)/final.def flow/lib/extract.tcl flow/$(DESIGN)/setup.tcl FORCE
	$$(inputs_sum)
$(1)/final_rc_fast.spef: $(1)/final_rc.sum
	EXTRACT_STEM=$(1)/final $$(EXTRACT) > $(1)/final_rc.log 2>&1 \
	  || { tail -20 $(1)/final_rc.log; exit 1; }
	@test -f $(1)/final_rc_slow.spef
	@test -f $$@
endef
$(eval $(call revb_extract,$(REVB_PORT)))
$(eval $(call revb_extract,$(REVB_OUT)))

# Setup round on the port ECO's extracted wires
$(REVB_OUT)/timing.sum: $(REVB_PORT)/final.odb $(REVB_PORT)/final_rc_fast.spef $(FLOW_LIB) $(REVB_HOOKS) \
    $(REVB_ROUND)/timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(REVB_OUT)/final.odb: $(REVB_OUT)/timing.sum
	@mkdir -p $(REVB_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(REVB_OUT) FLOW_NETLIST=$(ID_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=revb_timing FLOW_HOOKS=$(REVB_HOOKS) \
	REVB_START=$(REVB_PORT)/final DEC_PORT_NS=$(REVB_DEC_PORT_NS) \
	  $(PNR) -exit $(REVB_ROUND)/timing.tcl > $(REVB_OUT)/revb_timing.log 2>&1 \
	  || { tail -20 $(REVB_OUT)/revb_timing.log; exit 1; }

$(REVB_OUT)/final.def $(REVB_OUT)/final.v: $(REVB_OUT)/final.odb
	@test -f $@

# The round's own gate: the final layout, extracted again, timed as the round
# times it, against the aims at both corners
# $(call revb_check,LAYOUT FOLDER,REPORT)
define revb_check
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(1) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	FLOW_STAGE=revb_check FLOW_HOOKS=$(REVB_HOOKS) DEC_PORT_NS=$(REVB_DEC_PORT_NS) \
	CHECK_LAYOUT=$(1)/final CHECK_REPORT=$(2) \
	  $(PNR) -exit $(REVB_ROUND)/check_timing.tcl > $(basename $(2)).log 2>&1
endef

$(REVB_OUT)/final_timing.rpt: $(REVB_OUT)/final.odb $(REVB_OUT)/final_rc_fast.spef $(REVB_HOOKS) \
    $(REVB_ROUND)/check_timing.tcl $(REVB_ROUND)/setup.tcl flow/rdm_uci/timer.tcl
	$(call revb_check,$(REVB_OUT),$@) || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^(pass|FAIL) ' $@

revb-timing-check: $(REVB_OUT)/final_timing.rpt

# The port ECO's layout, which has no setup round, misses the setup aim and
# must fail the gate
test-revb-timing-check: $(REVB_PORT)/final.odb $(REVB_PORT)/final_rc_fast.spef
	@if $(call revb_check,$(REVB_PORT),$(REVB_PORT)/final_timing.rpt); then \
	  echo "the round's gate passed the port ECO's layout"; exit 1; fi
	grep -E '^FAIL setup slow ' $(REVB_PORT)/final_timing.rpt
	@echo "the round's gate failed the port ECO's layout, as it should"

$(REVB_OUT)/final.gds.sum: $(REVB_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(REVB_OUT)/final.gds: $(REVB_OUT)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(REVB_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(REVB_OUT)/final_gds.log 2>&1 || { tail -5 $(REVB_OUT)/final_gds.log; exit 1; }

$(REVB_OUT)/final.png: $(REVB_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(REVB_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(REVB_OUT)/final_image.log 2>&1

revb-log-check: $(REVB_OUT)/final.odb
	tools/check_flow_log.sh $(REVB_PORT)/eco_revb.log $(REVB_OUT)/revb_timing.log
