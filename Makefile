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
