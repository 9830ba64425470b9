# Power handed to the top level; included by the top Makefile after
# mk/power_analysis.mk and tools/revc1.mk
#
# Sign-off prices an SRAM access from its enables' duties taken as
# independent, which comes out far below the counted accesses. The table
# gives each revision's sign-off total beside the same total with the macros'
# part replaced by the accesses counted on that revision's own RTL copy.

HANDOFF_OUT ?= build/power_handoff
HANDOFF_REVC_SIGNOFF ?= build/signoff/rdm_revc
# C1 reads revision C's sign-off output until its own exists, and its row says so
HANDOFF_REVC1_SIGNOFF ?= $(HANDOFF_REVC_SIGNOFF)
HANDOFF_REVC1_LABEL = $(if $(filter $(HANDOFF_REVC_SIGNOFF),$(HANDOFF_REVC1_SIGNOFF)),C1 on C's sign-off,C1)
# Revisions A as delivered, B and D are left out unless their output is
# named; B's may be a power-only run on its rebuilt layout
HANDOFF_REVA_SIGNOFF ?=
HANDOFF_REVB_SIGNOFF ?=
HANDOFF_REVD_SIGNOFF ?=
HANDOFF_REVD_FAST_SIGNOFF ?=

HANDOFF_COUNT = $(MAKE) --no-print-directory sram-accesses

.PHONY: power-handoff handoff-accesses test-power-handoff

# Each copy's count in a folder of its own, by the power analysis's rule
# Revision D's count is taken on its own copy: since release 1.10 its
# collection runs at other times than C1's, and the counts of the power
# window no longer agree with its layout's enable duties on C1's.
handoff-accesses: $(POWER_SRC)/applied $(REVC1_SRC)/applied $(REVD_SRC)/applied
	$(HANDOFF_COUNT) ACCESS_SRC=$(POWER_SRC) POWER_ANALYSIS_OUT=$(HANDOFF_OUT)/revc
	$(HANDOFF_COUNT) ACCESS_SRC=$(REVC1_SRC) POWER_ANALYSIS_OUT=$(HANDOFF_OUT)/revc1
ifneq ($(HANDOFF_REVA_SIGNOFF)$(HANDOFF_REVB_SIGNOFF),)
	$(HANDOFF_COUNT) ACCESS_SRC=$(ID_SRC) POWER_ANALYSIS_OUT=$(HANDOFF_OUT)/id
endif
ifneq ($(HANDOFF_REVD_SIGNOFF),)
	$(HANDOFF_COUNT) ACCESS_SRC=$(REVD_SRC) POWER_ANALYSIS_OUT=$(HANDOFF_OUT)/revd
endif
ifneq ($(HANDOFF_REVD_FAST_SIGNOFF),)
	$(HANDOFF_COUNT) ACCESS_SRC=$(REVD_SRC) POWER_ANALYSIS_OUT=$(HANDOFF_OUT)/revd_fast ACCESS_PERIOD_NS=8.138
endif

# HANDOFF_REVC_SIGNOFF= (empty) lists revisions C and C1 as not run, for a
# checkout whose make signoff signed off revision D alone
ifneq ($(HANDOFF_REVC_SIGNOFF),)
HANDOFF_REVISIONS = \
  --revision "C (release 1.5)" $(HANDOFF_REVC_SIGNOFF) $(HANDOFF_OUT)/revc/sram_accesses.csv "power copy" \
  --revision "$(HANDOFF_REVC1_LABEL)" $(HANDOFF_REVC1_SIGNOFF) $(HANDOFF_OUT)/revc1/sram_accesses.csv "C1 copy"
else
HANDOFF_REVISIONS = --not-run "C (release 1.5)" "no sign-off output of rdm_revc given" \
  --not-run "C1" "no sign-off output of rdm_revc1 given"
endif
ifneq ($(HANDOFF_REVA_SIGNOFF),)
HANDOFF_REVISIONS += --revision "A as delivered" $(HANDOFF_REVA_SIGNOFF) $(HANDOFF_OUT)/id/sram_accesses.csv "ID copy"
else
HANDOFF_REVISIONS += --not-run "A as delivered" "no sign-off output of rdm_id given"
endif
ifneq ($(HANDOFF_REVB_SIGNOFF),)
HANDOFF_REVISIONS += --revision "B" $(HANDOFF_REVB_SIGNOFF) $(HANDOFF_OUT)/id/sram_accesses.csv "ID copy"
else
HANDOFF_REVISIONS += --not-run "B" "no sign-off output of rdm_revb given"
endif
ifneq ($(HANDOFF_REVD_SIGNOFF),)
HANDOFF_REVISIONS += --revision "D" $(HANDOFF_REVD_SIGNOFF) $(HANDOFF_OUT)/revd/sram_accesses.csv "revision D's copy"
else
HANDOFF_REVISIONS += --not-run "D" "no sign-off output of rdm_revd given"
endif
# D at 122.88 MHz: the grade's sign-off output, with revision D's accesses
# counted over the workload at 8.138 ns
ifneq ($(HANDOFF_REVD_FAST_SIGNOFF),)
HANDOFF_REVISIONS += --revision "D at 122.88 MHz" $(HANDOFF_REVD_FAST_SIGNOFF) \
  $(HANDOFF_OUT)/revd_fast/sram_accesses.csv "revision D's copy at 8.138 ns"
else
HANDOFF_REVISIONS += --not-run "D at 122.88 MHz" "no sign-off output of rdm_revd_fast given"
endif

power-handoff: handoff-accesses
	rm -f $(HANDOFF_OUT)/power_handoff.csv $(HANDOFF_OUT)/power_handoff_macros.csv $(HANDOFF_OUT)/power_handoff.txt
	python3 scripts/power_handoff.py --out $(HANDOFF_OUT) $(HANDOFF_REVISIONS)

test-power-handoff: handoff-accesses
	tests/power_handoff/bad_input.sh $(HANDOFF_REVC_SIGNOFF) $(HANDOFF_OUT)/revc/sram_accesses.csv
