ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/clocking
HERE  := $(ROOT)/tests/unit/clocking
RTL   := $(ROOT)/rtl/shell/clocking.sv
MODELS := $(filter-out %/tb_serdes.sv %/DP16KD.sv,$(wildcard $(ROOT)/sim/ecp5/*.sv))

.PHONY: all
all: $(BUILD)/run.log $(BUILD)/planted.log
	@cat $^ | grep -v ' passed, ' | grep -v '^PASS' | grep -v 'finish called'
	@cat $^ | awk '/^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit f != 0}'

$(BUILD)/run.log: $(RTL) $(MODELS) $(HERE)/pll_reset_tb.sv
	@mkdir -p $(BUILD)
	@iverilog -g2012 -o $(BUILD)/run.vvp $(MODELS) $(RTL) $(HERE)/pll_reset_tb.sv 2> $(BUILD)/iverilog.log \
	  && vvp -n $(BUILD)/run.vvp > $@ || echo "FAIL pll_reset_tb: no result" >> $@

# The bench must fail with the 32,768 cycles of release 2.0.
$(BUILD)/planted.log: $(RTL) $(MODELS) $(HERE)/pll_reset_tb.sv
	@mkdir -p $(BUILD)
	@iverilog -g2012 -DPLANT_SHORT_RESET -o $(BUILD)/planted.vvp $(MODELS) $(RTL) $(HERE)/pll_reset_tb.sv \
	    2> $(BUILD)/iverilog_planted.log \
	  && vvp -n $(BUILD)/planted.vvp > $(BUILD)/planted_run.log; \
	if grep -q '^FAIL PLL reset at least 1 ms' $(BUILD)/planted_run.log; then echo "PASS planted 32,768-cycle reset caught" > $@; \
	else echo "FAIL planted 32,768-cycle reset missed" > $@; fi
