# Four-state simulation

# Poppy runs the RTL from an all-X start, every register and memory unknown.
# -nospecify leaves out the kit cell models' timing, which the RTL doesn't need.
POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
XPROP_SIM   := $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED)

# Scan shift of the top's netlists, which Verilator did not build in 30 minutes
# Poppy runs them two-state from a random start inside dce_top, as Verilator's
# random reset does for the slice.
SCAN_SIM := $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
	--two-state=random:$(SIM_SEED) --two-state-module dce_top
