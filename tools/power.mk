# Release 1.5's power copy of the RTL; included by the top Makefile after tools/id.mk
#
# The ID copy (release 1.2's and release 1.3's patches) is copied again and
# eco/rdm_power.patch is applied to it. The copy is synthesized with the
# project's synthesis script and clock gating of the enables that remain, and
# revision C is implemented from that netlist.

POWER_BUILD ?= build/power
POWER_SRC = $(POWER_BUILD)/src
POWER_SYNTH = $(POWER_BUILD)/synth
POWER_PATCH = eco/rdm_power.patch
POWER_DESIGN = designs/rdm_power.json
POWER_NETLIST = $(POWER_SYNTH)/rdm.v

.PHONY: power-src power-synth power-unit

power-src: $(POWER_SRC)/applied
power-synth: $(POWER_NETLIST)

$(POWER_SRC)/applied.sum: $(ID_SRC)/applied $(POWER_PATCH) FORCE
	$(inputs_sum)
$(POWER_SRC)/applied: $(POWER_SRC)/applied.sum
	rm -rf $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/tests
	mkdir -p $(POWER_SRC)
	cp -r $(ID_SRC)/rtl $(ID_SRC)/tb $(ID_SRC)/tests $(ID_SRC)/design.json $(POWER_SRC)/
	patch -d $(POWER_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(POWER_PATCH) > $(POWER_SRC)/patch.log
	cp $(POWER_PATCH) $@

ifndef POWER_SYNTHESIS
$(POWER_NETLIST): $(POWER_SRC)/applied $(POWER_DESIGN) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(POWER_DESIGN) SYNTH_DIR=$(POWER_SYNTH) POWER_SYNTHESIS=1 \
	  SYNTH_CLOCK_GATING=1
endif

# Unit benches of the power copy: the released ones in the copy, then the
# power copy's own from tests/power
power-unit: $(POWER_SRC)/applied
	cd $(POWER_SRC) && UNIT_BUILD=$(abspath $(POWER_BUILD))/unit tests/unit/run_unit.sh
	POWER_RTL=$(abspath $(POWER_SRC))/rtl UNIT_BUILD=$(abspath $(POWER_BUILD))/unit_power tests/power/run_power_unit.sh
