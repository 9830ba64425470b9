# Revision D's hand-off against revision B; included by the top Makefile after
# mk/revd_checks.mk

# Worst port arcs of each group, B's functional models beside D's, at the
# corners where the specification puts its setup and hold targets
PORT_ARCS_REVB ?= $(REVD_REFERENCE_VIEWS)
PORT_ARCS_REVD ?= $(REVD_VIEWS)
PORT_ARCS_CORNERS ?= slow fast
PORT_ARCS_OUT ?= $(REVD_BUILD)/handoff
# Revision D's AHB slave takes fab_rst_n as a fab_clk input, so its model
# gains removal arcs on that port, which revision B's has not
PORT_ARCS = python3 scripts/compare_port_arcs.py --labels B D --added fab_rst_n

# $(call port_arcs,CORNER)
define port_arcs
$(PORT_ARCS_OUT)/port_arcs_$(1).txt: $(PORT_ARCS_REVB)/$(DESIGN)_$(1).lib $(PORT_ARCS_REVD)/$(DESIGN)_$(1).lib \
    scripts/compare_port_arcs.py
	@mkdir -p $$(@D)
	$(PORT_ARCS) $(PORT_ARCS_REVB)/$(DESIGN)_$(1).lib $(PORT_ARCS_REVD)/$(DESIGN)_$(1).lib > $$@.log 2>&1 \
	  || { cat $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach corner,$(PORT_ARCS_CORNERS),$(eval $(call port_arcs,$(corner))))

.PHONY: port-arcs-revd test-port-arcs-revd
port-arcs-revd: $(foreach corner,$(PORT_ARCS_CORNERS),$(PORT_ARCS_OUT)/port_arcs_$(corner).txt)
	@for corner in $(PORT_ARCS_CORNERS); do echo "== $$corner"; cat $(PORT_ARCS_OUT)/port_arcs_$$corner.txt; done

# A model cut off halfway, a table short of a value and a missing hold arc
test-port-arcs-revd: $(PORT_ARCS_REVB)/$(DESIGN)_slow.lib $(PORT_ARCS_REVD)/$(DESIGN)_slow.lib
	tests/port_arcs/truncated_model.sh $(PORT_ARCS_REVB)/$(DESIGN)_slow.lib $(PORT_ARCS_REVD)/$(DESIGN)_slow.lib --added fab_rst_n
