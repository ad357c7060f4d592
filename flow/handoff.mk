# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
TOP_ABSTRACT := $(TOP)/abstract
MODES := func shift
VIEW_CORNERS := ss tt ff

.PHONY: handoff abstract-top handoff-timing
abstract-top: $(TOP_ABSTRACT)/dce_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/dce_top_$(corner).lib)

# top abstract and views from the routed top, one corner a session
top_views_env = $(top_env) VIEWS=$(TOP_ABSTRACT) TIMING_VIEWS=1

$(TOP_ABSTRACT)/abstract.sum: FORCE
	$(call sum_inputs,$(TOP)/final.odb $(TOP)/final.spef $(TOP_SDC_FILES) $(COMMON_SCRIPTS) flow/handoff.mk \
	  $(FLOW_DIR)/scripts/top_views.tcl $(FLOW_DIR)/dce_top/setup.tcl \
	  $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/dce_slice_$(corner).lib),$(top_views_env))

$(TOP_ABSTRACT)/abstract.sum: $(TOP)/final.odb $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/dce_slice_$(corner).lib)

# Each session reads the slice's view of its own corner. The views are written without the
# inputs' driving cell, as the slice's are.
$(TOP_ABSTRACT)/dce_top_%.lib: $(TOP_ABSTRACT)/abstract.sum
	$(call run_stage,$(TOP_ABSTRACT)/abstract_$*.log,$(top_views_env) CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))) \
	  SLICE_LIB=$(ABSTRACT)/dce_slice_$*.lib,$(FLOW_DIR)/scripts/top_views.tcl)

$(TOP_ABSTRACT)/dce_top.lef: $(TOP_ABSTRACT)/dce_top_ss.lib ;

# constraints of each mode as the finish stage's timer holds them, drivers included
$(SLICE)/modes/dce_slice.%.sdc: $(SLICE)/final.odb constraints/dce_slice.%.sdc $(SLICE_SDC_FILES) \
		$(FLOW_DIR)/scripts/mode_sdc.tcl $(FLOW_DIR)/scripts/corners.tcl
	$(call run_stage,$(SLICE)/modes/$*.log,$(slice_env) SDC=constraints/dce_slice.$*.sdc OUT=$@,$(FLOW_DIR)/scripts/mode_sdc.tcl)

$(TOP)/modes/dce_top.%.sdc: $(TOP)/final.odb constraints/dce_top.%.sdc $(TOP_SDC_FILES) \
		$(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib $(FLOW_DIR)/scripts/mode_sdc.tcl $(FLOW_DIR)/scripts/corners.tcl
	$(call run_stage,$(TOP)/modes/$*.log,$(top_env) SDC=constraints/dce_top.$*.sdc OUT=$@,$(FLOW_DIR)/scripts/mode_sdc.tcl)

# layout, netlist, parasitics, constraints, abstract and views of both levels, and the manifest
# The kit has one set of extraction rules, so one SPEF a level serves every corner.
handoff: finish-slice finish-top abstract-top $(foreach mode,$(MODES),$(SLICE)/modes/dce_slice.$(mode).sdc \
		$(TOP)/modes/dce_top.$(mode).sdc)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/dce_slice $(HANDOFF)/dce_top
	cp $(SLICE)/final.gds $(HANDOFF)/dce_slice/dce_slice.gds
	cp $(SLICE)/final.v $(HANDOFF)/dce_slice/dce_slice.v
	cp $(SLICE)/final.spef $(HANDOFF)/dce_slice/dce_slice.spef
	cp $(foreach mode,$(MODES),$(SLICE)/modes/dce_slice.$(mode).sdc) $(HANDOFF)/dce_slice/
	cp $(ABSTRACT)/dce_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/dce_slice_$(corner).lib) \
	  $(HANDOFF)/dce_slice/
	cp $(TOP)/final.gds $(HANDOFF)/dce_top/dce_top.gds
	cp $(TOP)/final.v $(HANDOFF)/dce_top/dce_top.v
	cp $(TOP)/final.spef $(HANDOFF)/dce_top/dce_top.spef
	cp $(foreach mode,$(MODES),$(TOP)/modes/dce_top.$(mode).sdc) $(HANDOFF)/dce_top/
	cp $(TOP_ABSTRACT)/dce_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/dce_top_$(corner).lib) \
	  $(HANDOFF)/dce_top/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)

# port paths of the top's views against the routed top, at SS and FF
HANDOFF_TIMING := $(BUILD)/handoff_timing
HANDOFF_INPUTS ?= s_axis_tdata[0] s_axis_tvalid
HANDOFF_OUTPUTS ?= m_axi_wdata[0] m_axi_awvalid

handoff-timing: abstract-top
	@mkdir -p $(HANDOFF_TIMING)
	@rm -f $(HANDOFF_TIMING)/*.result $(HANDOFF_TIMING)/compare_*.txt
	@for corner in SS FF; do \
	  for side in routed view; do \
	    echo "handoff timing: $$side at $$corner, log in $(HANDOFF_TIMING)/$${side}_$$corner.log"; \
	    env $(top_env) SDC=constraints/dce_top.func.sdc TIMING_VIEWS=1 SLICE_VIEWS=$(ABSTRACT) \
	      VIEWS=$(TOP_ABSTRACT) OUT=$(HANDOFF_TIMING) CORNER=$$corner SIDE=$$side \
	      INPUTS="$(HANDOFF_INPUTS)" OUTPUTS="$(HANDOFF_OUTPUTS)" \
	      $(PNR) scripts/handoff_timing.tcl > $(HANDOFF_TIMING)/$${side}_$$corner.log 2>&1 \
	      || { tail -n 5 $(HANDOFF_TIMING)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	@{ echo "corner port check routed_ps view_ps view_derated_ps difference_ps"; \
	  cat $(HANDOFF_TIMING)/compare_ss.txt $(HANDOFF_TIMING)/compare_ff.txt; } \
	  | column -t | tee $(HANDOFF_TIMING)/summary.txt
