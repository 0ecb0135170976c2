# top-level flow; each area adds its targets from mk/*.mk
BUILD ?= build
PYTHON ?= python3
export PYTHON BUILD

.PHONY: all ci lint sim synth pack pnr bit stats model vectors release clean
all: ci

include $(sort $(wildcard mk/*.mk))

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
