# Revision C1's DONE_LOST run of the top-level testbench on the C1 copy;
# included by the top Makefile after tools/revc1.mk, which gives REVC1_SRC

REVC1_BENCH_OUT = $(REVC1_BUILD)/bench
REVC1_BENCH_THREADS := 4

.PHONY: revc1-bench-done-lost

$(REVC1_BENCH_OUT)/rdm_tb: $(REVC1_SRC)/applied
	@mkdir -p $(REVC1_BENCH_OUT)
	cd $(REVC1_SRC) && verilator --binary --timing -Wno-fatal -j $(REVC1_BENCH_THREADS) --timescale 1ns/1ps \
	  --top-module rdm_tb -Mdir $(abspath $(REVC1_BENCH_OUT))/obj -o $(abspath $@) -f tests/rdm_tb.f \
	  > $(abspath $(REVC1_BENCH_OUT))/build.log 2>&1 \
	  || { tail -20 $(abspath $(REVC1_BENCH_OUT))/build.log; exit 1; }

# The run is not among the design description's twelve, so make runs it
revc1-bench-done-lost: $(REVC1_BENCH_OUT)/rdm_tb
	cd $(REVC1_SRC) && $(abspath $<) +test=done_lost +period_ns=8.695 > $(abspath $(REVC1_BENCH_OUT))/done_lost.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|BENCH)' $(abspath $(REVC1_BENCH_OUT))/done_lost.log | tail -5; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(abspath $(REVC1_BENCH_OUT))/done_lost.log && \
	  ! grep -q '^BENCH FAIL$$' $(abspath $(REVC1_BENCH_OUT))/done_lost.log
