# Power analysis of revision C's signed-off layout; included by the top
# Makefile after tools/tools.mk, tools/id.mk and mk/revc.mk
#
# The inputs are read where they lie and are never rebuilt from here: the
# sign-off output folder, the final layout with its extraction, and the
# layout's repair records. Each defaults to this checkout's build and can
# name another run's folders.

POWER_ANALYSIS_OUT ?= build/power_analysis
POWER_SIGNOFF ?= build/signoff/rdm_revc
POWER_DEF ?= $(POWER_SIGNOFF)/layout/final.def
POWER_LAYOUT ?= $(REVC_BUILD)/final
POWER_RECORDS ?= $(wildcard $(REVC_BUILD)/flow/*_repair.tsv) $(POWER_LAYOUT)/revc_timing_repair.tsv
POWER_THREADS := 4

# The RTL copy whose SRAM accesses are counted: the ID copy, which revision
# C was synthesized from
ACCESS_SRC ?= $(ID_SRC)
# core_clk's period of the count, ns: the bench's default unless a grade names another
ACCESS_PERIOD_NS ?= 8.695
ACCESS_OUT = $(POWER_ANALYSIS_OUT)/activity
ACCESS_MONITOR = tests/activity/sram_access_monitor.sv tests/activity/sram_access_bind.sv

.PHONY: power-analysis sram-accesses hold-paths test-power-analysis

# SRAM accesses over the locked testbench's workload, in Verilator with the
# monitor bound into the block
sram-accesses: $(POWER_ANALYSIS_OUT)/sram_accesses.csv

$(ACCESS_OUT)/rdm_tb: $(ACCESS_MONITOR) $(ACCESS_SRC)/applied
	@mkdir -p $(ACCESS_OUT)
	cd $(ACCESS_SRC) && verilator --binary --timing -Wno-fatal -j $(POWER_THREADS) --timescale 1ns/1ps \
	  --top-module rdm_tb -Mdir $(abspath $(ACCESS_OUT)) -o rdm_tb -f tests/rdm_tb.f \
	  $(abspath $(ACCESS_MONITOR)) > $(abspath $(ACCESS_OUT))/build.log 2>&1 \
	  || { tail -20 $(abspath $(ACCESS_OUT))/build.log; exit 1; }

# A run that goes on past sign-off's power window (FIGURE workload_end_ns) is
# counted again up to that window's end
$(POWER_ANALYSIS_OUT)/sram_accesses.csv: $(ACCESS_OUT)/rdm_tb
	cd $(ACCESS_SRC) && $(abspath $<) +test=workload +period_ns=$(ACCESS_PERIOD_NS) +access_csv=$(abspath $@) \
	  > $(abspath $(ACCESS_OUT))/workload.log 2>&1
	grep -q '^BENCH PASS$$' $(ACCESS_OUT)/workload.log && ! grep -q '^BENCH FAIL$$' $(ACCESS_OUT)/workload.log
	end=$$(sed -n 's/^FIGURE workload_end_ns //p' $(ACCESS_OUT)/workload.log); \
	if [ -n "$$end" ]; then \
	  cd $(ACCESS_SRC) && $(abspath $<) +test=workload +period_ns=$(ACCESS_PERIOD_NS) +access_csv=$(abspath $@) \
	    +access_end_ns=$$end > $(abspath $(ACCESS_OUT))/workload_window.log 2>&1 \
	    && grep -q '^BENCH PASS$$' $(abspath $(ACCESS_OUT))/workload_window.log; \
	fi
	@test -f $@

# Worst hold path through each hold buffer of the final layout, at the fast corner
hold-paths:
	@mkdir -p $(POWER_ANALYSIS_OUT)
	FLOW_DESIGN=$(DESIGN) HOLD_THREADS=$(POWER_THREADS) HOLD_ODB=$(POWER_LAYOUT)/final.odb \
	HOLD_SPEF=$(POWER_LAYOUT)/final_rc_fast.spef HOLD_RECORDS="$(POWER_RECORDS)" \
	HOLD_OUT=$(POWER_ANALYSIS_OUT)/hold_paths.tsv \
	  $(PNR) -exit scripts/hold_paths.tcl > $(POWER_ANALYSIS_OUT)/hold_paths.log 2>&1 \
	  || { tail -20 $(POWER_ANALYSIS_OUT)/hold_paths.log; exit 1; }
	tail -1 $(POWER_ANALYSIS_OUT)/hold_paths.log

power-analysis: sram-accesses hold-paths
	python3 scripts/power_analysis.py $(POWER_SIGNOFF) $(POWER_DEF) \
	  --accesses $(POWER_ANALYSIS_OUT)/sram_accesses.csv --holds $(POWER_ANALYSIS_OUT)/hold_paths.tsv \
	  --out $(POWER_ANALYSIS_OUT)/tables > $(POWER_ANALYSIS_OUT)/summary.log 2>&1 \
	  || { tail -5 $(POWER_ANALYSIS_OUT)/summary.log; exit 1; }
	sed -n '/^Waste/,$$p' $(POWER_ANALYSIS_OUT)/tables/summary.txt

test-power-analysis: sram-accesses hold-paths
	tests/power_analysis/truncated_input.sh $(POWER_SIGNOFF) $(POWER_DEF) \
	  $(POWER_ANALYSIS_OUT)/sram_accesses.csv $(POWER_ANALYSIS_OUT)/hold_paths.tsv
