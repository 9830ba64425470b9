# Scan shift simulation of a stitched netlist in Verilator; included by the top Makefile

# The placed netlist comes from make place, the final one from make route
SCAN_NETLIST ?= $(FLOW_OUT)/3_place.v
SCAN_OUT ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY := $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SCAN_MODELS := $(SCAN_OUT)/cells.v tb/models/sg13g2_slgcp_1.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: check-scan test-scan-check

# Cell models built from the Liberty functions. The clock gate's Liberty gives
# no function, so it takes the testbench's model of the cell.
$(SCAN_OUT)/cells.v: $(firstword $(SCAN_LIBERTY))
	@mkdir -p $(SCAN_OUT)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_OUT)/cells.log 2>&1

$(SCAN_OUT)/obj/rdm_scan_tb: tests/scan/rdm_scan_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS)
	verilator --binary --timing -Wno-fatal -j $(SCAN_THREADS) --timescale 1ns/1ps --top-module rdm_scan_tb \
	  +define+FUNCTIONAL --x-assign unique --x-initial unique -Mdir $(SCAN_OUT)/obj -o rdm_scan_tb \
	  $^ > $(SCAN_OUT)/build.log 2>&1 || { tail -20 $(SCAN_OUT)/build.log; exit 1; }

# Passes when the trace finds every chain whole and the shift gives SCAN PASS.
# The chain lengths come from the trace, so a spare flop that USED_SPARE_FLOPS
# lists and a fix has threaded in lengthens its chain in the shift too.
check-scan: $(SCAN_NETLIST) scripts/scan_chains.py $(SCAN_OUT)/obj/rdm_scan_tb $(USED_SPARE_FLOPS)
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	  $(if $(USED_SPARE_FLOPS),--used-spare-flops $(USED_SPARE_FLOPS)) \
	  --plusargs $(SCAN_OUT)/chains.args > $(SCAN_OUT)/chains.log 2>&1; trace=$$?; \
	cat $(SCAN_OUT)/chains.log; \
	$(SCAN_OUT)/obj/rdm_scan_tb +verilator+rand+reset+2 +verilator+seed+1 $$(cat $(SCAN_OUT)/chains.args) \
	  > $(SCAN_OUT)/shift.log 2>&1; \
	grep -E '^(chain|FAIL|SCAN)' $(SCAN_OUT)/shift.log; \
	test $$trace -eq 0 && grep -q '^SCAN PASS$$' $(SCAN_OUT)/shift.log

test-scan-check: $(SCAN_NETLIST)
	tests/scan/cut_chain.sh $(SCAN_NETLIST)
