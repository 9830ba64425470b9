# Revision B: the decoder port ECO on revision A's final database; included by the top Makefile
#
# Since release 1.2 revision A's final database is that of the functional ECO
# (tools/uci.mk). Release 1.1's revision B is built by its own commit.

REVB_OUT ?= $(BUILD)/revb
REVB_BASE ?= $(UCI_OUT)
REVB_DEC_PORT_NS := 4.3

.PHONY: revb revb-log-check

revb: $(REVB_OUT)/final.gds $(REVB_OUT)/final.png

# Revision A's hold ECO writes its final database beside the DEF
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.def
	@test -f $@

$(REVB_OUT)/final.sum: $(REVB_BASE)/final.odb $(FLOW_LIB) flow/$(DESIGN)/eco_revb.tcl scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(REVB_OUT)/final.odb: $(REVB_OUT)/final.sum
	@mkdir -p $(REVB_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(REVB_OUT) FLOW_NETLIST=$(UCI_NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(THREADS) FLOW_STAGE=eco_revb REVB_START=$(REVB_BASE)/final.odb DEC_PORT_NS=$(REVB_DEC_PORT_NS) \
	  $(PNR) -exit flow/$(DESIGN)/eco_revb.tcl > $(REVB_OUT)/eco_revb.log 2>&1 \
	  || { tail -20 $(REVB_OUT)/eco_revb.log; exit 1; }

$(REVB_OUT)/final.def $(REVB_OUT)/final.v: $(REVB_OUT)/final.odb
	@test -f $@

$(REVB_OUT)/final.gds.sum: $(REVB_OUT)/final.def scripts/merge_gds.py FORCE
	$(inputs_sum)
$(REVB_OUT)/final.gds: $(REVB_OUT)/final.gds.sum
	klayout -zz -r scripts/merge_gds.py -rd def_path=$(REVB_OUT)/final.def -rd gds_path=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LEF_FILES)" -rd cell_gds="$(CELL_GDS)" \
	  > $(REVB_OUT)/final_gds.log 2>&1 || { tail -5 $(REVB_OUT)/final_gds.log; exit 1; }

$(REVB_OUT)/final.png: $(REVB_OUT)/final.def scripts/route_image.tcl
	IMAGE_DEF=$(REVB_OUT)/final.def IMAGE_PNG=$@ $(ROUTE_IMAGE) > $(REVB_OUT)/final_image.log 2>&1

revb-log-check: $(REVB_OUT)/final.odb
	tools/check_flow_log.sh $(REVB_OUT)/eco_revb.log
