ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/tx
MODEL := $(ROOT)/sim/model
RTL   := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/common/sync_bit.sv \
         $(ROOT)/rtl/common/lvt_bank.sv $(ROOT)/rtl/common/lvt_ram.sv \
         $(addprefix $(ROOT)/rtl/role/,oh_cross.sv tx_calendar.sv builder_settings.sv packet_builder.sv tx_builders.sv error_injector.sv)
TESTS    := packets switch_ack switch_no_ack stale_ack far_end registers seq_after_start inject
VARIANTS := 0 1
LINT_TOPS := tx_calendar builder_settings packet_builder tx_builders

CFLAGS := -O2 -std=c++17 -I$(MODEL)
JOBS   ?= 4

.PHONY: all lint run faults ooc levels clean
.SECONDARY:

all: lint run
	@cat $(BUILD)/*.result | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

lint:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.result
	@for top in oh_cross error_injector; do \
	  if verilator --lint-only --quiet-stats -Wall lint.vlt $(RTL) --top-module $$top; \
	  then echo "PASS lint $$top"; else echo "FAIL lint $$top"; fi; done | tee $(BUILD)/lint.result
	@for variant in $(VARIANTS); do for top in $(LINT_TOPS); do \
	  if verilator --lint-only --quiet-stats -Wall lint.vlt $(RTL) --top-module $$top -GVARIANT=$$variant; \
	  then echo "PASS lint $$top variant $$variant"; else echo "FAIL lint $$top variant $$variant"; fi; \
	done; done | tee -a $(BUILD)/lint.result
	@for variant in $(VARIANTS); do \
	  if TMPDIR=/tmp yosys -q -p "read_slang $(RTL) --top tx_calendar --top tx_builders --top error_injector \
	    --top oh_cross -G VARIANT=$$variant; hierarchy" > $(BUILD)/slang.v$$variant.log 2>&1; \
	  then echo "PASS elaboration in read_slang variant $$variant"; \
	  else echo "FAIL elaboration in read_slang variant $$variant, see $(BUILD)/slang.v$$variant.log"; fi; \
	done | tee -a $(BUILD)/lint.result

# One model per variant, shared by all scenarios.
$(BUILD)/v%/tx_bench: $(RTL) tx_harness.sv tx_bench.cpp $(MODEL)/packet.cpp $(MODEL)/line_format.cpp
	@mkdir -p $(BUILD)/v$*
	@verilator --cc --exe --build -j $(JOBS) -O3 --quiet-stats -Wno-fatal --top-module tx_harness -GVARIANT=$* \
	  --Mdir $(BUILD)/v$* -o tx_bench -CFLAGS "$(CFLAGS) -DTX_VARIANT=$*" lint.vlt $(RTL) tx_harness.sv \
	  tx_bench.cpp $(MODEL)/packet.cpp $(MODEL)/line_format.cpp > $(BUILD)/v$*.build.log 2>&1 \
	  || { echo "FAIL build of variant $*, see $(BUILD)/v$*.build.log"; exit 1; }

RUNS := $(foreach v,$(VARIANTS),$(foreach t,$(TESTS),$(BUILD)/$(t).v$(v).result))

run: $(RUNS)

$(BUILD)/%.v0.result: $(BUILD)/v0/tx_bench lint
	@$< $* > $(BUILD)/$*.v0.log 2>&1; rc=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/$*.v0.log | sed 's/$$/ [variant A]/' > $@; \
	  if [ $$rc -ne 0 ]; then echo "FAIL $* variant A exit code $$rc" >> $@; fi; cat $@

$(BUILD)/%.v1.result: $(BUILD)/v1/tx_bench lint
	@$< $* > $(BUILD)/$*.v1.log 2>&1; rc=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/$*.v1.log | sed 's/$$/ [variant B]/' > $@; \
	  if [ $$rc -ne 0 ]; then echo "FAIL $* variant B exit code $$rc" >> $@; fi; cat $@

# Planted faults: each must make the scenario named with it fail.
faults: $(BUILD)/v0/tx_bench
	@python3 plant_faults.py --build $(BUILD)/faults --root $(ROOT)

# Out-of-context timing of the transmit units, 104.17 MHz target (78.125 MHz plus a third)
OOC := tx_builders.v0 tx_builders.v1 tx_calendar.v0 tx_calendar.v1

# The static placer does not converge on the builders' LUT RAM clusters in variant A.
placer = $(if $(filter tx_builders.v0,$(1)),heap,static)

# The placer prints an estimate first, so only the figure after routing counts.
ooc: $(addprefix $(BUILD)/,$(addsuffix .pnr.log,$(OOC)))
	@for f in $^; do \
	  if grep -q "Routing complete" $$f; then echo "$$(basename $$f): $$(grep 'Max frequency' $$f | tail -1)"; \
	  else echo "$$(basename $$f): FAIL no routed result"; fi; done
	@grep -H "ERROR" $^ | sed 's#$(BUILD)/##' || true
	@for f in $^; do echo $$f; grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" $$f | head -4; done | sed 's#$(BUILD)/##'

$(BUILD)/%.json: $(RTL)
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/$*.synth.log \
	  -p "read_slang $(RTL) --top $(basename $*) -G VARIANT=$(subst .v,,$(suffix $*)); \
	      synth_ecp5 -nowidelut -top $(basename $*) -json $@; tee -o $(BUILD)/$*.stat stat"

$(BUILD)/%.pnr.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 104.17 --seed 1 --placer $(call placer,$*) \
	  --json $< --log $@ --report $(BUILD)/$*.report.json > /dev/null 2>&1; true

# LUT levels in front of every register, mapped module by module as the role
# flow maps them and flattened for the count
LEVELS := tx_builders.v0 tx_builders.v1 tx_calendar.v0 tx_calendar.v1 error_injector.v0

levels: $(addprefix $(BUILD)/,$(addsuffix .levels.json,$(LEVELS)))
	@for f in $^; do echo "== $$(basename $$f .levels.json)"; python3 $(ROOT)/scripts/lut_levels.py endpoints $$f --limit 25 || exit 1; done

$(BUILD)/%.levels.json: $(RTL)
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/$*.levels.log \
	  -p "read_slang $(RTL) --top $(basename $*) $(if $(filter error_injector.%,$*),,-G VARIANT=$(subst .v,,$(suffix $*))); \
	      synth_ecp5 -nowidelut -noflatten -top $(basename $*); flatten; write_json $@"

clean:
	rm -rf $(BUILD)
