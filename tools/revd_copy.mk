# Revision D's copy of the RTL; included by the top Makefile after tools/revc1.mk
#
# The C1 copy is copied again. eco/rdm_revd_bench.patch adds the testbench's
# tests of transfers in the first fabric cycles after a reset and of
# subframes sent back to back that the 2,600-cycle bound holds, and
# eco/rdm_revd.patch (release 1.9), eco/rdm_revd_collect.patch (release
# 1.10), eco/rdm_revd_combine.patch (release 1.11),
# eco/rdm_revd_repeat.patch (release 1.12), eco/rdm_revd_long.patch
# (release 1.13) and eco/rdm_revd_full.patch (release 1.14) then mend the
# RTL. The copy is synthesized as the C1 copy is, with revision D's reset
# constraints. The "before" copy takes the testbench patch alone, the
# release 1.9 copy release 1.9's mends alone, the release 1.11 copy all but
# release 1.12's to 1.14's, the release 1.12 copy all but release 1.13's and
# 1.14's, and the release 1.13 copy all but release 1.14's, so that the new
# tests can be seen failing on the C1 RTL and on releases 1.9, 1.11, 1.12
# and 1.13.

REVD_BUILD ?= build/revd
REVD_SRC = $(REVD_BUILD)/src
REVD_BEFORE_SRC = $(REVD_BUILD)/before
REVD_RELEASE19_SRC = $(REVD_BUILD)/release19
REVD_RELEASE111_SRC = $(REVD_BUILD)/release111
REVD_RELEASE112_SRC = $(REVD_BUILD)/release112
REVD_RELEASE113_SRC = $(REVD_BUILD)/release113
REVD_SYNTH = $(REVD_BUILD)/synth
REVD_BENCH_PATCH = eco/rdm_revd_bench.patch
REVD_RELEASE19_PATCH = eco/rdm_revd.patch
REVD_RELEASE111_PATCH = $(REVD_RELEASE19_PATCH) eco/rdm_revd_collect.patch eco/rdm_revd_combine.patch
REVD_RELEASE112_PATCH = $(REVD_RELEASE111_PATCH) eco/rdm_revd_repeat.patch
REVD_RELEASE113_PATCH = $(REVD_RELEASE112_PATCH) eco/rdm_revd_long.patch
REVD_PATCH = $(REVD_RELEASE113_PATCH) eco/rdm_revd_full.patch
REVD_DESIGN = designs/rdm_revd.json
REVD_NETLIST = $(REVD_SYNTH)/rdm.v
REVD_RESET_RELEASE = sync

.PHONY: revd-src revd-before-src revd-release19-src revd-release111-src revd-release112-src revd-release113-src \
  revd-synth revd-unit

revd-src: $(REVD_SRC)/applied
revd-before-src: $(REVD_BEFORE_SRC)/applied
revd-release19-src: $(REVD_RELEASE19_SRC)/applied
revd-release111-src: $(REVD_RELEASE111_SRC)/applied
revd-release112-src: $(REVD_RELEASE112_SRC)/applied
revd-release113-src: $(REVD_RELEASE113_SRC)/applied
revd-synth: $(REVD_NETLIST)

# $(call revd_copy,FOLDER,PATCHES)
define revd_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/tests
	mkdir -p $(1)
	cp -r $(REVC1_SRC)/rtl $(REVC1_SRC)/tb $(REVC1_SRC)/tests $(REVC1_SRC)/design.json $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --batch --no-backup-if-mismatch < $$patch >> $(1)/patch.log || exit 1; \
	done
endef

$(REVD_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) $(REVD_PATCH) FORCE
	$(inputs_sum)
$(REVD_SRC)/applied: $(REVD_SRC)/applied.sum
	rm -f $(REVD_SRC)/patch.log
	$(call revd_copy,$(REVD_SRC),$(REVD_BENCH_PATCH) $(REVD_PATCH))
	cat $(REVD_BENCH_PATCH) $(REVD_PATCH) > $@

$(REVD_BEFORE_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) FORCE
	$(inputs_sum)
$(REVD_BEFORE_SRC)/applied: $(REVD_BEFORE_SRC)/applied.sum
	rm -f $(REVD_BEFORE_SRC)/patch.log
	$(call revd_copy,$(REVD_BEFORE_SRC),$(REVD_BENCH_PATCH))
	cp $(REVD_BENCH_PATCH) $@

$(REVD_RELEASE19_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) $(REVD_RELEASE19_PATCH) FORCE
	$(inputs_sum)
$(REVD_RELEASE19_SRC)/applied: $(REVD_RELEASE19_SRC)/applied.sum
	rm -f $(REVD_RELEASE19_SRC)/patch.log
	$(call revd_copy,$(REVD_RELEASE19_SRC),$(REVD_BENCH_PATCH) $(REVD_RELEASE19_PATCH))
	cat $(REVD_BENCH_PATCH) $(REVD_RELEASE19_PATCH) > $@

$(REVD_RELEASE111_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) $(REVD_RELEASE111_PATCH) FORCE
	$(inputs_sum)
$(REVD_RELEASE111_SRC)/applied: $(REVD_RELEASE111_SRC)/applied.sum
	rm -f $(REVD_RELEASE111_SRC)/patch.log
	$(call revd_copy,$(REVD_RELEASE111_SRC),$(REVD_BENCH_PATCH) $(REVD_RELEASE111_PATCH))
	cat $(REVD_BENCH_PATCH) $(REVD_RELEASE111_PATCH) > $@

$(REVD_RELEASE112_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) $(REVD_RELEASE112_PATCH) FORCE
	$(inputs_sum)
$(REVD_RELEASE112_SRC)/applied: $(REVD_RELEASE112_SRC)/applied.sum
	rm -f $(REVD_RELEASE112_SRC)/patch.log
	$(call revd_copy,$(REVD_RELEASE112_SRC),$(REVD_BENCH_PATCH) $(REVD_RELEASE112_PATCH))
	cat $(REVD_BENCH_PATCH) $(REVD_RELEASE112_PATCH) > $@

$(REVD_RELEASE113_SRC)/applied.sum: $(REVC1_SRC)/applied $(REVD_BENCH_PATCH) $(REVD_RELEASE113_PATCH) FORCE
	$(inputs_sum)
$(REVD_RELEASE113_SRC)/applied: $(REVD_RELEASE113_SRC)/applied.sum
	rm -f $(REVD_RELEASE113_SRC)/patch.log
	$(call revd_copy,$(REVD_RELEASE113_SRC),$(REVD_BENCH_PATCH) $(REVD_RELEASE113_PATCH))
	cat $(REVD_BENCH_PATCH) $(REVD_RELEASE113_PATCH) > $@

ifndef REVD_SYNTHESIS
$(REVD_NETLIST): $(REVD_SRC)/applied $(REVD_DESIGN) tools/synth.tcl tools/synth.mk constraints/rdm.sdc
	FAB_RESET_RELEASE=$(REVD_RESET_RELEASE) $(MAKE) --no-print-directory synth DESIGN_JSON=$(REVD_DESIGN) \
	  SYNTH_DIR=$(REVD_SYNTH) REVD_SYNTHESIS=1 REVC1_SYNTHESIS=1 POWER_SYNTHESIS=1 SYNTH_CLOCK_GATING=1
endif

# Unit benches of revision D's copy, as the C1 copy's run. The power copy's
# row reader, control and bit collection benches are left out as its AHB
# slave bench is for C1: they hold the unit to the ID copy's in every cycle,
# and revision D's row reader reads the store in another order, its control
# starts the data pass at the end of symbol 10, and its bit collection and
# stream writers combine repeated blocks in a scratch region, by design.
# power-unit runs them on the power copy.
REVD_POWER_BENCHES = $(filter-out rdm_row_reader_power_tb rdm_ctrl_power_tb rdm_bit_collect_power_tb,$(REVC1_POWER_BENCHES))

revd-unit: $(REVD_SRC)/applied
	cd $(REVD_SRC) && UNIT_BUILD=$(abspath $(REVD_BUILD))/unit tests/unit/run_unit.sh
	POWER_RTL=$(abspath $(REVD_SRC))/rtl UNIT_BUILD=$(abspath $(REVD_BUILD))/unit_power tests/power/run_power_unit.sh \
	  $(REVD_POWER_BENCHES)
	LOST_RTL=$(abspath $(REVD_SRC))/rtl UNIT_BUILD=$(abspath $(REVD_BUILD))/unit_lost tests/lost/run_lost_unit.sh
