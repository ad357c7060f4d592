# Four-state simulation

# Poppy runs the RTL from an all-X start, every register and memory unknown.
# -nospecify leaves out the kit cell models' timing, which the RTL doesn't need.
POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
XPROP_SIM   := $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED)
