# Revision D at 122.88 MHz: the same layout signed off with core_clk at
# 8.138 ns (signoff/rdm_revd_fast.toml). Included by the top Makefile after
# mk/revd.mk and tools/revd.mk.

REVD_FAST_PERIOD = 8.138

# The grade's design description is revision D's with core_clk's period and
# target at 8.138 ns and nothing else changed; the comparison is seen to fail
# on copies changed in another field
.PHONY: check-revd-fast-description test-revd-fast-description
check-revd-fast-description:
	python3 scripts/compare_copy.py designs/rdm_revd_fast.json designs/rdm_revd.json --clock core_clk=$(REVD_FAST_PERIOD)

test-revd-fast-description:
	tests/revd_fast/description_changed.sh

# Each path class of D's final layout on its extraction, in both modes at
# 8.695 ns and at 8.138 ns: worst setup at the slow corner, worst hold at the
# fast corner, the change, the core period at which setup reaches zero and
# the slack at the grade against the +0.6 ns setup aim. One router session
# for each mode and period.
GRADE_LAYOUT ?= $(REVD_FINAL)/final
GRADE_OUT = $(dir $(GRADE_LAYOUT))grade
GRADE_PERIODS = 8.695 $(REVD_FAST_PERIOD)
.PHONY: revd-grade-timing
revd-grade-timing: $(GRADE_LAYOUT).odb $(GRADE_LAYOUT)_rc_fast.spef scripts/grade_timing.tcl scripts/grade_table.py
	@mkdir -p $(GRADE_OUT)
	@for mode in func shift; do for period in $(GRADE_PERIODS); do \
	  log=$(GRADE_OUT)/$${mode}_$$period.log; \
	  FLOW_DESIGN=$(DESIGN) FLOW_BLOCK=rdm_revd FLOW_OUT=$(GRADE_OUT) FLOW_SDC="$(SDC)" FLOW_THREADS=$(THREADS) \
	  FLOW_HOOKS=$(REVD_ROUND_HOOKS) DEC_PORT_NS=$(REVD_DEC_PORT_NS) SIGNOFF_MODE=$$mode CORE_PERIOD_NS=$$period \
	  CHECK_LAYOUT=$(GRADE_LAYOUT) GRADE_REPORT=$(GRADE_OUT)/$${mode}_$$period.txt \
	    $(PNR) -threads $(THREADS) -exit scripts/grade_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@for mode in func shift; do \
	  python3 scripts/grade_table.py $(GRADE_OUT)/$${mode}_8.695.txt $(GRADE_OUT)/$${mode}_$(REVD_FAST_PERIOD).txt \
	    > $(GRADE_OUT)/table_$$mode.rst || { cat $(GRADE_OUT)/table_$$mode.rst; exit 1; }; \
	  cat $(GRADE_OUT)/table_$$mode.rst; echo; \
	done

.PHONY: test-grade-table
test-grade-table: revd-grade-timing
	tests/revd_fast/grade_table_bad.sh $(GRADE_OUT)/func_8.695.txt $(GRADE_OUT)/func_$(REVD_FAST_PERIOD).txt

# The grade's constraints for the top level: revision D's functional
# constraints resolved on its final layout with core_clk at 8.138 ns, beside
# D's views, which serve both grades. The resolving script reads the slow
# extraction from its output folder, so D's is copied there.
VIEWS ?= build/views
REVD_FAST_VIEWS = $(VIEWS)/revD_fast
.PHONY: views-revD-fast
views-revD-fast: $(REVD_FAST_VIEWS)/$(DESIGN)_func.sdc

$(REVD_FAST_VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/revD/$(DESIGN)_slow.lib $(SDC) flow/views/sdc.tcl
	@mkdir -p $(@D)
	cp $(VIEWS)/revD/$(DESIGN)_slow.spef $(@D)/
	$(call view_pnr,flow/views/sdc.tcl,$(@D)/sdc_func.log,VIEW_OUT=$(@D) VIEW_LAYOUT=$(REVD_FINAL) \
	  VIEW_SDC=$(SDC) SIGNOFF_MODE=func DEC_PORT_NS=4.3 CORE_PERIOD_NS=$(REVD_FAST_PERIOD) FAB_RESET_RELEASE=sync)
	grep -q 'create_clock -name core_clk -period 8.1380' $@
