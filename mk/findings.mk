# Layout measurements that sign-off leaves out, of release 1.1's revision A (the
# ECO's base), the functional ECO and revision B; included by the top Makefile,
# which gives FLOW_OUT, UCI_OUT, REVB_OUT, LEF_FILES and PYTHON_EXE

# KLayout's result does not depend on its thread count; three keeps it beside other runs
DENSITY_THREADS := 3
# The SRAMs' own density is given apart from the rest of the block
DENSITY_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: metal-density metal-density-revc test-metal-density wire-classes test-wire-classes

# Density of every layer that the kit's density rules name, per revision, in
# LAYOUT/final_density.txt. The block carries no fill, so the figures are the
# top level's starting point and not a pass or fail.
# Revision C's is measured apart (metal-density-revc).
metal-density: $(FLOW_OUT)/final.gds $(UCI_OUT)/final.gds $(REVB_OUT)/final.gds
	for layout in $(FLOW_OUT) $(UCI_OUT) $(REVB_OUT); do \
	  $(PYTHON_EXE) scripts/metal_density.py $$layout/final.gds --threads $(DENSITY_THREADS) --macro $(DENSITY_MACRO) \
	    > $$layout/final_density.txt 2>&1 || { cat $$layout/final_density.txt; exit 1; }; \
	  cat $$layout/final_density.txt; \
	done

metal-density-revc: $(REVC_FINAL)/final.gds
	$(PYTHON_EXE) scripts/metal_density.py $(REVC_FINAL)/final.gds --threads $(DENSITY_THREADS) --macro $(DENSITY_MACRO) \
	  > $(REVC_FINAL)/final_density.txt 2>&1 || { cat $(REVC_FINAL)/final_density.txt; exit 1; }
	cat $(REVC_FINAL)/final_density.txt

test-metal-density: $(FLOW_OUT)/final.gds
	PYTHON_EXE=$(PYTHON_EXE) tests/layout/density_bad_gds.sh $(FLOW_OUT)/final.gds

# Routed wire by class (clock trees, reset and scan enable trees, signals),
# held to the wire length that sign-off recorded for each revision
WIRE_RECORD = runs/signoff.csv

wire-classes: $(FLOW_OUT)/final.def $(UCI_OUT)/final.def $(REVB_OUT)/final.def
	python3 scripts/wire_classes.py --def $(FLOW_OUT)/final.def --lef $(LEF_FILES) --record $(WIRE_RECORD) --name $(DESIGN)
	python3 scripts/wire_classes.py --def $(UCI_OUT)/final.def --lef $(LEF_FILES) --record $(WIRE_RECORD) --name $(DESIGN)_uci
	python3 scripts/wire_classes.py --def $(REVB_OUT)/final.def --lef $(LEF_FILES) --record $(WIRE_RECORD) --name $(DESIGN)_revb

test-wire-classes: $(FLOW_OUT)/final.def
	tests/layout/wire_classes_bad.sh $(FLOW_OUT)/final.def $(LEF_FILES)

# Trial copies of the three clock gates whose registers spread widest, on
# revision A's final database, judged by sign-off's logic checks alone. The
# layout and its configuration, a copy of the revision's own that names the
# trial layout, stay in the build folder.
CLONE_OUT = $(BUILD)/clones
CLONE_GATES = u_bit_collect.u_setup.u_divide_gate.u_cell u_bit_collect.u_setup.u_block_gate.u_cell \
  u_dec_port.u_out_gate.u_cell
CLONE_THREADS := 3

.PHONY: clock-gate-clones clock-gate-clones-signoff
clock-gate-clones: $(FLOW_OUT)/final.odb scripts/clone_clock_gates.tcl
	@mkdir -p $(CLONE_OUT)
	FLOW_DESIGN=$(DESIGN) FLOW_OUT=$(CLONE_OUT) FLOW_NETLIST=$(NETLIST) FLOW_SDC="$(SDC)" \
	FLOW_THREADS=$(CLONE_THREADS) FLOW_STAGE=clone FLOW_HOOKS=$(PNR_HOOKS) \
	CLONE_START=$(FLOW_OUT)/final.odb CLONE_GATES="$(CLONE_GATES)" \
	  $(PNR) -exit scripts/clone_clock_gates.tcl > $(CLONE_OUT)/clone.log 2>&1 \
	  || { tail -20 $(CLONE_OUT)/clone.log; exit 1; }
	grep '^clone:' $(CLONE_OUT)/clone.log
	sed 's|^layout = .*|layout = "$(CLONE_OUT)/final"|' signoff/$(DESIGN).toml > $(CLONE_OUT)/$(DESIGN)_clones.toml
	grep -q '^layout = "$(CLONE_OUT)/final"' $(CLONE_OUT)/$(DESIGN)_clones.toml

clock-gate-clones-signoff: clock-gate-clones
	signoff run $(CLONE_OUT)/$(DESIGN)_clones.toml --only equiv,rtl -j $(CLONE_THREADS) --out build/so_clones
