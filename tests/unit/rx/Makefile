BUILD   ?= ../../../build/rx
ROOT    := ../../..
RTL     := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_cross.sv \
           $(ROOT)/rtl/common/lvt_bank.sv $(ROOT)/rtl/common/lvt_ram.sv \
           $(ROOT)/rtl/role/rx_calendar.sv $(ROOT)/rtl/role/rx_calendar_regs.sv \
           $(ROOT)/rtl/role/rx_checker.sv $(ROOT)/rtl/role/rx_checkers.sv $(ROOT)/rtl/role/rx_event_merge.sv
TESTS_A := lock0 lock1 relock switch switch_crc fallback foreign fcs header order burst rx_reset lane_reset registers
TESTS_B := lock0 lock1 relock switch switch_crc fallback foreign fcs header order burst rx_reset lane_reset registers
VFLAGS  := --binary --timing --build-jobs 12 --unroll-count 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_rx

.PHONY: all lint test clean

all: lint test

lint:
	for top in rx_calendar rx_calendar_regs rx_checkers rx_event_merge; do \
	  for variant in 0 1; do \
	    verilator --lint-only -Wall lint.vlt -GVARIANT=$$variant $(RTL) --top-module $$top || exit 1; \
	  done; \
	done

$(BUILD)/a/Vtb_rx: $(RTL) tb_rx.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GVARIANT=0 -GDATA_CYCLES=200 -Mdir $(BUILD)/a $(RTL) tb_rx.sv > $(BUILD)/a.log 2>&1

$(BUILD)/b/Vtb_rx: $(RTL) tb_rx.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GVARIANT=1 -GDATA_CYCLES=3200 -Mdir $(BUILD)/b $(RTL) tb_rx.sv > $(BUILD)/b.log 2>&1

test: $(BUILD)/a/Vtb_rx $(BUILD)/b/Vtb_rx
	@BUILD=$(BUILD) TESTS_A="$(TESTS_A)" TESTS_B="$(TESTS_B)" ./run_tests.sh

clean:
	rm -rf $(BUILD)/a $(BUILD)/b

# OUT-OF-CONTEXT TIMING
# The checkers, the calendar and its register window placed and routed alone,
# JOBS at a time. Not part of the unit tests.
SEED ?= 1
JOBS ?= 3

.PHONY: ooc
ooc:
	printf '%s\n' "rx_checkers 0" "rx_checkers 1" "rx_calendar 0" "rx_calendar 1" \
	  "rx_calendar_regs 0" "rx_calendar_regs 1" | \
	  xargs -P $(JOBS) -I RUN sh -c './ooc.sh RUN $(SEED) $(BUILD)/ooc "$(RTL)"'

# PLANTED FAULTS
# Each row of plant.py breaks one thing and must make its test fail.
.PHONY: plant
plant:
	./plant.py $(BUILD)/plant
