# Equivalence of the gate netlists with the RTL, macros compared at their pins
#
# equiv-synth proves the synthesized netlist equal to the RTL. equiv-layout
# proves the layout netlist equal to the synthesized one, register by
# register, which with the first gives the layout netlist against the RTL.

ifndef SYNTH_NETLIST
include tools/synth.mk
endif

EQUIV_LIBERTY := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_DIR ?= build/rdm/equiv
EQUIV_LAYOUT_NETLIST ?= build/rdm/flow/3_place.v
EQUIV_REVB_NETLIST ?= build/rdm/revb/final.v
EQUIV_LAYOUT_IGNORED := sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
equiv_liberty = $(call quoted,$(addprefix in/,$(notdir $(EQUIV_LIBERTY))))

# eqcheck refuses symbolic links in its paths and inputs in its own folder, so
# each job runs in the real build folder with its inputs copied one level down.
# $(call equiv_folder,NAME) sets run to that folder, emptied.
equiv_folder = mkdir -p $(EQUIV_DIR) && run=$$(realpath $(EQUIV_DIR))/$(1) && rm -rf $$run && \
  mkdir -p $$run/in && cp $(EQUIV_LIBERTY) $$run/in/ && echo "equivalence job in $$run"

# Only exit code 0 is a pass.
equiv_check = cd $$run && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status; }

.PHONY: equiv-synth equiv-layout equiv-revb

# The job keeps golden_x free: an x of the reference must hold for every value
# it can take, so an open value that reaches an output or register fails the
# proof. The reference's x findings and reads past an end are printed.
# A netlist with inferred clock gates is proved with the hints that synthesis
# wrote for them, and every key that those hints ask for must be in the job.
ifeq ($(SYNTH_CLOCK_GATING),1)
EQUIV_SYNTH_JOB = tools/equiv_gated.job
EQUIV_SYNTH_HINTS = hints
else
EQUIV_SYNTH_JOB = tools/equiv.job
EQUIV_SYNTH_HINTS = stages
endif

equiv-synth: $(SYNTH_NETLIST) $(EQUIV_SYNTH_JOB)
	@$(call equiv_folder,synth) && \
	gatesyn ref --top $(SYNTH_TOP) --names slang $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(SYNTH_INCLUDE)) \
	  -o $$run/in/ref.v --findings $$run/in/ref.findings $(SYNTH_FILES) \
	  > $$run/ref.log 2>&1 || { tail -n 20 $$run/ref.log; exit 1; } && \
	{ grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' $$run/in/ref.findings || true; } && \
	cp $(SYNTH_NETLIST) $$run/in/net.v && \
	cp -r $(SYNTH_DIR)/$(EQUIV_SYNTH_HINTS) $$run/in/$(EQUIV_SYNTH_HINTS) && \
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" $(EQUIV_SYNTH_JOB) > $$run/job.yaml && \
	sed -n 's/^# the job needs //p' $$run/in/$(EQUIV_SYNTH_HINTS)/hints.lec | tr ',' '\n' | sed 's/^ *//;/^$$/d' | \
	  while read -r key; do grep -qxF "$$key" $$run/job.yaml || { echo "the hints need '$$key' in the job"; exit 1; }; done && \
	$(equiv_check)

# The layout netlist carries stitched scan chains, so the scan outputs are
# taken off both netlists and scan_en is held at 0.
equiv-layout: equiv-synth $(EQUIV_LAYOUT_NETLIST) tools/equiv_netlists.job
	@$(call equiv_folder,layout) && \
	python3 tools/strip_ports.py $(SYNTH_NETLIST) $$run/in/golden.v $(SYNTH_TOP) scan_out && \
	python3 tools/strip_ports.py $(EQUIV_LAYOUT_NETLIST) $$run/in/net.v $(SYNTH_TOP) scan_out && \
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@IGNORED@|$(call quoted,$(EQUIV_LAYOUT_IGNORED))|" \
	  tools/equiv_netlists.job > $$run/job.yaml && \
	$(equiv_check)

# Revision B's final netlist against the synthesized one, in a folder of its own
equiv-revb: equiv-synth $(EQUIV_REVB_NETLIST) tools/equiv_netlists.job
	@$(call equiv_folder,revb) && \
	python3 tools/strip_ports.py $(SYNTH_NETLIST) $$run/in/golden.v $(SYNTH_TOP) scan_out && \
	python3 tools/strip_ports.py $(EQUIV_REVB_NETLIST) $$run/in/net.v $(SYNTH_TOP) scan_out && \
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@IGNORED@|$(call quoted,$(EQUIV_LAYOUT_IGNORED))|" \
	  tools/equiv_netlists.job > $$run/job.yaml && \
	$(equiv_check)
