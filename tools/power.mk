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

# Equivalence of the power copy's netlist with its RTL, in a make of its own
# whose synthesis rule is the netlist's. The inferred gates are proved with
# the hints that synthesis wrote for them.
POWER_EQUIV = $(POWER_BUILD)/equiv

.PHONY: equiv-power power-register-diff

equiv-power: $(POWER_NETLIST)
	$(MAKE) --no-print-directory equiv-synth DESIGN_JSON=$(POWER_DESIGN) SYNTH_DIR=$(POWER_SYNTH) POWER_SYNTHESIS=1 \
	  SYNTH_CLOCK_GATING=1 EQUIV_DIR=$(POWER_EQUIV)

# Register-by-register comparison of the power copy's netlist with the ID
# copy's, scan_en held at 0. Registers pair by their RTL names, without the
# tag of their cell kind, which changes where a register gains an enable or a
# gated clock. Each clock gate counts as the enable of its flip-flops, so a
# register behind a gate that synthesis added differs only where its load
# condition or data differs; without that every such register is left without
# a partner and the job gives no answer. The registers that differ, and those
# that only one copy holds, must be exactly those of the table in the
# specification's section "Power recovery".
POWER_DIFF_NETLIST ?= $(POWER_NETLIST)
POWER_DIFF_SPEC ?= doc/specification.rst

power-register-diff: EQUIV_DIR = $(POWER_EQUIV)
power-register-diff: $(POWER_DIFF_NETLIST) $(ID_NETLIST) tools/equiv_registers.job tools/register_diff.py \
  scripts/pair_registers.py scripts/power_registers.py
	@$(call equiv_folder,registers) && \
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" tools/equiv_registers.job > $$run/job.yaml && \
	python3 tools/register_diff.py $(ID_NETLIST) $(POWER_DIFF_NETLIST) --run $$run --out $$run/differences.txt \
	  --registers-out $$run/registers.txt && \
	python3 scripts/power_registers.py --differences $$run/differences.txt --registers $$run/registers.txt \
	  --spec $(POWER_DIFF_SPEC)
