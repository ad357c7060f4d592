# Maar-DCE build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make cases      regenerate the bench's cases from the reference model"
	@echo "make sim        run every bench run on the RTL"
	@echo "make peak-check check the peak run's window with probes in the design"
	@echo "make synth      synthesize both levels"
	@echo "make place      floorplan and place both levels"
	@echo "make eco-top    a metal-only ECO of a signed-off layout (ECO_RTL, ECO_START; eco-slice too)"
	@echo "make signoff    every level to GDS, the whole sign-off of each and the own checks"
	@echo "make release    the release runs of both levels, after make signoff"
	@echo "make ci         what CI runs"

# reference model and bench cases
include model/model.mk

# simulation of the RTL
include tb/tb.mk
include tests/peak/peak.mk

# implementation flow and its tools
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk

# sign-off runs, each with its own output folder
SIGNOFF := signoff run -j $(THREADS)

.PHONY: signoff-bench signoff-early signoff ci
signoff-bench:
	$(SIGNOFF) signoff/dce_slice.toml --only lock,design,bench --out $(BUILD)/signoff/dce_slice.bench
	$(SIGNOFF) signoff/dce_top.toml --only lock,design,bench --out $(BUILD)/signoff/dce_top.bench

signoff-early: place-slice synth-top
	$(SIGNOFF) signoff/dce_slice.toml --early $(BUILD)/dce_slice/place.def --out $(BUILD)/signoff/dce_slice.early
	$(SIGNOFF) signoff/dce_top.toml --early $(BUILD)/dce_top/synth/synth.v --out $(BUILD)/signoff/dce_top.early

# every level to GDS, then the whole sign-off of each, the slice first, then
# the flat timing and the target checks of the final layouts, the scan shift
# simulation of the final netlists, the four-state run of the RTL and the peak
# window's check
signoff: synth-slice finish-slice synth-top finish-top
	$(SIGNOFF) signoff/dce_slice.toml --out $(BUILD)/signoff/dce_slice
	$(SIGNOFF) signoff/dce_top.toml --out $(BUILD)/signoff/dce_top
	$(MAKE) flat-timing check-targets
	$(MAKE) scan-sim xprop-sim peak-check

# the release bars of each level, the slice first, each in its own folder; both read the
# built layouts and the slice's whole run, so they follow make signoff
.PHONY: release release-slice release-top
release: release-slice release-top
release-slice:
	$(SIGNOFF) signoff/dce_slice.toml --release --out $(BUILD)/signoff/dce_slice.release
release-top:
	$(SIGNOFF) signoff/dce_top.toml --release --out $(BUILD)/signoff/dce_top.release

# flat timing of the final top with its four slices, each mode at each corner
# The targets read the final layouts as they stand and build nothing; a missing
# file fails them. FLAT_PERIOD_SCALE scales every clock period of the constraints.
FLAT := $(BUILD)/flat
FLAT_STA ?= $(PNR)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_PERIOD_SCALE ?= 1

.PHONY: flat-timing check-targets
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.result $(FLAT)/summary.txt
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: $$mode at $$corner, log in $(FLAT)/$${mode}_$$corner.log"; \
	    env PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) OUT=$(FLAT) MODE=$$mode CORNER=$$corner \
	      SDC_DIR=constraints PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
	      $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^flat: \(worst\|pass\|FAIL\)' $(FLAT)/$${mode}_$$corner.log \
	      || { echo "flat timing: $$mode at $$corner stopped"; tail -n 5 $(FLAT)/$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	{ echo "mode corner setup_ps hold_ps slice0_setup slice0_hold slice1_setup slice1_hold slice2_setup slice2_hold slice3_setup slice3_hold"; \
	  cat $(FLAT)/*.result 2>/dev/null; } | column -t | tee $(FLAT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; else echo "flat timing: pass"; fi; \
	exit $$status

# target checks of the final layouts: SLVT shares, slice size, channels and drop
check-targets:
	$(PYTHON) scripts/check_targets.py --build $(BUILD) --flow $(FLOW_DIR)

# static drop maps of both rails at 1.25 times peak power and the table of worst
# drops, from the last sign-off runs, which IR_RUN names
.PHONY: ir-maps
ir-maps:
	@test -n "$(IR_RUN)" || { echo "ir-maps: give the sign-off run as IR_RUN=NAME"; exit 1; }
	$(PYTHON) scripts/ir_maps.py --slice $(BUILD)/signoff/dce_slice --top $(BUILD)/signoff/dce_top \
	  --def $(BUILD)/dce_top/final.def --run "$(IR_RUN)" --images doc/images --table doc/ir_table.rst

# scan shift through every chain of the final netlists, the slice alone and the
# top with its four slices, then one chunk at the top after a cold reset
# It reads the final netlists as they stand and builds no layout.
.PHONY: scan-sim xprop-sim
scan-sim:
	scripts/scan_sim.py --level slice --threads $(THREADS) --build $(BUILD)/scan \
	  --slice-netlist $(BUILD)/dce_slice/final.v
	scripts/scan_sim.py --level top --threads $(THREADS) --build $(BUILD)/scan \
	  --slice-netlist $(BUILD)/dce_slice/final.v --top-netlist $(BUILD)/dce_top/final.v \
	  --simulator "$(SCAN_SIM)"

# four-state runs of the top RTL: no control output unknown once reset has acted
include tools/sim.mk
xprop-sim:
	XPROP_SIM="$(XPROP_SIM)" XPROP_BUILD=$(BUILD)/xprop scripts/xprop_sim.sh

# continuous integration, its steps side by side on CI_CORES cores
CI_CORES ?= 14
ci:
	CI_CORES=$(CI_CORES) scripts/ci_steps.sh

# pictures of the routed layouts, beside those of the placements in flow/flow.mk
pictures: $(SLICE)/final.png $(TOP)/final.png

$(SLICE)/final.png: $(SLICE)/final.def $(FLOW_DIR)/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(SLICE_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(SLICE)/logs/picture_final.log

$(TOP)/final.png: $(TOP)/final.def $(ABSTRACT)/dce_slice.lef $(FLOW_DIR)/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ \
	  LEFS="$(TOP_MACRO_LEFS)" \
	  $(OPENROAD) -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(TOP)/logs/picture_final.log

# the README's picture, reduced from the routed top level's
.PHONY: readme-picture
readme-picture: $(BUILD)/dce_top/final.png
	mkdir -p doc/images
	convert $< -resize 600x -colors 64 doc/images/dce_top_routed.png

# logic cells per unit of each synthesized level, for the specification's Size section
.PHONY: unit-cells
unit-cells:
	$(PYTHON) scripts/unit_cells.py $(BUILD)/dce_slice/synth/synth.v \
	  --unit '^g_copy=Copy units (three)' --unit '^g_fill=Fill packers (four)' \
	  --unit '^u_bank_xbar=Bank crossbar' --unit '^g_bank=Bank wrappers and clock gates' \
	  --unit '^u_offset_queue|^g_offset=Offset queues' --unit '^u_tile_ctrl=Tile control' \
	  --unit '^u_drain=Drain' --unit '^u_mbist=BIST' --unit '.=Port registers and glue'
	$(PYTHON) scripts/unit_cells.py $(BUILD)/dce_top/synth/synth.v \
	  --unit '^g_decoder=Decoders (four)' --unit '^u_dispatch=Dispatch' --unit '^u_write=Write engine' \
	  --unit '^u_staging|^g_staging=Staging' --unit '^u_stream=Stream input' --unit '^u_regs=AHB registers' \
	  --unit '^u_tap=TAP' --unit '^u_mbist=BIST' --unit '^u_reset=Reset controller' \
	  --unit '^u_lanes=Lane routing' --unit '.=Slice port drivers and glue'

# cells added after synthesis at each level, with sign-off's power over the peak window where it exists
ADDED := $(BUILD)/added_cells
CASES_ADDED := tests/cases/added_cells

.PHONY: added-cells added-cells-test
added-cells:
	@mkdir -p $(ADDED)
	$(PYTHON) scripts/added_cells.py --build $(BUILD)/dce_slice --level slice --out $(ADDED) \
	  $(addprefix --power ,$(wildcard $(BUILD)/signoff/dce_slice/power/instances.tsv))
	$(PYTHON) scripts/added_cells.py --build $(BUILD)/dce_top --level top --out $(ADDED) \
	  $(addprefix --power ,$(wildcard $(BUILD)/signoff/dce_top/power/instances.tsv))

# the small case must pass, and each bad copy of it must fail with its cause named
added-cells-test:
	@rm -rf $(ADDED)/test && mkdir -p $(ADDED)/test
	$(PYTHON) scripts/added_cells.py --build $(CASES_ADDED)/good --level slice \
	  --power $(CASES_ADDED)/good/power.tsv --out $(ADDED)/test/good > /dev/null
	@for case in bad_netlist:"cannot parse netlist line" bad_cell:"no rule classifies"; do \
	  name=$${case%%:*}; cause=$${case#*:}; \
	  cp -r $(CASES_ADDED)/good $(ADDED)/test/$$name && cp $(CASES_ADDED)/$$name/* $(ADDED)/test/$$name/; \
	  if $(PYTHON) scripts/added_cells.py --build $(ADDED)/test/$$name --level slice \
	      --out $(ADDED)/test/$$name.out 2> $(ADDED)/test/$$name.log > /dev/null; then \
	    echo "added-cells-test: $$name passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "$$cause" $(ADDED)/test/$$name.log || { echo "added-cells-test: $$name failed for another cause:"; \
	    tail -1 $(ADDED)/test/$$name.log; exit 1; }; \
	  echo "added-cells-test: $$name fails as it must: $$(tail -1 $(ADDED)/test/$$name.log)"; \
	done

# sha256 of both final GDS files, also with their dates zeroed
.PHONY: gds-hash
gds-hash:
	$(PYTHON) scripts/gds_hash.py $(BUILD)/dce_slice/final.gds $(BUILD)/dce_top/final.gds
