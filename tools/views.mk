# Hand-off views and their read-back in the layout tool; included by the top Makefile

VIEW_CORNERS = slow typ fast
VIEW_SHIFT_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_READBACKS = $(addprefix func:,$(VIEW_CORNERS)) $(addprefix shift:,$(VIEW_SHIFT_CORNERS))

# $(call view_pnr,SCRIPT,LOG,ENVIRONMENT)
define view_pnr
	@mkdir -p $(@D)
	VIEW_DESIGN=$(DESIGN) VIEW_THREADS=$(THREADS) $(3) \
	  $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call view_rules,REVISION,LAYOUT FOLDER,DECODER PORT BUDGET,FABRIC RESET RELEASE)
define view_rules
$(VIEWS)/$(1)/$(DESIGN).lef: $(2)/final.def flow/views/abstract.tcl
	$$(call view_pnr,flow/views/abstract.tcl,$(VIEWS)/$(1)/abstract.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2))
$(VIEWS)/$(1)/$(DESIGN).v: $(VIEWS)/$(1)/$(DESIGN).lef
	@test -f $$@

$(VIEWS)/$(1)/$(DESIGN)_%.lib: $(2)/final.def $(VIEWS)/$(1)/model.sdc flow/views/model.tcl
	$$(call view_pnr,flow/views/model.tcl,$(VIEWS)/$(1)/model_$$*.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) \
	  VIEW_CORNER=$$* VIEW_SDC=$(VIEWS)/$(1)/model.sdc SIGNOFF_MODE=func DEC_PORT_NS=$(3) FAB_RESET_RELEASE=$(4))
$(VIEWS)/$(1)/$(DESIGN)_%.spef: $(VIEWS)/$(1)/$(DESIGN)_%.lib
	@test -f $$@

# Shift models read the SPEF that the functional session of their corner wrote
$(VIEWS)/$(1)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(1)/$(DESIGN)_%.lib $(VIEWS)/$(1)/model.sdc flow/views/model.tcl
	$$(call view_pnr,flow/views/model.tcl,$(VIEWS)/$(1)/model_shift_$$*.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) \
	  VIEW_CORNER=$$* VIEW_SDC=$(VIEWS)/$(1)/model.sdc SIGNOFF_MODE=shift DEC_PORT_NS=$(3) FAB_RESET_RELEASE=$(4))

$(addprefix $(VIEWS)/$(1)/$(DESIGN)_,$(addsuffix .sdc,$(VIEW_MODES))): $(VIEWS)/$(1)/$(DESIGN)_%.sdc: \
    $(VIEWS)/$(1)/$(DESIGN)_slow.lib $(SDC) flow/views/sdc.tcl
	$$(call view_pnr,flow/views/sdc.tcl,$(VIEWS)/$(1)/sdc_$$*.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) \
	  VIEW_SDC=$(SDC) SIGNOFF_MODE=$$* DEC_PORT_NS=$(3) FAB_RESET_RELEASE=$(4))

.PHONY: check-views-timing-$(1)
check-views-timing-$(1): $(VIEWS)/$(1)/$(DESIGN).lef $(VIEWS)/$(1)/host.v \
    $(addprefix $(VIEWS)/$(1)/$(DESIGN)_,$(addsuffix .sdc,$(VIEW_MODES))) \
    $(addprefix $(VIEWS)/$(1)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
    $(addprefix $(VIEWS)/$(1)/$(DESIGN)_shift_,$(addsuffix .lib,$(VIEW_SHIFT_CORNERS)))
	for pair in $(VIEW_READBACKS); do \
	  mode=$$$${pair%%:*}; corner=$$$${pair#*:}; \
	  log=$(VIEWS)/$(1)/readback_$$$$corner.log; test $$$$mode = func || log=$(VIEWS)/$(1)/readback_$$$${mode}_$$$$corner.log; \
	  VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) VIEW_CORNER=$$$$corner VIEW_MODE=$$$$mode DEC_PORT_NS=$(3) FAB_RESET_RELEASE=$(4) \
	    $(PNR) -exit tests/views/readback.tcl > $$$$log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL) ' $$$$log; \
	  test $$$$status -eq 0 || { tail -3 $$$$log; exit 1; }; \
	done
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision),$(word 1,$(VIEWS_$(revision))),$(word 2,$(VIEWS_$(revision))),$(word 3,$(VIEWS_$(revision))))))

# The read-back must reject an abstract with a pin moved off the edge in
# either mode, views that miss a decoder port budget of 6 ns, and a
# functional model given as the shift one
.PHONY: test-views-check
test-views-check: $(VIEWS)/revA/$(DESIGN).lef $(VIEWS)/revA/host.v $(VIEWS)/revA/$(DESIGN)_slow.lib \
    $(VIEWS)/revA/$(DESIGN)_shift_slow.lib $(addprefix $(VIEWS)/revA/$(DESIGN)_,$(addsuffix .sdc,$(VIEW_MODES)))
	tests/views/bad_views.sh $(VIEWS)/revA $(VIEWS)/bad_lef dec_rd_en
	tests/views/expect_failure.sh 'FAIL 360 signal pins, 1 off the boundary dec_rd_en' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/bad_lef VIEW_LAYOUT=$(FLOW_OUT) VIEW_CORNER=slow DEC_PORT_NS=3.5 \
	  $(PNR) -exit tests/views/readback.tcl
	tests/views/expect_failure.sh 'FAIL 360 signal pins, 1 off the boundary dec_rd_en' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/bad_lef VIEW_LAYOUT=$(FLOW_OUT) VIEW_CORNER=slow VIEW_MODE=shift DEC_PORT_NS=3.5 \
	  $(PNR) -exit tests/views/readback.tcl
	tests/views/func_as_shift.sh $(VIEWS)/revA $(VIEWS)/bad_shift_model $(DESIGN)
	tests/views/expect_failure.sh 'FAIL 4 ports held in shift mode, 2 with a timing check core_rst_n fab_rst_n' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/bad_shift_model VIEW_LAYOUT=$(FLOW_OUT) VIEW_CORNER=slow VIEW_MODE=shift DEC_PORT_NS=3.5 \
	  $(PNR) -exit tests/views/readback.tcl
	tests/views/expect_failure.sh 'FAIL dec out core_clk budget 6.00 ns at slow' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/revA VIEW_CHECK_OUT=$(VIEWS)/bad_budget VIEW_LAYOUT=$(FLOW_OUT) \
	  VIEW_CORNER=slow DEC_PORT_NS=6.0 \
	  $(PNR) -exit tests/views/readback.tcl
