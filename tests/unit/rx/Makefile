BUILD   ?= ../../../build/rx
ROOT    := ../../..
RTL     := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_cross.sv \
           $(ROOT)/rtl/common/lvt_bank.sv $(ROOT)/rtl/common/lvt_ram.sv \
           $(ROOT)/rtl/role/rx_calendar.sv $(ROOT)/rtl/role/rx_calendar_regs.sv \
           $(ROOT)/rtl/role/rx_checker.sv $(ROOT)/rtl/role/rx_checkers.sv $(ROOT)/rtl/role/rx_event_merge.sv
TESTS_A := lock0 lock1 relock relock_calendar switch switch_crc fallback foreign fcs header order burst rx_reset lane_reset registers
TESTS_B := lock0 lock1 relock relock_calendar switch switch_crc fallback foreign fcs header order burst rx_reset lane_reset registers
BUILD_JOBS ?= 12
VFLAGS  := --binary --timing --build-jobs $(BUILD_JOBS) --unroll-count 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_rx

# Reset bench of the register window alone, every test at every receive clock offset in
# ppm, in variant A and at the first and last offset in B, where only RX_CAL_B moves
RESET_RTL    := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_cross.sv
RESET_TESTS  := rx_reset rx_short lane_reset both rx_ends lane_ends rx_stop
RESET_DRIFTS := 0 200 -200 10000 -10000
RESET_DRIFTS_B := 0 -10000
RESET_FLAGS  := --binary --timing --build-jobs $(BUILD_JOBS) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tb_rx_resets

.PHONY: all lint test clean reset-old reset-plant relock-old

all: lint test

lint:
	for top in rx_calendar rx_calendar_regs rx_checkers rx_event_merge; do \
	  for variant in 0 1; do \
	    verilator --lint-only -Wall lint.vlt -GVARIANT=$$variant $(RTL) --top-module $$top || exit 1; \
	  done; \
	done

# Variant, data cycles, object folder (its log beside it) and the RTL
tb_rx_model = verilator $(VFLAGS) -GVARIANT=$(1) -GDATA_CYCLES=$(2) -Mdir $(3) $(4) tb_rx.sv > $(3).log 2>&1

$(BUILD)/a/Vtb_rx: $(RTL) tb_rx.sv
	mkdir -p $(BUILD)
	$(call tb_rx_model,0,200,$(BUILD)/a,$(RTL))

$(BUILD)/b/Vtb_rx: $(RTL) tb_rx.sv
	mkdir -p $(BUILD)
	$(call tb_rx_model,1,3200,$(BUILD)/b,$(RTL))

$(BUILD)/resets/Vtb_rx_resets: $(RESET_RTL) $(ROOT)/rtl/role/rx_calendar_regs.sv tb_rx_resets.sv
	mkdir -p $(BUILD)
	verilator $(RESET_FLAGS) -GVARIANT=0 -Mdir $(BUILD)/resets $(RESET_RTL) \
	  $(ROOT)/rtl/role/rx_calendar_regs.sv tb_rx_resets.sv > $(BUILD)/resets.log 2>&1

$(BUILD)/resets_b/Vtb_rx_resets: $(RESET_RTL) $(ROOT)/rtl/role/rx_calendar_regs.sv tb_rx_resets.sv
	mkdir -p $(BUILD)
	verilator $(RESET_FLAGS) -GVARIANT=1 -Mdir $(BUILD)/resets_b $(RESET_RTL) \
	  $(ROOT)/rtl/role/rx_calendar_regs.sv tb_rx_resets.sv > $(BUILD)/resets_b.log 2>&1

test: $(BUILD)/a/Vtb_rx $(BUILD)/b/Vtb_rx $(BUILD)/resets/Vtb_rx_resets $(BUILD)/resets_b/Vtb_rx_resets
	@BUILD=$(BUILD) TESTS_A="$(TESTS_A)" TESTS_B="$(TESTS_B)" RESET_TESTS="$(RESET_TESTS)" \
	  RESET_DRIFTS="$(RESET_DRIFTS)" RESET_DRIFTS_B="$(RESET_DRIFTS_B)" ./run_tests.sh

clean:
	rm -rf $(BUILD)/a $(BUILD)/b $(BUILD)/resets $(BUILD)/resets_b $(BUILD)/old

# REGISTER WINDOW OF ANOTHER COMMIT
# The reset bench on rx_calendar_regs.sv as it stood at OLD, release 3.0 by default. The
# target succeeds only if the bench fails there.
OLD ?= e85fb04

reset-old:
	mkdir -p $(BUILD)/old
	git show $(OLD):rtl/role/rx_calendar_regs.sv > $(BUILD)/old/rx_calendar_regs.sv
	verilator $(RESET_FLAGS) -Mdir $(BUILD)/old/obj $(RESET_RTL) $(BUILD)/old/rx_calendar_regs.sv \
	  tb_rx_resets.sv > $(BUILD)/old/build.log 2>&1
	@if BUILD=$(BUILD)/old RESET_BINARY=$(BUILD)/old/obj/Vtb_rx_resets RESET_TESTS="$(RESET_TESTS)" \
	  RESET_DRIFTS="$(RESET_DRIFTS)" ./run_tests.sh; then \
	  echo "reset bench passes on $(OLD)"; exit 1; \
	else \
	  echo "reset bench fails on $(OLD)"; \
	fi

# CALENDAR OF ANOTHER COMMIT
# The relock_calendar test in both variants on rx_calendar.sv as it stood at
# CALENDAR_OLD, release 3.1 by default. The target succeeds only if the test
# fails in both.
CALENDAR_OLD ?= 3bed753
OLD_RTL := $(filter-out %/rx_calendar.sv,$(RTL)) $(BUILD)/relock-old/rx_calendar.sv

relock-old:
	mkdir -p $(BUILD)/relock-old
	git show $(CALENDAR_OLD):rtl/role/rx_calendar.sv > $(BUILD)/relock-old/rx_calendar.sv
	$(call tb_rx_model,0,200,$(BUILD)/relock-old/a,$(OLD_RTL))
	$(call tb_rx_model,1,3200,$(BUILD)/relock-old/b,$(OLD_RTL))
	@passed=0; for variant in a b; do \
	  log=$(BUILD)/relock-old/run_$$variant.log; \
	  $(BUILD)/relock-old/$$variant/Vtb_rx +TEST=relock_calendar +verilator+seed+1 > $$log 2>&1; \
	  if grep -q '^PASS' $$log; then \
	    echo "relock_calendar passes on $(CALENDAR_OLD) in $$variant"; passed=1; \
	  else \
	    echo "relock_calendar fails on $(CALENDAR_OLD) in $$variant:"; grep -m 8 'ERROR\|relock window\|^FAIL' $$log; \
	  fi; \
	done; exit $$passed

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

# Each row of plant_resets.sh breaks the register window once and must fail its reset test
reset-plant:
	BUILD_JOBS=$(BUILD_JOBS) ./plant_resets.sh $(BUILD)/plant_resets
