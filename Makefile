# Maar-DCE build

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: help

help:
	@echo "make cases      regenerate the bench's cases from the reference model"
	@echo "make sim        run every bench run on the RTL"
	@echo "make synth      synthesize both levels"
	@echo "make place      floorplan and place both levels"
	@echo "make ci         what CI runs"

# reference model and bench cases
include model/model.mk

# simulation of the RTL
include tb/tb.mk

# implementation flow and its tools
include tools/tools.mk
include flow/flow.mk

# sign-off runs, each with its own output folder
SIGNOFF := signoff run -j $(THREADS)

.PHONY: signoff-bench signoff-early signoff ci
signoff-bench:
	$(SIGNOFF) signoff/dce_slice.toml --only lock,design,bench --out $(BUILD)/signoff/dce_slice.bench
	$(SIGNOFF) signoff/dce_top.toml --only lock,design,bench --out $(BUILD)/signoff/dce_top.bench

signoff-early: place-slice synth-top
	$(SIGNOFF) signoff/dce_slice.toml --early $(BUILD)/dce_slice/place.def --out $(BUILD)/signoff/dce_slice.early
	$(SIGNOFF) signoff/dce_top.toml --early $(BUILD)/dce_top/synth/synth.v --out $(BUILD)/signoff/dce_top.early

# every level to GDS, then the whole sign-off of each, the slice first
# The project's own scan, four-state and flat-timing scripts are not written
# yet and stand in signoff/pending.
signoff: synth-slice finish-slice synth-top finish-top
	$(SIGNOFF) signoff/dce_slice.toml --out $(BUILD)/signoff/dce_slice
	$(SIGNOFF) signoff/dce_top.toml --out $(BUILD)/signoff/dce_top

# continuous integration
ci:
	scripts/ci_steps.sh

# the README's picture, reduced from the placed top level's
.PHONY: readme-picture
readme-picture: $(BUILD)/dce_top/place.png
	mkdir -p doc/images
	convert $< -resize 600x -colors 64 doc/images/dce_top_placed.png
