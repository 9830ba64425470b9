# The field bench on the copy's RTL in Poppy; included by the top Makefile
# after mk/field_power.mk, which writes the file list

.PHONY: field-bench-sim
field-bench-sim: $(FIELD_OUT)/rtl/sources.f
	@mkdir -p $(FIELD_OUT)/sim
	@start=$$(date +%s.%N); \
	  poppy sim -f $< --top rdm_field_tb --timescale 1ns/1ps --threads $(FIELD_THREADS) > $(FIELD_OUT)/sim/run.log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  grep -E '^(ERROR|INFO|FIELD)' $(FIELD_OUT)/sim/run.log; \
	  printf 'field-bench-sim: %s, %.1f s\n' $(FIELD_SRC) $$seconds; \
	  [ $$status -eq 0 ] && grep -q '^FIELD PASS$$' $(FIELD_OUT)/sim/run.log
