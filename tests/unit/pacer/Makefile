ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pacer/unit

SHELL := /bin/bash

# Variant A and B with the behavioural carry chains, and variant A with the
# CCU2C models shipped with yosys, run side by side.
.PHONY: all lint run-a run-b run-a-cells

all:
	@mkdir -p $(BUILD)
	@for run in lint run-a run-b run-a-cells; do \
	  ( $(MAKE) --no-print-directory -s $$run > $(BUILD)/$$run.out 2>&1; echo $$? > $(BUILD)/$$run.status ) & \
	done; wait; \
	pass=0; fail=0; \
	for run in lint run-a run-b run-a-cells; do \
	  cat $(BUILD)/$$run.out; \
	  if [ "$$(cat $(BUILD)/$$run.status)" = 0 ]; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAIL: $$run"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

lint:
	@for variant in 0 1; do \
	  verilator --lint-only --quiet -Wall -GVARIANT=$$variant --top-module pacer_array lint.vlt \
	    $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/role/pacer_*.sv || exit 1; \
	done; echo "PASS: lint"

run-a:
	@mkdir -p $(BUILD)
	@PACER_BUILD=$(BUILD) ./run.sh 0 | tee $(BUILD)/a.log | grep -E "^(PASS|FAIL)"; test $${PIPESTATUS[0]} -eq 0

run-b:
	@mkdir -p $(BUILD)
	@PACER_BUILD=$(BUILD) ./run.sh 1 | tee $(BUILD)/b.log | grep -E "^(PASS|FAIL)"; test $${PIPESTATUS[0]} -eq 0

run-a-cells:
	@mkdir -p $(BUILD)
	@PACER_BUILD=$(BUILD) PACER_CELLS=1 ./run.sh 0 | tee $(BUILD)/a_cells.log | grep -E "^(PASS|FAIL)"; test $${PIPESTATUS[0]} -eq 0
