# Release 1.3's revision of the ID register; included by the top Makefile
#
# Release 1.2's patch and then eco/rdm_id.patch are applied to a copy of the
# RTL, testbench and tests, and the copy is synthesized with the project's
# synthesis script. The metal-only ECO on the spares' layout takes it from
# there.

ID_BUILD ?= build/id
ID_SRC = $(ID_BUILD)/src
ID_SYNTH = $(ID_BUILD)/synth
ID_PATCH = eco/rdm_id.patch
ID_DESIGN = designs/rdm_id.json
ID_NETLIST = $(ID_SYNTH)/rdm.v
ID_COPIED = design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tests/*.f tests/unit/*)

.PHONY: id-src id-synth id-unit

id-src: $(ID_SRC)/applied
id-synth: $(ID_NETLIST)

# The patched copy: released rtl/, tb/ and tests/ with release 1.2's patch
# and then this one applied
$(ID_SRC)/applied.sum: eco/rdm_uci.patch $(ID_PATCH) $(ID_COPIED) FORCE
	$(inputs_sum)
$(ID_SRC)/applied: $(ID_SRC)/applied.sum
	rm -rf $(ID_SRC)/rtl $(ID_SRC)/tb $(ID_SRC)/tests
	mkdir -p $(ID_SRC)
	cp -r rtl tb tests design.json $(ID_SRC)/
	patch -d $(ID_SRC) -p1 --forward --batch --no-backup-if-mismatch < eco/rdm_uci.patch > $(ID_SRC)/patch.log
	patch -d $(ID_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(ID_PATCH) >> $(ID_SRC)/patch.log
	cat eco/rdm_uci.patch $(ID_PATCH) > $@

# The patched RTL through the project's synthesis script, in a make of its own
# whose synthesis rule builds this netlist
ifndef ID_SYNTHESIS
$(ID_NETLIST): $(ID_SRC)/applied $(ID_DESIGN) tools/synth.tcl tools/synth.mk
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ID_DESIGN) SYNTH_DIR=$(ID_SYNTH) ID_SYNTHESIS=1
endif

# Unit benches of the patched copy, each module against its own bench
id-unit: $(ID_SRC)/applied
	cd $(ID_SRC) && UNIT_BUILD=$(abspath $(ID_BUILD))/unit tests/unit/run_unit.sh

# Metal-only ECO on the spares' layout
