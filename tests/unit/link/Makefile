ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/link
RTL   := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/common/sync_bit.sv $(ROOT)/rtl/common/pulse_cross.sv \
         $(addprefix $(ROOT)/rtl/shell/,link_crc.sv tx_link.sv rx_link_train.sv rx_link_frame.sv \
         rx_link.sv rx_clock_monitor.sv link_status.sv)
SOURCES := link_tb.sv line_model.sv channel_model.sv

VERILATOR_FLAGS := --binary --timing -Wall -Wno-fatal --assert -j 0 -Wno-UNUSEDPARAM

.PHONY: all lint link_tb link_sweep sweep_2_0 four_state mutants ooc clean

all: lint link_tb link_sweep
	@cat $(BUILD)/*.result | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

lint:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.result
	@for top in tx_link rx_link rx_clock_monitor link_status; do \
	  if verilator --lint-only --quiet-stats -Wall lint.vlt $(RTL) --top-module $$top; then echo "PASS lint $$top"; \
	  else echo "FAIL lint $$top"; fi; \
	done | tee $(BUILD)/lint.result

# One build serves the loop test and the phase sweep (+sweep)
link_tb: lint
	@rm -f $(BUILD)/link_tb.ok
	@if verilator $(VERILATOR_FLAGS) --top-module link_tb --Mdir $(BUILD)/link_tb -o link_tb \
	  $(RTL) $(SOURCES) > $(BUILD)/link_tb.build.log 2>&1; then \
	  touch $(BUILD)/link_tb.ok; \
	  $(BUILD)/link_tb/link_tb > $(BUILD)/link_tb.log 2>&1; rc=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/link_tb.log | tee $(BUILD)/link_tb.result; \
	  if [ $$rc -ne 0 ]; then echo "FAIL link_tb exit code $$rc" | tee -a $(BUILD)/link_tb.result; fi; \
	else echo "FAIL link_tb build, see $(BUILD)/link_tb.build.log" | tee $(BUILD)/link_tb.result; fi

link_sweep: link_tb
	@if [ ! -f $(BUILD)/link_tb.ok ]; then echo "FAIL link_sweep, no build" | tee $(BUILD)/link_sweep.result; \
	else \
	  $(BUILD)/link_tb/link_tb +sweep > $(BUILD)/link_sweep.log 2>&1; rc=$$?; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/link_sweep.log | tee $(BUILD)/link_sweep.result; \
	  if [ $$rc -ne 0 ]; then echo "FAIL link_sweep exit code $$rc" | tee -a $(BUILD)/link_sweep.result; fi; \
	fi

# The phase sweep on the receive training of release 2.0, which is expected
# to fail where the old centring leaves too little margin
RELEASE_2_0 := 0b56efd
OLD         := $(BUILD)/release_2_0

sweep_2_0:
	@rm -rf $(OLD)
	@mkdir -p $(OLD)/rtl
	@for file in $(patsubst $(ROOT)/%,%,$(RTL)); do \
	  git -C $(ROOT) show $(RELEASE_2_0):$$file > $(OLD)/rtl/$$(basename $$file) || exit 1; \
	done
	@verilator $(VERILATOR_FLAGS) -DRELEASE_2_0 --top-module link_tb --Mdir $(OLD)/obj -o link_tb \
	  $(addprefix $(OLD)/rtl/,$(notdir $(RTL))) $(SOURCES) > $(OLD)/build.log 2>&1 \
	  || { echo "FAIL sweep_2_0 build, see $(OLD)/build.log"; exit 1; }
	@start=$$(date +%s); $(OLD)/obj/link_tb +sweep > $(OLD)/link_sweep.log 2>&1; \
	  echo "wall time $$(( $$(date +%s) - start )) s"; \
	  grep -E '^(PASS|FAIL|note: sweep .*pair phases)' $(OLD)/link_sweep.log | awk '{print} /^PASS/ {p++} /^FAIL/ {f++} \
	  END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

# The loop test in Icarus, four-state, with the unknown-output check (about 7 minutes)
four_state:
	@mkdir -p $(BUILD)/icarus
	@rm -f $(BUILD)/icarus/link_tb.vvp
	@iverilog -g2012 -s link_tb -o $(BUILD)/icarus/link_tb.vvp $(RTL) $(SOURCES) 2>&1 | grep -v "constant selects in always_" || true
	@vvp -n $(BUILD)/icarus/link_tb.vvp +four_state > $(BUILD)/icarus/link_tb.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/icarus/link_tb.log | awk '{print} /^PASS/ {p++} /^FAIL/ {f++} \
	  END {printf "%d passed, %d failed\n", p, f; exit (f > 0 || p == 0)}'

# Every planted fault of mutants.txt must make link_tb fail (about 20 minutes)
mutants:
	./mutants.sh

# Out-of-context timing of each unit, 104 MHz target (78.125 MHz plus a third)
OOC_TOPS := tx_link rx_link rx_clock_monitor link_status

.SECONDARY: $(addprefix $(BUILD)/,$(addsuffix .json,$(OOC_TOPS)))

ooc: $(addprefix $(BUILD)/,$(addsuffix .pnr.log,$(OOC_TOPS)))
	@grep -H "Max frequency" $^ | sed 's#$(BUILD)/##'
	@grep -H -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" $^ | sed 's#$(BUILD)/##'

$(BUILD)/%.json: $(RTL)
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/$*.synth.log \
	  -p "read_slang $(RTL) --top $*; synth_ecp5 -nowidelut -top $* -json $@; tee -o $(BUILD)/$*.stat stat"

$(BUILD)/%.pnr.log: $(BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 104 --seed 1 \
	  --json $< --log $@ --report $(BUILD)/$*.report.json > /dev/null 2>&1

clean:
	rm -rf $(BUILD)
