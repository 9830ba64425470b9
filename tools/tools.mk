# Rules that run the layout tool; included by the top Makefile

PNR ?= laypnr
PNR_HOOKS = tools/pnr_hooks.tcl

# Another implementation of the design (BLOCK) takes its settings from
# flow/BLOCK/setup.tcl and may name its own stage scripts, hooks of the
# timing ECO and files that its stages read
BLOCK ?= $(DESIGN)
STAGE_FLOORPLAN ?= flow/$(DESIGN)/floorplan.tcl
STAGE_PDN ?= flow/$(DESIGN)/pdn.tcl
STAGE_PLACE ?= flow/$(DESIGN)/place.tcl
STAGE_CLOCK ?= flow/$(DESIGN)/clock.tcl
STAGE_ROUTE ?= flow/$(DESIGN)/route.tcl
STAGE_ECO ?= flow/$(DESIGN)/hold_eco.tcl
ECO_HOOKS ?= $(PNR_HOOKS)
BLOCK_FILES ?=

# $(call pnr,STAGE SCRIPT,STAGE NAME[,HOOKS])
define pnr
	@mkdir -p $(FLOW_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=$(BLOCK) FLOW_OUT=$(FLOW_OUT) FLOW_NETLIST=$(NETLIST) \
	FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) FLOW_STAGE=$(2) FLOW_HOOKS=$(or $(3),$(PNR_HOOKS)) \
	  $(PNR) -exit $(1) > $(FLOW_OUT)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(2).log; exit 1; }
endef

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage keeps a checksum of its inputs (and of the tool and thread
# count) in STAGE.sum, which is rewritten only when it differs.
.PHONY: FORCE
FORCE:

define inputs_sum
	@mkdir -p $(dir $@)
	@{ echo "$(PNR) $(THREADS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl $(if $(filter-out $(DESIGN),$(BLOCK)),flow/$(BLOCK)/setup.tcl) \
  $(SDC) $(PNR_HOOKS) $(BLOCK_FILES)

$(FLOW_OUT)/1_floorplan.sum: $(NETLIST) $(FLOW_LIB) $(STAGE_FLOORPLAN) FORCE
	$(inputs_sum)
$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.sum
	$(call pnr,$(STAGE_FLOORPLAN),1_floorplan)

$(FLOW_OUT)/2_pdn.sum: $(FLOW_OUT)/1_floorplan.odb $(FLOW_LIB) $(STAGE_PDN) FORCE
	$(inputs_sum)
$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/2_pdn.sum
	$(call pnr,$(STAGE_PDN),2_pdn)

$(FLOW_OUT)/3_place.sum: $(FLOW_OUT)/2_pdn.odb $(FLOW_LIB) $(STAGE_PLACE) FORCE
	$(inputs_sum)
$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.sum
	$(call pnr,$(STAGE_PLACE),3_place)

$(FLOW_OUT)/4_cts.sum: $(FLOW_OUT)/3_place.odb $(FLOW_LIB) $(STAGE_CLOCK) scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.sum
	$(call pnr,$(STAGE_CLOCK),4_cts)

$(FLOW_OUT)/5_groute.sum: $(FLOW_OUT)/4_cts.odb $(FLOW_LIB) $(STAGE_ROUTE) FORCE
	$(inputs_sum)
$(FLOW_OUT)/5_groute.odb: $(FLOW_OUT)/5_groute.sum
	$(call pnr,$(STAGE_ROUTE),5_groute)

$(FLOW_OUT)/6_route.sum: $(FLOW_OUT)/5_groute.odb $(FLOW_LIB) $(STAGE_ROUTE) scripts/check_clock_tree.tcl FORCE
	$(inputs_sum)
$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_route.sum
	$(call pnr,$(STAGE_ROUTE),6_route)

$(FLOW_OUT)/7_eco.sum: $(FLOW_OUT)/6_route.odb $(ECO_SPEF) $(FLOW_LIB) $(STAGE_ECO) FORCE
	$(inputs_sum)
$(FLOW_OUT)/7_eco.odb: $(FLOW_OUT)/7_eco.sum
	$(call pnr,$(STAGE_ECO),7_eco,$(ECO_HOOKS))

# The hold ECO writes the final database, DEF and netlist too
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/7_eco.odb
	@test -f $@

.PHONY: flow-log-check layout-log-check
flow-log-check: $(FLOW_OUT)/3_place.odb
	tools/check_flow_log.sh $(FLOW_OUT)/1_floorplan.log $(FLOW_OUT)/2_pdn.log $(FLOW_OUT)/3_place.log

layout-log-check: $(FLOW_OUT)/7_eco.odb
	tools/check_flow_log.sh $(FLOW_OUT)/4_cts.log $(FLOW_OUT)/5_groute.log $(FLOW_OUT)/6_route.log $(FLOW_OUT)/7_eco.log
