# Equivalence of a gate netlist with the RTL, macros compared at their pins

ifndef SYNTH_NETLIST
include tools/synth.mk
endif

EQUIV_LIBERTY := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_DIR ?= build/rdm/equiv
EQUIV_LAYOUT_NETLIST ?= build/rdm/flow/3_place.v
EQUIV_LAYOUT_IGNORED := sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8

quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))
comma := ,

# eqcheck refuses symbolic links in its paths and inputs in its own folder, so
# each job runs in the real build folder with its inputs copied one level down.
# Where the RTL leaves a value open (x, a read past an end), the reference's
# findings say so and any netlist value must pass there: golden_x dont_care.
# $(call equiv_run,NAME,NETLIST,PORTS REMOVED,CELLS IGNORED)
define equiv_run
	@mkdir -p $(EQUIV_DIR) && run=$$(realpath $(EQUIV_DIR))/$(1) && rm -rf $$run && mkdir -p $$run/in && \
	echo "equivalence job in $$run" && \
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(SYNTH_INCLUDE)) \
	  $(addprefix --remove-port ,$(3)) -o $$run/in/ref.v --findings $$run/in/ref.findings $(SYNTH_FILES) \
	  > $$run/ref.log 2>&1 || { tail -n 20 $$run/ref.log; exit 1; } && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$run/in/ref.findings; then \
	  golden_x=dont_care; grep -E '^(x|undriven|full_case|parallel_case) ' $$run/in/ref.findings; \
	else golden_x=free; fi && echo "golden_x: $$golden_x" && \
	$(if $(3),python3 tools/strip_ports.py $(2) $$run/in/net.v $(SYNTH_TOP) $(3),cp $(2) $$run/in/net.v) && \
	cp -r $(SYNTH_DIR)/stages $$run/in/stages && \
	cp $(EQUIV_LIBERTY) $$run/in/ && \
	sed -e "s|@LIBERTY@|$(call quoted,$(addprefix in/,$(notdir $(EQUIV_LIBERTY))))|" \
	    -e "s|@IGNORED@|$(call quoted,$(4))|" -e "s|@GOLDEN_X@|$$golden_x|" tools/equiv.job > $$run/job.yaml && \
	cd $$run && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|diagnosis' eqcheck.out; exit $$status; }
endef

.PHONY: equiv-synth equiv-layout
equiv-synth: $(SYNTH_NETLIST) tools/equiv.job
	$(call equiv_run,synth,$(SYNTH_NETLIST),,)

# The layout netlist carries stitched scan chains, so its scan outputs are not compared.
equiv-layout: $(SYNTH_NETLIST) $(EQUIV_LAYOUT_NETLIST) tools/equiv.job
	$(call equiv_run,layout,$(EQUIV_LAYOUT_NETLIST),scan_out,$(EQUIV_LAYOUT_IGNORED))
