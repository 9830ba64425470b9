# Synthesis of the block from the RTL file list in design.json

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/rdm/synth
SYNTH_SDC ?= constraints/rdm.sdc
SYNTH_THREADS := 4
SYNTH_CLOCK_GATING ?= 0

design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))

SYNTH_TOP := $(call design_field,top)
SYNTH_FILES := $(call design_field,files)
SYNTH_INCLUDE := $(call design_field,inc)
SYNTH_NETLIST := $(SYNTH_DIR)/rdm.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk
	@test -n "$(SYNTH_TOP)" -a -n "$(SYNTH_FILES)" || { echo "$(DESIGN_JSON) names no top or files"; exit 1; }
	@test "$(SYNTH_TOP)" = rdm || { echo "$(DESIGN_JSON) names top $(SYNTH_TOP), not rdm"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_INCLUDE="$(SYNTH_INCLUDE)" SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/synth_area.txt
