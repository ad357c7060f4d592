# Testbench on the RTL

FLOW_HOME  ?= /opt/orfs/flow
TB_BUILD   := $(BUILD)/tb
TB_JOBS    ?= 4
TB_RTL     := $(wildcard rtl/common/*.sv) $(wildcard rtl/decoder/*.sv) $(wildcard rtl/slice/*.sv) \
              $(wildcard rtl/top/*.sv) $(wildcard models/*.v) \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
TB_SOURCES := tb/dce_tb.sv
TB_BINARY  := $(TB_BUILD)/obj/dce_tb
TB_RUNS    := sustained peak limits errors matches600 backpressure core_reset fabric_reset bist regs fill_queues reclaim
TB_PERIOD  ?= 1.176

.PHONY: sim sim-build

sim-build: $(TB_BINARY)

# Simulate on one thread. The model is small per cycle, and four threads ran
# two to four times slower in wall time on a shared machine.
$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) --threads 1 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --timescale 1ns/1ps --top-module dce_tb -Mdir $(TB_BUILD)/obj -o dce_tb \
	  $(TB_SOURCES) $(TB_RTL) > $(TB_BUILD)/build.log 2>&1 || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# run every bench run and print one verdict line each
sim: $(TB_BINARY)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  seconds=$$(( tenths / 10 )).$$(( tenths % 10 )); \
	  last=$$(grep -v '^- \|^FIGURE \|^$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    passed=$$((passed + 1)); printf '%-14s PASS  %5s s\n' $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-14s FAIL  %5s s  %s\n' $$run $$seconds \
	      "$$(grep -m 1 'BENCH FAIL' $$log || echo "$$last")"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# unit benches of the decoder, the slice and the top's units, each with its
# own cases; a listed miss is reported and does not fail the target
.PHONY: unit
unit:
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD)/unit tests/unit/decoder/run.sh
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD)/unit tests/unit/slice/run.sh
	FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD)/unit tests/unit/top/run.sh

# resets applied to dce_top through its ports, from several random starts
.PHONY: reset-bench
reset-bench:
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD)/ports tests/ports/run.sh
