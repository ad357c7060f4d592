# Metal-only ECO of a signed-off layout

# ECO_START is the folder of the layout to change (final.odb, final.def, final.spef), by
# default the level's own build; ECO_SLICE_START and ECO_TOP_START name one for each level.
# ECO_RTL is a folder laid out as rtl/.
ECO_START ?=
ECO_SLICE_START ?= $(or $(ECO_START),$(SLICE))
ECO_TOP_START ?= $(or $(ECO_START),$(TOP))

# the slice that the top holds: its abstract, timing views and GDS
ECO_SLICE_BUILD ?= $(SLICE)
ECO_SLICE_GDS ?= $(ECO_SLICE_BUILD)/final.gds

ECO_SLICE := $(ECO)/dce_slice
ECO_TOP := $(ECO)/dce_top
ECO_SCRIPTS := flow/eco.mk tools/tools.mk tools/eco_map.tcl $(FLOW_DIR)/scripts/eco_patch.py \
	$(FLOW_DIR)/scripts/eco_metal.tcl $(FLOW_DIR)/scripts/stage.tcl $(FLOW_DIR)/scripts/corners.tcl
KIT_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
ECO_SEED ?= 1

eco_slice_env = $(slice_env) RESULTS=$(ECO_SLICE) ECO_START=$(ECO_SLICE)/start
eco_top_env = $(top_env) RESULTS=$(ECO_TOP) ECO_START=$(ECO_TOP)/start \
	SLICE_LEF=$(ECO_SLICE_BUILD)/abstract/dce_slice.lef SLICE_LIB=$(ECO_SLICE_BUILD)/abstract/dce_slice_ss.lib \
	SLICE_LIB_SS=$(ECO_SLICE_BUILD)/abstract/dce_slice_ss.lib SLICE_LIB_FF=$(ECO_SLICE_BUILD)/abstract/dce_slice_ff.lib

.PHONY: eco-slice eco-top eco-trial eco-trial-slice eco-trial-top eco-trial-rtl-bench eco-trial-bench

# one level's ECO: level, folder, start, environment, Liberty of its macros
define eco_stage
	@echo "eco: $(1) from $(3), new netlist $(2)/synth/synth.v"
	@rm -rf $(2)/start $(2)/patch $(2)/final.* $(2)/check.json
	@mkdir -p $(2)/start $(2)/logs
	cp $(3)/final.odb $(3)/final.def $(3)/final.spef $(2)/start/
	@start=$$(date +%s); \
	$(PYTHON) $(FLOW_DIR)/scripts/eco_patch.py plan --settings $(FLOW_DIR)/$(1)/eco.tcl --top $(1) \
	  --liberty $(KIT_LIBERTY) $(5) --new-netlist $(2)/synth/synth.v --start-def $(2)/start/final.def \
	  --mapper "$(ECO_MAP)" --out $(2)/patch --seed $(ECO_SEED) 2>&1 | tee $(2)/logs/plan.log; \
	test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	echo "eco: layout session, log in $(2)/logs/eco.log"; \
	env $(4) $(PNR) -log $(2)/logs/eco.log $(FLOW_DIR)/scripts/eco_metal.tcl > /dev/null \
	  || { tail -n 30 $(2)/logs/eco.log; exit 1; }; \
	grep '^eco: ' $(2)/logs/eco.log; \
	$(PYTHON) $(FLOW_DIR)/scripts/eco_patch.py check --settings $(FLOW_DIR)/$(1)/eco.tcl --top $(1) \
	  --liberty $(KIT_LIBERTY) $(5) --new-netlist $(2)/synth/synth.v --start-def $(2)/start/final.def \
	  --final-def $(2)/final.def --plan $(2)/patch/plan.json --out $(2)/check.json --seed $(ECO_SEED) \
	  2>&1 | tee $(2)/logs/check.log; \
	test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s before the GDS" | tee $(2)/logs/eco.time
endef

# slice
$(ECO_SLICE)/eco.sum: FORCE
	$(call sum_inputs,$(ECO_SLICE_START)/final.odb $(ECO_SLICE)/synth/synth.v $(ECO_SCRIPTS) $(SLICE_SDC_FILES) \
	  $(FLOW_DIR)/dce_slice/setup.tcl $(FLOW_DIR)/dce_slice/clock.tcl $(FLOW_DIR)/dce_slice/eco.tcl,$(eco_slice_env))

$(ECO_SLICE)/eco.sum: $(ECO_SLICE)/synth/synth.v

$(ECO_SLICE)/final.def: $(ECO_SLICE)/eco.sum
	$(call eco_stage,dce_slice,$(ECO_SLICE),$(ECO_SLICE_START),$(eco_slice_env),\
	  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(SLICE_MACROS))))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def $(FLOW_DIR)/scripts/merge_gds.py
	$(call merge_gds,$<,dce_slice,$(CELL_LEFS) $(SLICE_MACRO_LEFS),,$(ECO_SLICE)/logs/gds.log)

# views of the changed slice, written as the flow writes the start's, for the top that holds it
# A slice ECO may route on M5 and M6, which the top sees only through these views.
.PHONY: eco-slice-abstract
eco-slice-abstract: $(ECO_SLICE)/abstract/dce_slice_ss.lib $(ECO_SLICE)/abstract/dce_slice_ff.lib \
	$(ECO_SLICE)/abstract/dce_slice_tt.lib

$(ECO_SLICE)/abstract/dce_slice_ss.lib: $(ECO_SLICE)/final.def $(FLOW_DIR)/scripts/abstract.tcl
	$(call run_stage,$(ECO_SLICE)/abstract/abstract_ss.log,$(eco_slice_env) CORNER=SS TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

$(ECO_SLICE)/abstract/dce_slice_ff.lib: $(ECO_SLICE)/final.def $(FLOW_DIR)/scripts/abstract.tcl
	$(call run_stage,$(ECO_SLICE)/abstract/abstract_ff.log,$(eco_slice_env) CORNER=FF TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

$(ECO_SLICE)/abstract/dce_slice_tt.lib: $(ECO_SLICE)/final.def $(FLOW_DIR)/scripts/abstract.tcl
	$(call run_stage,$(ECO_SLICE)/abstract/abstract_tt.log,$(eco_slice_env) CORNER=TT TIMING_VIEWS=1,$(FLOW_DIR)/scripts/abstract.tcl)

$(ECO_SLICE)/abstract/dce_slice.lef: $(ECO_SLICE)/abstract/dce_slice_ss.lib ;

eco-slice: $(ECO_SLICE)/final.gds
	@grep -h 'check: pass' $(ECO_SLICE)/logs/check.log
	@cat $(ECO_SLICE)/logs/eco.time
	@{ echo "corner delay before_ps after_ps"; cat $(ECO_SLICE)/reports/eco_slack.txt; } | column -t

# top
$(ECO_TOP)/eco.sum: FORCE
	$(call sum_inputs,$(ECO_TOP_START)/final.odb $(ECO_TOP)/synth/synth.v $(ECO_SCRIPTS) $(TOP_SDC_FILES) \
	  $(ECO_SLICE_BUILD)/abstract/dce_slice_ss.lib $(ECO_SLICE_BUILD)/abstract/dce_slice_ff.lib \
	  $(FLOW_DIR)/dce_top/setup.tcl $(FLOW_DIR)/dce_top/clock.tcl $(FLOW_DIR)/dce_top/eco.tcl,$(eco_top_env))

$(ECO_TOP)/eco.sum: $(ECO_TOP)/synth/synth.v

$(ECO_TOP)/final.def: $(ECO_TOP)/eco.sum
	$(call eco_stage,dce_top,$(ECO_TOP),$(ECO_TOP_START),$(eco_top_env),\
	  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(TOP_MACROS))) $(ECO_SLICE_BUILD)/abstract/dce_slice_ss.lib)

# The slice's GDS is taken as it stands, never rebuilt from here.
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(FLOW_DIR)/scripts/merge_gds.py
	@test -f $(ECO_SLICE_GDS) || { echo "eco: no slice GDS $(ECO_SLICE_GDS)"; exit 1; }
	$(call merge_gds,$<,dce_top,$(CELL_LEFS) $(filter-out %/dce_slice.lef,$(TOP_MACRO_LEFS)) \
	  $(ECO_SLICE_BUILD)/abstract/dce_slice.lef,$(ECO_SLICE_GDS),$(ECO_TOP)/logs/gds.log)

eco-top: $(ECO_TOP)/final.gds
	@grep -h 'check: pass' $(ECO_TOP)/logs/check.log
	@cat $(ECO_TOP)/logs/eco.time
	@{ echo "corner delay before_ps after_ps"; cat $(ECO_TOP)/reports/eco_slack.txt; } | column -t

# The trial's change is a patch to a copy of the RTL, which is never released.
ECO_TRIAL := tests/cases/eco_trial

$(ECO)/rtl/trial.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_TRIAL)/rtl.patch $(sort $(wildcard rtl/*/*.sv)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO)/rtl/applied: $(ECO)/rtl/trial.sum
	@find $(ECO)/rtl -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cp -r rtl/. $(ECO)/rtl/
	patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_TRIAL)/rtl.patch
	@touch $@

eco-trial-slice: $(ECO)/rtl/applied
	$(MAKE) eco-slice ECO_RTL=$(ECO)/rtl

# The top holds the changed slice, with the views written from it.
eco-trial-top: $(ECO)/rtl/applied eco-trial-slice
	$(MAKE) eco-slice-abstract ECO_RTL=$(ECO)/rtl
	$(MAKE) eco-top ECO_RTL=$(ECO)/rtl ECO_SLICE_BUILD=$(ECO_SLICE)

eco-trial: eco-trial-top

# the bench with the trial's expectation, on the trial's RTL and on the ECO's netlists
ECO_TB := $(ECO)/tb

$(ECO_TB)/dce_tb.sv: tb/dce_tb.sv $(ECO_TRIAL)/bench.patch
	@mkdir -p $(@D)
	cp tb/dce_tb.sv $@
	patch --no-backup-if-mismatch $@ < $(ECO_TRIAL)/bench.patch

# The trial's bench must pass on the trial's RTL and fail on the RTL of rtl/
define trial_rtl_bench
	verilator --binary --timing -j $(TB_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --timescale 1ns/1ps --top-module dce_tb -Mdir $(ECO_TB)/$(1) -o dce_tb $(ECO_TB)/dce_tb.sv \
	  $(filter-out rtl/%,$(TB_RTL)) $(2) > $(ECO_TB)/$(1).log 2>&1 || { tail -n 40 $(ECO_TB)/$(1).log; exit 1; }
	$(ECO_TB)/$(1)/dce_tb +test=regs +period_ns=$(TB_PERIOD) > $(ECO_TB)/regs_$(1).log 2>&1 || true
	@echo "regs on the $(1) RTL: $$(grep -m 1 '^BENCH FAIL\|^BENCH PASS' $(ECO_TB)/regs_$(1).log || echo 'no verdict')"
endef

eco-trial-rtl-bench: $(ECO_TB)/dce_tb.sv $(ECO)/rtl/applied
	$(call trial_rtl_bench,trial,$(wildcard $(ECO)/rtl/*/*.sv))
	$(call trial_rtl_bench,unchanged,$(filter rtl/%,$(TB_RTL)))
	@grep -q '^BENCH PASS' $(ECO_TB)/regs_trial.log && grep -q '^BENCH FAIL' $(ECO_TB)/regs_unchanged.log \
	  && echo "eco-trial-rtl-bench: pass" || { echo "eco-trial-rtl-bench: FAIL"; exit 1; }

eco-trial-bench: $(ECO_TB)/dce_tb.sv
	$(PYTHON) scripts/eco_bench.py --bench $(ECO_TB)/dce_tb.sv --slice-netlist $(ECO_SLICE)/final.v \
	  --top-netlist $(ECO_TOP)/final.v --test regs --build $(ECO)/bench --simulator "$(SCAN_SIM)"

# The stage's own check must fail on the unpatched start and on the result with one spare
# cell moved by a site.
define eco_selftest
	@mkdir -p $(2)/selftest
	@echo "eco selftest: the start layout against the new netlist"
	@if $(PYTHON) $(FLOW_DIR)/scripts/eco_patch.py check --settings $(FLOW_DIR)/$(1)/eco.tcl --top $(1) \
	  --liberty $(KIT_LIBERTY) $(3) --new-netlist $(2)/synth/synth.v --start-def $(2)/start/final.def \
	  --final-def $(2)/start/final.def --plan $(2)/patch/plan.json --out $(2)/selftest/start.json --seed $(ECO_SEED) \
	  > $(2)/selftest/start.log 2>&1; then echo "eco selftest: FAIL, the check passed"; exit 1; fi
	@grep 'differ\|STOP' $(2)/selftest/start.log
	@echo "eco selftest: one spare cell moved"
	$(PYTHON) tests/cases/eco_trial/move_cell.py --def $(2)/final.def --out $(2)/selftest/moved.def --dx 54 \
	  --cell $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["spares"][0])' $(2)/patch/plan.json)
	@if $(PYTHON) $(FLOW_DIR)/scripts/eco_patch.py check --settings $(FLOW_DIR)/$(1)/eco.tcl --top $(1) \
	  --liberty $(KIT_LIBERTY) $(3) --new-netlist $(2)/synth/synth.v --start-def $(2)/start/final.def \
	  --final-def $(2)/selftest/moved.def --plan $(2)/patch/plan.json --out $(2)/selftest/moved.json --seed $(ECO_SEED) \
	  > $(2)/selftest/moved.log 2>&1; then echo "eco selftest: FAIL, the check passed"; exit 1; fi
	@grep 'component\|STOP' $(2)/selftest/moved.log
	@echo "eco selftest: pass, the check failed on both"
endef

.PHONY: eco-selftest-slice eco-selftest-top
eco-selftest-slice:
	$(call eco_selftest,dce_slice,$(ECO_SLICE),$(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(SLICE_MACROS))))

eco-selftest-top:
	$(call eco_selftest,dce_top,$(ECO_TOP),$(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(TOP_MACROS))) \
	  $(ECO_SLICE_BUILD)/abstract/dce_slice_ss.lib)
