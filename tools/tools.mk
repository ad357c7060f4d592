# Synthesis and equivalence

SLICE_SYNTH := $(BUILD)/dce_slice/synth
TOP_SYNTH := $(BUILD)/dce_top/synth
EQUIV := $(BUILD)/equiv

# RTL of each level, packages first
# The top reads the slice's files only for the black box's ports.
rtl_files = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
SLICE_RTL ?= $(call rtl_files,$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)))
TOP_RTL ?= $(call rtl_files,$(sort $(wildcard rtl/common/*.sv rtl/decoder/*.sv rtl/top/*.sv rtl/slice/*.sv)))

SLICE_MACROS := fakeram_256x64 fakeregfile_128x64
TOP_MACROS := fakeram7_256x256 fakeregfile_64x64
TOP_CLOCKS := core_clk fabric_clk jtag_tck

# the slice's SS timing view, once there is one
# Without it, synthesis of the top guesses the times at the slice's pins.
TOP_SLICE_VIEW ?=

# SLVT cells allowed: all, none, or a list of cell patterns
SLICE_SLVT ?= all
TOP_SLVT ?= all

# netlists to prove, and the wall-clock budget of each proof in seconds
EQUIV_SLICE_NETLIST ?= $(SLICE_SYNTH)/synth.v
EQUIV_TOP_NETLIST ?= $(TOP_SYNTH)/synth.v
EQUIV_WALL ?= 3600

.PHONY: synth synth-slice synth-top equiv equiv-slice equiv-top equiv-selftest

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

$(SLICE_SYNTH)/synth.v: $(SLICE_RTL) constraints/dce_slice.func.sdc constraints/dce_slice.common.sdc \
		constraints/kit.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@printf '%s\n' $(SLICE_RTL) > $(@D)/files.f
	set -o pipefail; gatesyn tools/synth.tcl dce_slice $(@D) constraints/dce_slice.func.sdc $(@D)/files.f \
		"$(SLICE_MACROS)" "" "$(SLICE_SLVT)" 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }
	@cat $(@D)/cells.rpt

$(TOP_SYNTH)/synth.v: $(TOP_RTL) constraints/dce_top.func.sdc constraints/dce_top.common.sdc \
		constraints/kit.sdc tools/synth.tcl $(TOP_SLICE_VIEW)
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	set -o pipefail; gatesyn tools/synth.tcl dce_top $(@D) constraints/dce_top.func.sdc $(@D)/files.f \
		"$(TOP_MACROS) $(TOP_SLICE_VIEW)" "dce_slice" "$(TOP_SLVT)" 2>&1 | tee $(@D)/synth.log || { rm -f $@; exit 1; }
	@cat $(@D)/cells.rpt
	python3 scripts/check_revision.py $@ || { rm -f $@; exit 1; }

equiv: equiv-slice equiv-top

equiv-slice: $(EQUIV_SLICE_NETLIST)
	python3 tools/equiv.py --top dce_slice --netlist $< --files $(SLICE_SYNTH)/files.f \
		--stages $(SLICE_SYNTH)/stages --job $(EQUIV)/dce_slice $(SLICE_MACROS:%=--macro %) \
		--clock core_clk --drop scan_out --wall $(EQUIV_WALL)

equiv-top: $(EQUIV_TOP_NETLIST)
	python3 tools/equiv.py --top dce_top --netlist $< --files $(TOP_SYNTH)/files.f \
		--stages $(TOP_SYNTH)/stages --job $(EQUIV)/dce_top $(TOP_MACROS:%=--macro %) --blackbox dce_slice \
		$(TOP_CLOCKS:%=--clock %) --drop scan_out --wall $(EQUIV_WALL)

# the proof must fail on a copy of the slice netlist with one gate changed
equiv-selftest: $(SLICE_SYNTH)/synth.v
	python3 tools/equiv.py --top dce_slice --netlist $< --files $(SLICE_SYNTH)/files.f \
		--stages $(SLICE_SYNTH)/stages --job $(EQUIV)/dce_slice.changed $(SLICE_MACROS:%=--macro %) \
		--clock core_clk --drop scan_out --wall $(EQUIV_WALL) --mutate

# Metal-only ECO: synthesis of the changed RTL, the patch's mapping onto the spare kinds,
# and the proof of the patched layout's netlist against the changed RTL
ECO ?= $(BUILD)/eco
ECO_RTL ?= rtl
ECO_SLICE_RTL = $(call rtl_files,$(sort $(wildcard $(ECO_RTL)/common/*.sv $(ECO_RTL)/slice/*.sv)))
ECO_TOP_RTL = $(call rtl_files,$(sort $(wildcard $(ECO_RTL)/common/*.sv $(ECO_RTL)/decoder/*.sv \
	$(ECO_RTL)/top/*.sv $(ECO_RTL)/slice/*.sv)))
ECO_MAP := gatesyn $(abspath tools/eco_map.tcl)

# The synthesis reruns when the RTL's content or its file list changes.
define eco_rtl_sum
	@test -n "$(strip $(1))" || { echo "eco: no RTL under $(ECO_RTL)"; exit 1; }
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(1) tools/synth.tcl $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "RTL changed: $@"; fi
endef

$(ECO)/dce_slice/synth/rtl.sum: FORCE
	$(call eco_rtl_sum,$(ECO_SLICE_RTL),constraints/dce_slice.func.sdc constraints/dce_slice.common.sdc constraints/kit.sdc)

$(ECO)/dce_top/synth/rtl.sum: FORCE
	$(call eco_rtl_sum,$(ECO_TOP_RTL),constraints/dce_top.func.sdc constraints/dce_top.common.sdc constraints/kit.sdc)

$(ECO)/dce_slice/synth/synth.v: $(ECO)/dce_slice/synth/rtl.sum
	@printf '%s\n' $(ECO_SLICE_RTL) > $(@D)/files.f
	gatesyn tools/synth.tcl dce_slice $(@D) constraints/dce_slice.func.sdc $(@D)/files.f \
		"$(SLICE_MACROS)" "" "$(SLICE_SLVT)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@tail -n 3 $(@D)/synth.log

$(ECO)/dce_top/synth/synth.v: $(ECO)/dce_top/synth/rtl.sum $(TOP_SLICE_VIEW)
	@printf '%s\n' $(ECO_TOP_RTL) > $(@D)/files.f
	gatesyn tools/synth.tcl dce_top $(@D) constraints/dce_top.func.sdc $(@D)/files.f \
		"$(TOP_MACROS) $(TOP_SLICE_VIEW)" "dce_slice" "$(TOP_SLVT)" > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@tail -n 3 $(@D)/synth.log

.PHONY: eco-equiv-slice eco-equiv-top
eco-equiv-slice:
	python3 tools/equiv.py --top dce_slice --netlist $(ECO)/dce_slice/final.v --files $(ECO)/dce_slice/synth/files.f \
		--stages $(ECO)/dce_slice/synth/stages --job $(ECO)/dce_slice/equiv $(SLICE_MACROS:%=--macro %) \
		--clock core_clk --drop scan_out --wall $(EQUIV_WALL)

eco-equiv-top:
	python3 tools/equiv.py --top dce_top --netlist $(ECO)/dce_top/final.v --files $(ECO)/dce_top/synth/files.f \
		--stages $(ECO)/dce_top/synth/stages --job $(ECO)/dce_top/equiv $(TOP_MACROS:%=--macro %) --blackbox dce_slice \
		$(TOP_CLOCKS:%=--clock %) --drop scan_out --wall $(EQUIV_WALL)
