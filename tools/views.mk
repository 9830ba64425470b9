# Hand-off views and their read-back in the layout tool; included by the top Makefile

VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

# $(call view_pnr,SCRIPT,LOG,ENVIRONMENT)
define view_pnr
	@mkdir -p $(@D)
	VIEW_DESIGN=$(DESIGN) VIEW_THREADS=$(THREADS) $(3) \
	  $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call view_rules,REVISION,LAYOUT FOLDER,DECODER PORT BUDGET)
define view_rules
$(VIEWS)/$(1)/$(DESIGN).lef: $(2)/final.def flow/views/abstract.tcl
	$$(call view_pnr,flow/views/abstract.tcl,$(VIEWS)/$(1)/abstract.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2))
$(VIEWS)/$(1)/$(DESIGN).v: $(VIEWS)/$(1)/$(DESIGN).lef
	@test -f $$@

$(VIEWS)/$(1)/$(DESIGN)_%.lib: $(2)/final.def $(VIEWS)/$(1)/model.sdc flow/views/model.tcl
	$$(call view_pnr,flow/views/model.tcl,$(VIEWS)/$(1)/model_$$*.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) \
	  VIEW_CORNER=$$* VIEW_SDC=$(VIEWS)/$(1)/model.sdc SIGNOFF_MODE=func DEC_PORT_NS=$(3))
$(VIEWS)/$(1)/$(DESIGN)_%.spef: $(VIEWS)/$(1)/$(DESIGN)_%.lib
	@test -f $$@

$(addprefix $(VIEWS)/$(1)/$(DESIGN)_,$(addsuffix .sdc,$(VIEW_MODES))): $(VIEWS)/$(1)/$(DESIGN)_%.sdc: \
    $(VIEWS)/$(1)/$(DESIGN)_slow.lib $(SDC) flow/views/sdc.tcl
	$$(call view_pnr,flow/views/sdc.tcl,$(VIEWS)/$(1)/sdc_$$*.log,VIEW_OUT=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) \
	  VIEW_SDC=$(SDC) SIGNOFF_MODE=$$* DEC_PORT_NS=$(3))

.PHONY: check-views-timing-$(1)
check-views-timing-$(1): $(VIEWS)/$(1)/$(DESIGN).lef $(VIEWS)/$(1)/host.v \
    $(addprefix $(VIEWS)/$(1)/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS)))
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/$(1) VIEW_LAYOUT=$(2) VIEW_CORNER=$$$$corner DEC_PORT_NS=$(3) \
	    $(PNR) -exit tests/views/readback.tcl > $(VIEWS)/$(1)/readback_$$$$corner.log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL) ' $(VIEWS)/$(1)/readback_$$$$corner.log; \
	  test $$$$status -eq 0 || { tail -3 $(VIEWS)/$(1)/readback_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision),$(word 1,$(VIEWS_$(revision))),$(word 2,$(VIEWS_$(revision))))))

# The read-back must reject an abstract with a pin moved off the edge, and
# views that miss a decoder port budget of 6 ns
.PHONY: test-views-check
test-views-check: $(VIEWS)/revA/$(DESIGN).lef $(VIEWS)/revA/host.v $(VIEWS)/revA/$(DESIGN)_slow.lib
	tests/views/bad_views.sh $(VIEWS)/revA $(VIEWS)/bad_lef dec_rd_en
	tests/views/expect_failure.sh 'FAIL 360 signal pins, 1 off the boundary dec_rd_en' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/bad_lef VIEW_LAYOUT=$(FLOW_OUT) VIEW_CORNER=slow DEC_PORT_NS=3.5 \
	  $(PNR) -exit tests/views/readback.tcl
	tests/views/expect_failure.sh 'FAIL dec out core_clk budget 6.00 ns at slow' \
	  env VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(VIEWS)/revA VIEW_CHECK_OUT=$(VIEWS)/bad_budget VIEW_LAYOUT=$(FLOW_OUT) \
	  VIEW_CORNER=slow DEC_PORT_NS=6.0 \
	  $(PNR) -exit tests/views/readback.tcl
