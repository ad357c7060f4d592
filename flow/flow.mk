# Floorplan and placement

BUILD ?= build
include tools/pnr.mk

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
	pictures check-floorplan check-floorplan-slice check-floorplan-top
floorplan-slice: $(SLICE)/floorplan.odb
place-slice: $(SLICE)/place.odb
abstract-slice: $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib $(ABSTRACT)/dce_slice_ff.lib \
	$(ABSTRACT)/dce_slice_tt.lib
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
place: place-slice place-top

# stage inputs
COMMON_SCRIPTS := tools/pnr.mk flow/flow.mk flow/scripts/libraries.tcl
FLOORPLAN_SCRIPTS := $(COMMON_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/read_design.tcl \
	flow/scripts/scan.tcl flow/scripts/pdn.tcl
PLACE_SCRIPTS := $(COMMON_SCRIPTS) flow/scripts/place.tcl flow/scripts/scan.tcl

slice_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=dce_slice RESULTS=$(SLICE) \
	NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)
top_env = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=dce_top RESULTS=$(TOP) \
	NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	SLICE_LEF=$(ABSTRACT)/dce_slice.lef SLICE_LIB=$(ABSTRACT)/dce_slice_ss.lib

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
	  flow/dce_slice/setup.tcl flow/dce_slice/floorplan.tcl,$(slice_env))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	$(call run_stage,$(SLICE)/logs/floorplan.log,$(slice_env),flow/scripts/floorplan.tcl)

$(SLICE)/floorplan.def: $(SLICE)/floorplan.odb ;

# slice placement
$(SLICE)/place.sum: FORCE
	$(call sum_inputs,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(PLACE_SCRIPTS) \
	  flow/dce_slice/setup.tcl,$(slice_env))

$(SLICE)/place.sum: $(SLICE)/floorplan.odb

$(SLICE)/place.odb: $(SLICE)/place.sum
	$(call run_stage,$(SLICE)/logs/place.log,$(slice_env),flow/scripts/place.tcl)

$(SLICE)/place.def: $(SLICE)/place.odb ;

# slice abstract, one corner a session
$(ABSTRACT)/abstract.sum: FORCE
	$(call sum_inputs,$(SLICE)/place.odb $(SLICE_SDC_FILES) $(COMMON_SCRIPTS) flow/scripts/abstract.tcl \
	  flow/dce_slice/setup.tcl,$(slice_env))

$(ABSTRACT)/abstract.sum: $(SLICE)/place.odb

# The views are written without the inputs' driving cell, which the constraints leave out
# under TIMING_VIEWS, because the model would count it into every arc.
$(ABSTRACT)/dce_slice_ss.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_ss.log,$(slice_env) CORNER=SS TIMING_VIEWS=1,flow/scripts/abstract.tcl)

$(ABSTRACT)/dce_slice_ff.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_ff.log,$(slice_env) CORNER=FF TIMING_VIEWS=1,flow/scripts/abstract.tcl)

# the typical view is for power
$(ABSTRACT)/dce_slice_tt.lib: $(ABSTRACT)/abstract.sum
	$(call run_stage,$(ABSTRACT)/abstract_tt.log,$(slice_env) CORNER=TT TIMING_VIEWS=1,flow/scripts/abstract.tcl)

$(ABSTRACT)/dce_slice.lef: $(ABSTRACT)/dce_slice_ss.lib ;

# top floorplan
$(TOP)/floorplan.sum: FORCE
	$(call sum_inputs,$(TOP_NETLIST) $(TOP_SDC_FILES) $(FLOORPLAN_SCRIPTS) \
	  $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib \
	  flow/dce_top/setup.tcl flow/dce_top/floorplan.tcl,$(top_env))

$(TOP)/floorplan.sum: $(ABSTRACT)/dce_slice.lef $(ABSTRACT)/dce_slice_ss.lib

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call run_stage,$(TOP)/logs/floorplan.log,$(top_env),flow/scripts/floorplan.tcl)

$(TOP)/floorplan.def: $(TOP)/floorplan.odb ;

# top placement
$(TOP)/place.sum: FORCE
	$(call sum_inputs,$(TOP)/floorplan.odb $(TOP_SDC_FILES) $(PLACE_SCRIPTS) \
	  $(ABSTRACT)/dce_slice_ss.lib flow/dce_top/setup.tcl,$(top_env))

$(TOP)/place.sum: $(TOP)/floorplan.odb

$(TOP)/place.odb: $(TOP)/place.sum
	$(call run_stage,$(TOP)/logs/place.log,$(top_env),flow/scripts/place.tcl)

$(TOP)/place.def: $(TOP)/place.odb ;

# layout pictures, drawn by OpenROAD from the DEF
pictures: $(SLICE)/place.png $(TOP)/place.png

$(SLICE)/place.png: $(SLICE)/place.def flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeregfile_128x64.lef)" \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(SLICE)/logs/picture.log

$(TOP)/place.png: $(TOP)/place.def $(ABSTRACT)/dce_slice.lef flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeregfile_64x64.lef) $(ABSTRACT)/dce_slice.lef" \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl > $(TOP)/logs/picture.log

# floorplan and scan targets held against the placed layouts
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE)/place.def
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE)/place.def --flow flow

check-floorplan-top: $(TOP)/place.def $(ABSTRACT)/dce_slice.lef
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP)/place.def --flow flow \
	  --lef $(ABSTRACT)/dce_slice.lef
