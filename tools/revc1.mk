# Release 1.6's copy of the RTL for revision C1; included by the top Makefile
# after tools/power.mk
#
# The power copy is copied again and eco/rdm_lost.patch is applied to it. The
# copy is synthesized as the power copy is, and its netlist is the reference
# of the metal-only change on revision C's final layout.

REVC1_BUILD ?= build/revc1
REVC1_SRC = $(REVC1_BUILD)/src
REVC1_SYNTH = $(REVC1_BUILD)/synth
REVC1_PATCH = eco/rdm_lost.patch
REVC1_DESIGN = designs/rdm_revc1.json
REVC1_NETLIST = $(REVC1_SYNTH)/rdm.v

.PHONY: revc1-src revc1-synth revc1-unit

revc1-src: $(REVC1_SRC)/applied
revc1-synth: $(REVC1_NETLIST)

$(REVC1_SRC)/applied.sum: $(POWER_SRC)/applied $(REVC1_PATCH) FORCE
	$(inputs_sum)
$(REVC1_SRC)/applied: $(REVC1_SRC)/applied.sum
	rm -rf $(REVC1_SRC)/rtl $(REVC1_SRC)/tb $(REVC1_SRC)/tests
	mkdir -p $(REVC1_SRC)
	cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/tests $(POWER_SRC)/design.json $(REVC1_SRC)/
	patch -d $(REVC1_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(REVC1_PATCH) > $(REVC1_SRC)/patch.log
	cp $(REVC1_PATCH) $@

ifndef REVC1_SYNTHESIS
$(REVC1_NETLIST): $(REVC1_SRC)/applied $(REVC1_DESIGN) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(REVC1_DESIGN) SYNTH_DIR=$(REVC1_SYNTH) REVC1_SYNTHESIS=1 \
	  POWER_SYNTHESIS=1 SYNTH_CLOCK_GATING=1
endif

# Unit benches of the C1 copy: the released ones in the copy, the power copy's
# from tests/power, then the C1 copy's own from tests/lost.
# rdm_ahb_regs_power_tb is left out: it holds the AHB slave to the ID copy's
# in every cycle, and C1's ID and bit 8 of both interrupt registers differ
# from it by design. power-unit runs it on the power copy, whose slave C1's
# patch changes only in those bits.
REVC1_POWER_BENCHES = $(filter-out rdm_ahb_regs_power_tb,$(basename $(notdir $(wildcard tests/power/*_tb.sv))))

revc1-unit: $(REVC1_SRC)/applied
	cd $(REVC1_SRC) && UNIT_BUILD=$(abspath $(REVC1_BUILD))/unit tests/unit/run_unit.sh
	POWER_RTL=$(abspath $(REVC1_SRC))/rtl UNIT_BUILD=$(abspath $(REVC1_BUILD))/unit_power tests/power/run_power_unit.sh \
	  $(REVC1_POWER_BENCHES)
	LOST_RTL=$(abspath $(REVC1_SRC))/rtl UNIT_BUILD=$(abspath $(REVC1_BUILD))/unit_lost tests/lost/run_lost_unit.sh

# Equivalence of the C1 copy's netlist with its RTL
REVC1_EQUIV = $(REVC1_BUILD)/equiv

.PHONY: equiv-revc1

equiv-revc1: $(REVC1_NETLIST)
	$(MAKE) --no-print-directory equiv-synth DESIGN_JSON=$(REVC1_DESIGN) SYNTH_DIR=$(REVC1_SYNTH) REVC1_SYNTHESIS=1 \
	  POWER_SYNTHESIS=1 SYNTH_CLOCK_GATING=1 EQUIV_DIR=$(REVC1_EQUIV)
