# Peak window check, the testbench with probes inside the design

PEAK_BUILD := $(BUILD)/peak

.PHONY: peak-check
peak-check:
	PEAK_BUILD=$(PEAK_BUILD) PEAK_PERIOD=$(TB_PERIOD) PEAK_RTL="$(TB_RTL)" tests/peak/run.sh
