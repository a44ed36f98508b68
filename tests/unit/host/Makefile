REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/host/unit
RTL   := $(REPO)/rtl

COMMON := $(RTL)/lane_pkg.sv $(RTL)/common/sync_bit.sv $(RTL)/common/pulse_cross.sv $(RTL)/common/cdc_fifo.sv

SIM_FLAGS := --binary --timing --timescale 1ns/1fs -j 8 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

TESTS := reg_master time_base reset_ctrl bridge response_fifo

reg_master_SOURCES := $(RTL)/shell/reg_master.sv
response_fifo_SOURCES := $(RTL)/common/cdc_fifo.sv
time_base_SOURCES  := $(RTL)/shell/time_base.sv
reset_ctrl_SOURCES := $(RTL)/common/sync_bit.sv $(RTL)/shell/reset_ctrl.sv
bridge_SOURCES     := $(COMMON) $(RTL)/shell/reset_ctrl.sv $(RTL)/shell/host_bridge.sv \
                      $(RTL)/shell/reg_master.sv

LINT_UNITS := reg_master time_base reset_ctrl host_bridge shell_top
MODELS     := $(filter-out %/tb_serdes.sv,$(wildcard $(REPO)/sim/ecp5/*.sv))

.PHONY: all lint $(addprefix run-,$(TESTS))

all:
	@pass=0; fail=0; \
	for test in lint $(TESTS); do \
	  if $(MAKE) --no-print-directory -s run-$$test; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAIL: $$test"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# LINT
run-lint:
	@for unit in $(LINT_UNITS); do \
	  verilator --lint-only -Wall --top-module $$unit -f lint.f $(MODELS) $(RTL)/shell/$$unit.sv > /dev/null || exit 1; \
	done; echo "PASS: lint"

# SIMULATIONS
define simulation
run-$(1): $$($(1)_SOURCES) tb_$(1).sv
	@mkdir -p $(BUILD)/$(1)
	@verilator $(SIM_FLAGS) --Mdir $(BUILD)/$(1) --top-module tb_$(1) -o tb \
	  $$($(1)_SOURCES) tb_$(1).sv > $(BUILD)/$(1)/build.log 2>&1 || (tail -20 $(BUILD)/$(1)/build.log; exit 1)
	@$(BUILD)/$(1)/tb +seed=$(SEED) | tee $(BUILD)/$(1)/run.log | grep -E "^(PASS|FAIL)"; \
	  test $$$${PIPESTATUS[0]} -eq 0
endef

SEED ?= 1
SHELL := /bin/bash

$(foreach test,$(TESTS),$(eval $(call simulation,$(test))))
