# Rules that run the layout tool; included by the top Makefile

PNR ?= laypnr

# $(call pnr,STAGE SCRIPT,LOG NAME)
define pnr
	@mkdir -p $(FLOW_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(NETLIST) \
	FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	  $(PNR) -exit $(1) > $(FLOW_OUT)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(2).log; exit 1; }
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl

$(FLOW_OUT)/1_floorplan.odb: $(NETLIST) $(SDC) $(FLOW_LIB) flow/$(DESIGN)/floorplan.tcl
	$(call pnr,flow/$(DESIGN)/floorplan.tcl,1_floorplan)

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/1_floorplan.odb flow/$(DESIGN)/pdn.tcl
	$(call pnr,flow/$(DESIGN)/pdn.tcl,2_pdn)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/2_pdn.odb flow/$(DESIGN)/place.tcl
	$(call pnr,flow/$(DESIGN)/place.tcl,3_place)

.PHONY: flow-log-check
flow-log-check: $(FLOW_OUT)/3_place.odb
	tools/check_flow_log.sh $(FLOW_OUT)/1_floorplan.log $(FLOW_OUT)/2_pdn.log $(FLOW_OUT)/3_place.log
