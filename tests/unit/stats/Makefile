ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/stats/unit
HERE  := $(ROOT)/tests/unit/stats

FIFO_SOURCES  := $(ROOT)/rtl/common/cdc_fifo.sv
STATS_SOURCES := $(ROOT)/rtl/lane_pkg.sv $(FIFO_SOURCES) \
                 $(addprefix $(ROOT)/rtl/role/, stats_skid.sv stats_sequence.sv stats_store.sv stats_events.sv stats_registers.sv stats.sv)

# Clock pairs in ns: lane against receive, either way round, host against lane,
# a near match and two extreme ratios.
FIFO_RUNS := \
  seed=1,write_period=12.8,read_period=12.7974 \
  seed=2,write_period=12.7974,read_period=12.8 \
  seed=3,write_period=16.667,read_period=12.8 \
  seed=4,write_period=12.8,read_period=16.667 \
  seed=5,write_period=3.1,read_period=29.3 \
  seed=6,write_period=29.3,read_period=3.1

# Variant, streams and receive clock in ns.
STATS_RUNS := \
  0,160,12.7974 \
  1,160,12.8026 \
  0,176,12.8026 \
  1,176,12.7974

PACKETS ?= 4000

.PHONY: all lint fifo stats model ooc clean

all: lint fifo stats
	@cat $(BUILD)/*.result | awk '{ p += $$1; f += $$2 } END { printf "%d passed, %d failed\n", p, f; exit f != 0 }'

$(BUILD):
	mkdir -p $@

# Each run appends "passed failed" to a result file.
define record
  if grep -q '^PASS' $(2); then echo "PASS $(1)"; echo "1 0" >> $(3); \
  else echo "FAIL $(1) (see $(2))"; echo "0 1" >> $(3); fi
endef

lint: | $(BUILD)
	@rm -f $(BUILD)/lint.result
	@for config in 0,160 1,160 0,176 1,176; do \
	  if verilator --lint-only -Wall $(HERE)/lint.vlt $(STATS_SOURCES) --top-module stats \
	       -GVARIANT=$${config%,*} -GSTREAMS=$${config#*,} > $(BUILD)/lint.log 2>&1; \
	  then echo PASS > $(BUILD)/lint_$$config.log; else cp $(BUILD)/lint.log $(BUILD)/lint_$$config.log; fi; \
	  $(call record,lint stats $$config,$(BUILD)/lint_$$config.log,$(BUILD)/lint.result); \
	done

$(BUILD)/cdc_fifo_tb.vvp: $(FIFO_SOURCES) $(HERE)/cdc_fifo_tb.sv | $(BUILD)
	iverilog -g2012 -o $@ $^ 2> $(BUILD)/iverilog_fifo.log

fifo: $(BUILD)/cdc_fifo_tb.vvp
	@rm -f $(BUILD)/fifo.result
	@for run in $(FIFO_RUNS); do \
	  args=$$(echo $$run | sed 's/\([a-z_]*\)=/+\1=/g; s/,/ /g'); \
	  log=$(BUILD)/fifo_$${run%%,*}.log; \
	  vvp -n $< $$args +cycles=100000 > $$log; \
	  $(call record,cdc_fifo $$run,$$log,$(BUILD)/fifo.result); \
	done

stats: | $(BUILD)
	@rm -f $(BUILD)/stats.result
	@for run in $(STATS_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  vvp_file=$(BUILD)/stats_$$1_$$2.vvp; log=$(BUILD)/stats_$$1_$$2.log; \
	  rm -f $$vvp_file; \
	  iverilog -g2012 -Pstats_tb.VARIANT=$$1 -Pstats_tb.STREAMS=$$2 -o $$vvp_file \
	    $(STATS_SOURCES) $(HERE)/stats_tb.sv 2> $(BUILD)/iverilog_stats.log \
	  && vvp -n $$vvp_file +packets=$(PACKETS) +seed=$$2$$1 +rx_period=$$3 > $$log \
	  || echo "FAIL build or run" > $$log; \
	  $(call record,stats $$run,$$log,$(BUILD)/stats.result); \
	done

# The reset handshake model runs outside CI.
model: | $(BUILD)
	rumur --output $(BUILD)/cdc_reset.c $(HERE)/cdc_reset.m
	cc -O2 -mcx16 -o $(BUILD)/cdc_reset $(BUILD)/cdc_reset.c -lpthread
	$(BUILD)/cdc_reset | tee $(BUILD)/cdc_reset.log | tail -4
	grep -q 'No error found' $(BUILD)/cdc_reset.log

# Out-of-context place and route of both variants, outside CI. The target is a
# third above clk_lane (78.125 MHz), as for the other units, to leave room for
# the placement of the full lane.
OOC_MHZ := 104.17

# Each variant is sized as the lane instantiates it, 176 streams in A and 160 in B.
ooc: | $(BUILD)
	export TMPDIR=/tmp; \
	for variant in 0 1; do \
	  streams=$$([ $$variant = 0 ] && echo 176 || echo 160); \
	  yosys -q -l $(BUILD)/ooc_synth_$$variant.log -p " \
	    read_slang -G VARIANT=$$variant -G STREAMS=$$streams --top stats $(STATS_SOURCES); \
	    synth_ecp5 -nowidelut -top stats -json $(BUILD)/ooc_$$variant.json; \
	    tee -q -o $(BUILD)/ooc_stat_$$variant.txt stat" & \
	done; wait
	for variant in 0 1; do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1 \
	    --freq $(OOC_MHZ) --json $(BUILD)/ooc_$$variant.json --log $(BUILD)/ooc_pnr_$$variant.log > /dev/null 2>&1 & \
	done; wait
	@grep -H "Max frequency" $(BUILD)/ooc_pnr_0.log $(BUILD)/ooc_pnr_1.log

clean:
	rm -rf $(BUILD)
