# One subframe at the field's symbol spacing: its bench on the RTL of a
# patched copy and on a final netlist, the power of that layout over the
# subframe, and revision C's abstract held to its pin table; included by the
# top Makefile after tools/id.mk, which gives ID_SRC

FIELD_OUT ?= build/field
# The ID copy by default; the power copy is build/power/src
FIELD_SRC ?= $(ID_SRC)
FIELD_LAYOUT ?= build/revc/final
FIELD_THREADS := 4
FIELD_BENCH = tests/field/rdm_field_tb.sv
FIELD_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FIELD_LIBERTY := $(FIELD_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FIELD_SRAM_MODELS := $(FIELD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FIELD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
FIELD_VERILATOR = verilator --binary --timing -Wno-fatal -j $(FIELD_THREADS) --timescale 1ns/1ps --top-module rdm_field_tb
FIELD_GATE = $(FIELD_OUT)/gate
# The netlist starts from random values, and both runs of one figure must repeat each other
FIELD_GATE_ARGS = +verilator+rand+reset+2 +verilator+seed+1
FIELD_SCOPE = rdm_field_tb/dut
# Share of connected cell pins that may lack the simulation's activity. The
# SRAM outputs and the registers behind them, which the power engine cannot
# reach, are 0.6% of revision C's pins.
FIELD_UNANNOTATED_BOUND = 0.01

# The layout's own typical parasitics where it has them, else extracted here
FIELD_SPEF ?= $(or $(wildcard $(FIELD_LAYOUT)/final_typ.spef $(FIELD_LAYOUT)/final_rc_typ.spef),$(FIELD_OUT)/final_typ.spef)

# Rebuilt when the content of its inputs changes, not their dates
define field_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: field-bench field-power

# Bench on the copy's RTL: its file list with the field bench as the top
$(FIELD_OUT)/rtl/sources.f: $(FIELD_SRC)/applied $(FIELD_BENCH) FORCE
	@mkdir -p $(@D)
	{ grep '^+' $(FIELD_SRC)/tests/rdm_tb.f; \
	  grep -v -e '^+' -e '^tb/rdm_tb.sv$$' $(FIELD_SRC)/tests/rdm_tb.f | sed -e 's|^rtl/|$(FIELD_SRC)/rtl/|' -e 's|^tb/|$(FIELD_SRC)/tb/|'; \
	  echo $(FIELD_BENCH); } > $@
	@grep -q '/rtl/rdm.sv$$' $@

field-bench: $(FIELD_OUT)/rtl/sources.f
	$(FIELD_VERILATOR) -Mdir $(FIELD_OUT)/rtl/obj -o rdm_field_tb -f $< > $(FIELD_OUT)/rtl/build.log 2>&1 \
	  || { tail -20 $(FIELD_OUT)/rtl/build.log; exit 1; }
	@start=$$(date +%s.%N); $(FIELD_OUT)/rtl/obj/rdm_field_tb > $(FIELD_OUT)/rtl/run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -E '^(ERROR|INFO|FIELD)' $(FIELD_OUT)/rtl/run.log; \
	  printf 'field-bench: %s, %.1f s\n' $(FIELD_SRC) $$seconds; \
	  grep -q '^FIELD PASS$$' $(FIELD_OUT)/rtl/run.log

# The bench must reject a broken descrambler
.PHONY: test-field-bench
test-field-bench: $(FIELD_SRC)/applied
	tests/field/bad_descrambler.sh $(FIELD_SRC)

# Bench on the final netlist, with cell models from the typical Liberty. The
# clock gate's Liberty gives no function, so it takes the testbench's model.
# Fill and decoupling cells have no pins and are left out.
$(FIELD_GATE)/inputs.sum: $(FIELD_SRC)/applied FORCE
	$(call field_sum,$(FIELD_LAYOUT)/final.v $(FIELD_BENCH) $(FIELD_SRC)/tb/rdm_model_pkg.sv tb/models/sg13g2_slgcp_1.v \
	  $(FIELD_LIBERTY) $(FIELD_SRAM_MODELS))

$(FIELD_GATE)/obj/rdm_field_tb: $(FIELD_GATE)/inputs.sum
	sed -E '/^ sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$$/d' $(FIELD_LAYOUT)/final.v > $(FIELD_GATE)/netlist.v
	yosys -q -p "read_liberty -ignore_miss_func $(FIELD_LIBERTY); write_verilog -noattr $(FIELD_GATE)/cells.v" \
	  > $(FIELD_GATE)/cells.log 2>&1
	$(FIELD_VERILATOR) +define+FUNCTIONAL +define+FIELD_SAIF --trace-saif --trace-underscore \
	  --x-assign unique --x-initial unique -Mdir $(FIELD_GATE)/obj -o rdm_field_tb \
	  $(FIELD_GATE)/cells.v tb/models/sg13g2_slgcp_1.v $(FIELD_SRAM_MODELS) $(FIELD_SRC)/tb/rdm_model_pkg.sv \
	  $(FIELD_GATE)/netlist.v $(FIELD_BENCH) > $(FIELD_GATE)/build.log 2>&1 \
	  || { tail -20 $(FIELD_GATE)/build.log; exit 1; }

# The window's activity is the difference of two runs from the same start,
# one stopped where the window opens and one where it closes, because the
# simulator's SAIF counts from time zero
$(FIELD_GATE)/window.saif: $(FIELD_GATE)/obj/rdm_field_tb scripts/field_saif.py
	rm -f $@ $(FIELD_GATE)/start.saif $(FIELD_GATE)/end.saif
	cd $(FIELD_GATE) && obj/rdm_field_tb $(FIELD_GATE_ARGS) +stop=start +saif=start.saif > start.log 2>&1
	grep -q '^FIELD STOP' $(FIELD_GATE)/start.log || { tail -20 $(FIELD_GATE)/start.log; exit 1; }
	@start=$$(date +%s.%N); cd $(FIELD_GATE) && obj/rdm_field_tb $(FIELD_GATE_ARGS) +saif=end.saif > run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -E '^(ERROR|INFO|FIELD)' run.log; \
	  printf 'field-power: netlist simulation %.1f s\n' $$seconds; \
	  grep -q '^FIELD PASS$$' run.log
	python3 scripts/field_saif.py --start $(FIELD_GATE)/start.saif --end $(FIELD_GATE)/end.saif \
	  --log $(FIELD_GATE)/run.log --scope $(FIELD_SCOPE) --out $@.new
	mv $@.new $@

# Typical parasitics of the layout, extracted once for each final DEF
$(FIELD_OUT)/layout.sum: FORCE
	$(call field_sum,$(FIELD_LAYOUT)/final.def)

$(FIELD_OUT)/final_typ.spef: $(FIELD_OUT)/layout.sum scripts/field_extract.tcl
	FIELD_DESIGN=$(DESIGN) FIELD_LAYOUT=$(FIELD_LAYOUT) FIELD_SPEF=$@.new FIELD_THREADS=$(FIELD_THREADS) \
	  openroad -no_init -exit scripts/field_extract.tcl > $(FIELD_OUT)/extract.log 2>&1 \
	  || { tail -20 $(FIELD_OUT)/extract.log; exit 1; }
	mv $@.new $@

field-power: $(FIELD_GATE)/window.saif $(FIELD_SPEF) $(FIELD_OUT)/layout.sum scripts/field_power.tcl
	FIELD_DESIGN=$(DESIGN) FIELD_LAYOUT=$(FIELD_LAYOUT) FIELD_SPEF=$(FIELD_SPEF) FIELD_SAIF=$< \
	FIELD_SCOPE=$(FIELD_SCOPE) FIELD_SDC=$(SDC) FIELD_UNANNOTATED_BOUND=$(FIELD_UNANNOTATED_BOUND) \
	FIELD_OUT=$(FIELD_OUT) FIELD_THREADS=$(FIELD_THREADS) openroad -no_init -exit scripts/field_power.tcl > $(FIELD_OUT)/power.log 2>&1 \
	  || { tail -20 $(FIELD_OUT)/power.log; exit 1; }
	@grep -E '^(field_power|  unannotated|group|clock network|registers|combinational|macros|total|FIGURE)' \
	  $(FIELD_OUT)/power.log
	@grep -q '^FIGURE field_power_mw ' $(FIELD_OUT)/power.log

# Revision C's pin shapes as released in 1.4, the contract of the derivative's top level
LEF_PINS_TABLE = doc/pins_revC_lef.csv
LEF_PINS_LEF ?= build/views/revC/$(DESIGN).lef

.PHONY: check-lef-pins-revC test-lef-pins-check lef-pins-table-revC
check-lef-pins-revC: $(LEF_PINS_LEF) scripts/lef_pins.py
	python3 scripts/lef_pins.py $(LEF_PINS_LEF) --compare $(LEF_PINS_TABLE)

test-lef-pins-check: $(LEF_PINS_LEF) scripts/lef_pins.py
	tests/lef_pins/moved_pin.sh $(LEF_PINS_LEF) $(LEF_PINS_TABLE) $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The table is written once, from release 1.4's abstract, which LEF_PINS_LEF must then name
lef-pins-table-revC: $(LEF_PINS_LEF) scripts/lef_pins.py
	python3 scripts/lef_pins.py $(LEF_PINS_LEF) --write $(LEF_PINS_TABLE) --source "release 1.4's revision C abstract"
