DESIGN ?= rdm
BUILD ?= build/$(DESIGN)
FLOW_OUT ?= $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC ?= $(wildcard constraints/$(DESIGN).sdc)
THREADS ?= 8

.PHONY: all synth floorplan pdn place ci-flow check-floorplan test-floorplan-check early clean-flow
all: place

-include tools/synth.mk
-include tools/equiv.mk
include tools/tools.mk

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
place: $(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.png

# Floorplan and scan plan on the placed design
LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_FLOORPLAN = --settings flow/$(DESIGN)/setup.tcl --lef $(LEF_FILES)

check-floorplan: $(FLOW_OUT)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/3_place.def $(CHECK_FLOORPLAN)

test-floorplan-check: $(FLOW_OUT)/3_place.odb
	tests/floorplan/flipped_macro.sh $(FLOW_OUT)/3_place.def $(CHECK_FLOORPLAN)

# Flow through placement, as CI runs it
ci-flow: flow-log-check check-floorplan test-floorplan-check

# Constraints and placement against the sign-off limits
early: $(FLOW_OUT)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_OUT)/3_place.def

clean-flow:
	rm -rf $(FLOW_OUT)

# Picture of the placed design
$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_OUT)/3_place.def IMAGE_PNG=$@ \
	  openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_OUT)/3_place_image.log 2>&1
