# Equivalence of revision D's placed netlist with its RTL; included by the top Makefile after mk/revd.mk
#
# equiv-revd-netlist proves the synthesized netlist of revision D's copy
# equal to that copy's RTL, with the synthesis hints and the inferred clock
# gates read as enables. equiv-revd-layout proves the placed netlist equal to
# that netlist register by register, which with the first gives the placed
# netlist against the RTL. Placement edits the netlist by script (reset and
# scan enable buffers taken out, tied SRAM pins shared, spares added), so the
# second proof is the one that sees a fault of those edits.

# The copy of the RTL that revision D is placed from, by its variable prefix
REVD_EQUIV_COPY = REVD
REVD_EQUIV_SRC = $($(REVD_EQUIV_COPY)_SRC)
REVD_EQUIV_NETLIST = $($(REVD_EQUIV_COPY)_NETLIST)
REVD_EQUIV_DESIGN = $($(REVD_EQUIV_COPY)_DESIGN)

REVD_EQUIV_LAYOUT ?= $(REVD_OUT)/3_place.v
REVD_EQUIV_DIR ?= $(REVD_BUILD)/equiv

# Exit 1 of the checker is a difference; any other failure is no result
equiv_outcome = case $$status in 0) echo "equivalence: equal";; 1) echo "equivalence: differs";; \
  *) echo "equivalence: no result (exit $$status)";; esac

.PHONY: equiv-revd-placed equiv-revd-netlist equiv-revd-layout test-equiv-revd-layout

equiv-revd-placed: equiv-revd-netlist equiv-revd-layout

# The proof takes the netlist as it stands (-o), since a netlist made again
# here would not be the one that was placed.
equiv-revd-netlist: $(REVD_EQUIV_SRC)/applied $(REVD_EQUIV_NETLIST)
	$(MAKE) --no-print-directory -o $(REVD_EQUIV_NETLIST) equiv-synth DESIGN_JSON=$(REVD_EQUIV_DESIGN) \
	  SYNTH_DIR=$(patsubst %/,%,$(dir $(REVD_EQUIV_NETLIST))) POWER_SYNTHESIS=1 REVC1_SYNTHESIS=1 REVD_SYNTHESIS=1 \
	  SYNTH_CLOCK_GATING=1 EQUIV_DIR=$(REVD_EQUIV_DIR)

# Scan outputs come off both netlists, since only the placed one has its
# chains stitched. The spare flops have no partner and drive nothing, so they
# are left unpaired, and a spare that drives a net of the design fails.
# The differing points that the report lists are printed.
equiv-revd-layout: EQUIV_DIR = $(REVD_EQUIV_DIR)
equiv-revd-layout: $(REVD_EQUIV_NETLIST) $(REVD_EQUIV_LAYOUT) tools/equiv_netlists.job
	@$(call equiv_folder,layout) && \
	python3 tools/strip_ports.py $(REVD_EQUIV_NETLIST) $$run/in/golden.v rdm scan_out && \
	python3 tools/strip_ports.py $(REVD_EQUIV_LAYOUT) $$run/in/net.v rdm scan_out && \
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@IGNORED@|$(call quoted,$(EQUIV_LAYOUT_IGNORED))|" \
	  tools/equiv_netlists.job > $$run/job.yaml && \
	cd $$run && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -E 'Verdict|diagnosis' eqcheck.out; \
	  python3 -c 'import json, sys; [print("differs at", item.get("golden", item)) for item in json.load(open(sys.argv[1]))["comparison"]["differences"]]' \
	    report.json 2> /dev/null; \
	  $(equiv_outcome); exit $$status; }

test-equiv-revd-layout: $(REVD_EQUIV_LAYOUT)
	tests/equiv/broken_placement.sh $(REVD_EQUIV_LAYOUT)
