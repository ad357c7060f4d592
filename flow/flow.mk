# Floorplan, placement, clock tree, routing and finish

BUILD ?= build
include tools/pnr.mk

# folder of the stage scripts and the levels' settings
FLOW_DIR ?= flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

SLICE_NETLIST ?= $(BUILD)/dce_slice/synth/synth.v
SLICE_SDC ?= constraints/dce_slice.func.sdc
TOP_NETLIST ?= $(BUILD)/dce_top/synth/synth.v
TOP_SDC ?= constraints/dce_top.func.sdc

# The constraints source their neighbours, so every file of their folder counts.
SLICE_SDC_FILES = $(wildcard $(dir $(SLICE_SDC))*.sdc)
TOP_SDC_FILES = $(wildcard $(dir $(TOP_SDC))*.sdc)

SLICE := $(BUILD)/dce_slice
TOP := $(BUILD)/dce_top
ABSTRACT := $(SLICE)/abstract

.PHONY: floorplan-slice place-slice abstract-slice floorplan-top place-top place \
	cts-slice route-slice finish-slice cts-top route-top finish-top \
	pictures check-floorplan check-floorplan-slice check-floorplan-top
floorplan-slice: $(SLICE)/floorplan.odb
place-slice: $(SLICE)/place.odb
abstract-slice: $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib \
	$(ABSTRACT)/dce_slice_tt.lib
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
place: place-slice place-top
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
finish-slice: $(SLICE)/final.odb $(SLICE)/final.gds abstract-slice
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.odb $(TOP)/final.gds

# stage inputs
COMMON_SCRIPTS := tools/pnr.mk flow/flow.mk $(FLOW_DIR)/scripts/libraries.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/read_design.tcl \
	$(FLOW_DIR)/scripts/scan.tcl $(FLOW_DIR)/scripts/pdn.tcl $(FLOW_DIR)/scripts/rows.tcl \
	$(FLOW_DIR)/scripts/spares.tcl $(FLOW_DIR)/scripts/revision.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan.tcl \
	$(FLOW_DIR)/scripts/rows.tcl $(FLOW_DIR)/scripts/revision.tcl
LATER_SCRIPTS := tools/pnr.mk flow/flow.mk $(FLOW_DIR)/scripts/corners.tcl $(FLOW_DIR)/scripts/stage.tcl
CTS_SCRIPTS := $(LATER_SCRIPTS) $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/clock_report.tcl
ROUTE_SCRIPTS := $(LATER_SCRIPTS) $(FLOW_DIR)/scripts/route.tcl tools/pnr_repair.tcl
FINISH_SCRIPTS := $(LATER_SCRIPTS) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/clock_report.tcl \
	$(FLOW_DIR)/scripts/spares.tcl

# GDS: the kit's cells of every threshold voltage, and the macros, which have no layout
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
SLICE_MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef)
TOP_MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeregfile_64x64.lef) \
	$(ABSTRACT)/dce_slice.lef

# merge a level's DEF with its cells' layouts: DEF, design, LEFs, block GDS, log
define merge_gds
	@echo "merging $@, log in $(5)"
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/scripts/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd in_def=$(1) \
	  -rd design=$(2) -rd lefs="$(3)" -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(4)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ > $(5) 2>&1 || { tail -n 20 $(5); rm -f $@; exit 1; }
	@tail -n 1 $(5)
endef

slice_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=dce_slice RESULTS=$(SLICE) \
	NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)
top_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=dce_top RESULTS=$(TOP) \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	SLICE_LEF=$(ABSTRACT)/dce_slice.lef SLICE_LIB=$(ABSTRACT)/dce_slice_ss.lib \
	SLICE_LIB_SS=$(ABSTRACT)/dce_slice_ss.lib SLICE_LIB_FF=$(ABSTRACT)/dce_slice_ff.lib

# A stage runs again only when the content of its inputs or its settings changes. The
# sum file is rewritten only then, so its date moves only then.
define sum_inputs
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# run one stage: log file, environment, script
define run_stage
	@mkdir -p $(dir $(1))
	@echo "running $(notdir $(3)), log in $(1)"
	@start=$$(date +%s); \
	env $(2) $(PNR) -log $(1) $(3) > /dev/null \
	  || { tail -n 30 $(1); exit 1; }; \
	echo "$(notdir $(3)) took $$(( $$(date +%s) - start )) s" | tee $(1:.log=.time)
endef

.PHONY: FORCE
FORCE:

# slice floorplan
$(SLICE)/floorplan.sum: FORCE
	$(call sum_inputs,$(SLICE_NETLIST) $(SLICE_SDC_FILES) $(FLOORPLAN_SCRIPTS) \
	  $(FLOW_DIR)/dce_slice/setup.tcl $(FLOW_DIR)/dce_slice/floorplan.tcl,$(slice_env))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	$(call run_stage,$(SLICE)/logs/floorplan.log,$(slice_env),$(FLOW_DIR)/scripts/floorplan.tcl)

$(SLICE)/floorplan.def: $(SLICE)/floorplan.odb ;

# slice placement
$(SLICE)/place.sum: FORCE
	$(call sum_inputs,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(PLACE_SCRIPTS) \
	  $(FLOW_DIR)/dce_slice/setup.tcl,$(slice_env))

$(SLICE)/place.sum: $(SLICE)/floorplan.odb

$(SLICE)/place.odb: $(SLICE)/place.sum
	$(call run_stage,$(SLICE)/logs/place.log,$(slice_env),$(FLOW_DIR)/scripts/place.tcl)

$(SLICE)/place.def: $(SLICE)/place.odb ;

# slice clock tree
$(SLICE)/cts.sum: FORCE
	$(call sum_inputs,$(SLICE)/place.odb $(SLICE_SDC_FILES) $(CTS_SCRIPTS) \
	  $(FLOW_DIR)/dce_slice/setup.tcl $(FLOW_DIR)/dce_slice/clock.tcl $(FLOW_DIR)/dce_slice/eco.tcl,$(slice_env))

$(SLICE)/cts.sum: $(SLICE)/place.odb

$(SLICE)/cts.odb: $(SLICE)/cts.sum
	$(call run_stage,$(SLICE)/logs/cts.log,$(slice_env),$(FLOW_DIR)/scripts/cts.tcl)

# slice routing
$(SLICE)/route.sum: FORCE
	$(call sum_inputs,$(SLICE)/cts.odb $(SLICE_SDC_FILES) $(ROUTE_SCRIPTS) \
	  $(FLOW_DIR)/dce_slice/setup.tcl $(FLOW_DIR)/dce_slice/clock.tcl $(FLOW_DIR)/dce_slice/eco.tcl,$(slice_env))

$(SLICE)/route.sum: $(SLICE)/cts.odb

$(SLICE)/route.odb: $(SLICE)/route.sum
	$(call run_stage,$(SLICE)/logs/route.log,$(slice_env),$(FLOW_DIR)/scripts/route.tcl)

# slice finish: final layout, netlist, parasitics and GDS
$(SLICE)/final.sum: FORCE
	$(call sum_inputs,$(SLICE)/route.odb $(SLICE_SDC_FILES) $(FINISH_SCRIPTS) $(FLOW_DIR)/dce_slice/clock.tcl \
	  $(FLOW_DIR)/dce_slice/setup.tcl,$(slice_env))

$(SLICE)/final.sum: $(SLICE)/route.odb

$(SLICE)/final.odb: $(SLICE)/final.sum
	$(call run_stage,$(SLICE)/logs/finish.log,$(slice_env),$(FLOW_DIR)/scripts/finish.tcl)

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb ;

$(SLICE)/final.gds: $(SLICE)/final.def $(FLOW_DIR)/scripts/merge_gds.py
	$(call merge_gds,$<,dce_slice,$(CELL_LEFS) $(SLICE_MACRO_LEFS),,$(SLICE)/logs/gds.log)

# slice abstract from the routed slice, one corner a session
$(ABSTRACT)/abstract.sum: FORCE
	$(call sum_inputs,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_SDC_FILES) $(COMMON_SCRIPTS) \
	  $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/dce_slice/setup.tcl,$(slice_env))

$(ABSTRACT)/abstract.sum: $(SLICE)/final.odb

# The views are written without the inputs' driving cell, which the constraints leave out
# under TIMING_VIEWS, because the model would count it into every arc.
$(ABSTRACT)/dce_slice_ss.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_ss.log,$(slice_env) CORNER=SS TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

$(ABSTRACT)/dce_slice_ff.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_ff.log,$(slice_env) CORNER=FF TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

# the typical view is for power
$(ABSTRACT)/dce_slice_tt.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_tt.log,$(slice_env) CORNER=TT TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

$(ABSTRACT)/dce_slice.lef: $(ABSTRACT)/dce_slice_ss.lib ;

# top floorplan
$(TOP)/floorplan.sum: FORCE
	$(call sum_inputs,$(TOP_NETLIST) $(TOP_SDC_FILES) $(FLOORPLAN_SCRIPTS) \
	  $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib \
	  $(FLOW_DIR)/dce_top/setup.tcl $(FLOW_DIR)/dce_top/floorplan.tcl,$(top_env))

$(TOP)/floorplan.sum: $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call run_stage,$(TOP)/logs/floorplan.log,$(top_env),$(FLOW_DIR)/scripts/floorplan.tcl)

$(TOP)/floorplan.def: $(TOP)/floorplan.odb ;

# top placement
$(TOP)/place.sum: FORCE
	$(call sum_inputs,$(TOP)/floorplan.odb $(TOP_SDC_FILES) $(PLACE_SCRIPTS) \
	  $(ABSTRACT)/dce_slice_ss.lib $(FLOW_DIR)/dce_top/setup.tcl,$(top_env))

$(TOP)/place.sum: $(TOP)/floorplan.odb

$(TOP)/place.odb: $(TOP)/place.sum
	$(call run_stage,$(TOP)/logs/place.log,$(top_env),$(FLOW_DIR)/scripts/place.tcl)

$(TOP)/place.def: $(TOP)/place.odb ;

# top clock tree
$(TOP)/cts.sum: FORCE
	$(call sum_inputs,$(TOP)/place.odb $(TOP_SDC_FILES) $(CTS_SCRIPTS) $(FLOW_DIR)/scripts/trunk.tcl $(FLOW_DIR)/scripts/trunk_blocks.tcl \
	  $(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib \
	  $(FLOW_DIR)/dce_top/setup.tcl $(FLOW_DIR)/dce_top/clock.tcl $(FLOW_DIR)/dce_top/eco.tcl,$(top_env))

$(TOP)/cts.sum: $(TOP)/place.odb

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call run_stage,$(TOP)/logs/cts.log,$(top_env),$(FLOW_DIR)/scripts/cts.tcl)

# top routing
$(TOP)/route.sum: FORCE
	$(call sum_inputs,$(TOP)/cts.odb $(TOP_SDC_FILES) $(ROUTE_SCRIPTS) \
	  $(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib \
	  $(FLOW_DIR)/dce_top/setup.tcl $(FLOW_DIR)/dce_top/clock.tcl $(FLOW_DIR)/dce_top/eco.tcl,$(top_env))

$(TOP)/route.sum: $(TOP)/cts.odb

$(TOP)/route.odb: $(TOP)/route.sum
	$(call run_stage,$(TOP)/logs/route.log,$(top_env),$(FLOW_DIR)/scripts/route.tcl)

# top finish
$(TOP)/final.sum: FORCE
	$(call sum_inputs,$(TOP)/route.odb $(TOP_SDC_FILES) $(FINISH_SCRIPTS) $(FLOW_DIR)/dce_top/clock.tcl \
	  $(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib $(FLOW_DIR)/dce_top/setup.tcl,$(top_env))

$(TOP)/final.sum: $(TOP)/route.odb

$(TOP)/final.odb: $(TOP)/final.sum
	$(call run_stage,$(TOP)/logs/finish.log,$(top_env),$(FLOW_DIR)/scripts/finish.tcl)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds $(ABSTRACT)/dce_slice.lef $(FLOW_DIR)/scripts/merge_gds.py
	$(call merge_gds,$<,dce_top,$(CELL_LEFS) $(TOP_MACRO_LEFS),$(SLICE)/final.gds,$(TOP)/logs/gds.log)

# layout pictures, drawn by OpenROAD from the DEF
pictures: $(SLICE)/place.png $(TOP)/place.png

$(SLICE)/place.png: $(SLICE)/place.def $(FLOW_DIR)/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef)" \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(SLICE)/logs/picture.log

$(TOP)/place.png: $(TOP)/place.def $(ABSTRACT)/dce_slice.lef $(FLOW_DIR)/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeregfile_64x64.lef) $(ABSTRACT)/dce_slice.lef" \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/logs/picture.log

# spare groups of the final layouts against their floorplans
# The targets read the layouts as they stand and build nothing; a missing file fails them.
.PHONY: check-spares check-spares-slice check-spares-top check-spares-selftest
check-spares: check-spares-slice check-spares-top

check-spares-slice:
	$(PYTHON) scripts/check_spares.py --def $(SLICE)/final.def --floorplan-def $(SLICE)/floorplan.def \
	  --clock core_clk

check-spares-top:
	$(PYTHON) scripts/check_spares.py --def $(TOP)/final.def --floorplan-def $(TOP)/floorplan.def \
	  --clock core_clk --fabric-clock fabric_clk

# pictures of the spare groups in the final layouts, for the floorplan document
.PHONY: spare-pictures
spare-pictures:
	$(PYTHON) $(FLOW_DIR)/scripts/spare_picture.py --def $(SLICE)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLICE_MACRO_LEFS)) --out doc/images/spares_slice.png
	$(PYTHON) $(FLOW_DIR)/scripts/spare_picture.py --def $(TOP)/final.def --scale 0.5 \
	  $(addprefix --lef ,$(CELL_LEFS) $(TOP_MACRO_LEFS)) --out doc/images/spares_top.png

# the spare check on its own cases: each good case passes, and each other case fails the
# one check named beside it, the fabric cases against their own floorplan and with the
# fabric clock
SPARE_CASES := missing_cell:group_contents moved:spares_in_place far:register_distance \
	used:group_connections
FABRIC_SPARE_CASES := fabric_clock:group_connections fabric_lost:fabric_flops
FABRIC_SPARE_OPTIONS := --floorplan-def tests/cases/spares_fabric_floorplan.def --clock core_clk \
	--fabric-clock fabric_clk

define spare_cases
	@for entry in $(1); do \
	  case=$${entry%%:*}; expected="$${entry#*:}"; expected="$${expected//_/ }"; \
	  echo "spare case $$case, expecting a miss of $$expected"; \
	  if output=$$($(PYTHON) scripts/check_spares.py --def tests/cases/spares_$$case.def $(2)); then \
	    echo "$$output"; echo "FAIL: case $$case passed"; exit 1; fi; \
	  echo "$$output" | grep '^FAIL'; \
	  echo "$$output" | grep -qx "FAILED: 1 checks: $$expected" \
	    || { echo "FAIL: case $$case did not fail $$expected alone"; exit 1; }; \
	done
endef

check-spares-selftest:
	$(PYTHON) scripts/check_spares.py --def tests/cases/spares_good.def \
	  --floorplan-def tests/cases/spares_floorplan.def --clock core_clk
	$(call spare_cases,$(SPARE_CASES),--floorplan-def tests/cases/spares_floorplan.def --clock core_clk)
	$(PYTHON) scripts/check_spares.py --def tests/cases/spares_fabric_good.def $(FABRIC_SPARE_OPTIONS)
	$(call spare_cases,$(FABRIC_SPARE_CASES),$(FABRIC_SPARE_OPTIONS))
	@echo "spare check self-test passed"

# floorplan and scan targets held against the placed layouts
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/place.def
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE)/place.def --flow $(FLOW_DIR)

check-floorplan-top: $(TOP)/place.def $(ABSTRACT)/dce_slice.lef
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/place.def --flow $(FLOW_DIR) \
	  --lef $(ABSTRACT)/dce_slice.lef
