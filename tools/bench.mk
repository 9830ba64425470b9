# Top-level testbench runs in Verilator and in the simulator; included by the top Makefile

BENCH_MK := $(lastword $(MAKEFILE_LIST))
BENCH_OUT ?= build/tb
BENCH_THREADS ?= 3
BENCH_PERIOD := 8.695
BENCH_SEEDS ?= 1 2 3
BENCH_PLUSARGS := "+test=workload" "+test=users" "+test=users +seed=2" "+test=ratematch" \
  "+test=eight_users" "+test=commit" "+test=decoder_hold" "+test=errors" "+test=resets" \
  "+test=ahb" "+test=corners" "+test=uci_max"
BENCH_SOURCES := tests/rdm_tb.f $(filter-out +% $$%,$(shell cat tests/rdm_tb.f))

.PHONY: bench bench-verilator bench-sim bench-random bench-random-seed xcheck

bench: bench-verilator bench-sim xcheck

# Each run passes when it prints BENCH PASS and no BENCH FAIL
define bench_loop
	@mkdir -p $(BENCH_OUT)/logs; status=0; \
	for args in $(BENCH_PLUSARGS); do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_OUT)/logs/$(2)_$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q '^BENCH PASS$$' $(BENCH_OUT)/logs/$(2)_$$name.log && \
	     ! grep -q '^BENCH FAIL$$' $(BENCH_OUT)/logs/$(2)_$$name.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-8s %-26s %-4s %6.2f s  %s\n' $(2) $$name $$verdict $$seconds \
	    "$$(grep '^FIGURE' $(BENCH_OUT)/logs/$(2)_$$name.log)"; \
	done; exit $$status
endef

$(BENCH_OUT)/verilator/rdm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_OUT)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module rdm_tb \
	  -Mdir $(BENCH_OUT)/verilator -o rdm_tb -f tests/rdm_tb.f > $(BENCH_OUT)/verilator_build.log 2>&1

$(BENCH_OUT)/verilator_random/rdm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_OUT)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps --top-module rdm_tb \
	  --x-assign unique --x-initial unique \
	  -Mdir $(BENCH_OUT)/verilator_random -o rdm_tb -f tests/rdm_tb.f > $(BENCH_OUT)/verilator_random_build.log 2>&1

bench-verilator: $(BENCH_OUT)/verilator/rdm_tb
	$(call bench_loop,$<,verilator)

bench-sim:
	$(call bench_loop,poppy sim -f tests/rdm_tb.f --top rdm_tb --timescale 1ns/1ps --threads $(BENCH_THREADS),sim)

# Random start states of rdm, in both simulators
bench-random: $(BENCH_OUT)/verilator_random/rdm_tb
	@status=0; for seed in $(BENCH_SEEDS); do \
	  $(MAKE) --no-print-directory -f $(BENCH_MK) bench-random-seed SEED=$$seed || status=1; \
	done; exit $$status

bench-random-seed:
	$(call bench_loop,$(BENCH_OUT)/verilator_random/rdm_tb +verilator+rand+reset+2 +verilator+seed+$(SEED),vr$(SEED))
	$(call bench_loop,poppy sim -f tests/rdm_tb.f --top rdm_tb --timescale 1ns/1ps --two-state=random:$(SEED) --two-state-module rdm,sr$(SEED))

# Four-state check of the control outputs after reset, of the released sources
# or of the patched copy in BENCH_ROOT
BENCH_ROOT ?= .
xcheck:
	@mkdir -p $(BENCH_OUT)/logs
	log=$(abspath $(BENCH_OUT))/logs/xcheck.log; \
	  (cd $(BENCH_ROOT) && poppy sim -f tests/rdm_xcheck.f --top rdm_xcheck_tb --timescale 1ns/1ps) > $$log 2>&1; \
	  status=$$?; tail -1 $$log; \
	  [ $$status -eq 0 ] && grep -q '^X CHECK PASS$$' $$log
