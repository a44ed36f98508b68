ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/bram
HERE  := $(ROOT)/tests/unit/bram
CELLS := $(shell yosys-config --datdir)/ecp5
MODEL := $(ROOT)/sim/ecp5/DP16KD.sv

# Planted faults in copies of the model: sed program, then what it breaks.
FAULTS := \
  's/upper ? data\[17:9\] : data\[8:0\]/upper ? data[8:0] : data[17:9]/' \
  's/if (lanes\[lane\]) merge/if (1) merge/' \
  's/memory\[block \* 16 + word\] = init_block\[word \* 20 +: 18\]/memory[block * 16 + word] = init_block[word * 18 +: 18]/'

.PHONY: all
all: $(BUILD)/icarus.log $(BUILD)/verilator.log $(BUILD)/planted.log $(BUILD)/lvt.log $(BUILD)/lvt_planted.log
	@cat $^ | awk '/^(PASS|FAIL)/ {print} /^PASS/ {p++} /^FAIL/ {f++} END {printf "%d passed, %d failed\n", p, f; exit f != 0}'

$(BUILD)/bram_syn.v: $(HERE)/bram_design.sv
	@mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -p "read_slang $< --top bram_design; synth_ecp5 -top bram_design; write_verilog -noattr $@"

$(BUILD)/reference.sv: $(HERE)/bram_design.sv
	@mkdir -p $(BUILD)
	sed 's/^module bram_design/module bram_reference/' $< > $@

# Icarus refuses a module declared twice.
$(BUILD)/cells_sim.v: $(ROOT)/sim/ecp5/cells_without_bram.py
	@mkdir -p $(BUILD)
	python3 $< $(CELLS)/cells_sim.v $@

SOURCES := $(BUILD)/cells_sim.v $(BUILD)/bram_syn.v $(BUILD)/reference.sv $(HERE)/bram_tb.sv

$(BUILD)/icarus.log: $(MODEL) $(SOURCES)
	@rm -f $(BUILD)/icarus.vvp
	@iverilog -g2012 -DNO_INCLUDES -I$(CELLS) -o $(BUILD)/icarus.vvp $(MODEL) $(SOURCES) 2> $(BUILD)/iverilog.log \
	  && vvp -n $(BUILD)/icarus.vvp | sed 's/^\(PASS\|FAIL\)/\1 icarus:/' | grep -E '^(PASS|FAIL)' > $@ \
	  || echo "FAIL icarus: no result" > $@

# Verilator keeps the first of two modules of one name, as in the top-level
# netlist build, so the model goes ahead of yosys's own cell file.
$(BUILD)/verilator.log: $(MODEL) $(SOURCES)
	@rm -rf $(BUILD)/verilator
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP -DNO_INCLUDES -I$(CELLS) \
	    --top-module bram_tb -Mdir $(BUILD)/verilator $(MODEL) $(CELLS)/cells_sim.v $(filter-out %/cells_sim.v,$(SOURCES)) \
	    > $(BUILD)/verilate.log 2>&1 \
	  && $(BUILD)/verilator/Vbram_tb | sed 's/^\(PASS\|FAIL\)/\1 verilator:/' | grep -E '^(PASS|FAIL)' > $@ \
	  || echo "FAIL verilator: no result" > $@

# Each planted fault must make the comparison fail.
$(BUILD)/planted.log: $(MODEL) $(SOURCES)
	@rm -f $@; number=0; \
	for fault in $(FAULTS); do \
	  number=$$((number + 1)); dir=$(BUILD)/planted/$$number; rm -rf $$dir; mkdir -p $$dir; \
	  sed "$$fault" $(MODEL) > $$dir/DP16KD.sv; \
	  if cmp -s $$dir/DP16KD.sv $(MODEL); then echo "FAIL planted $$number: not planted" >> $@; continue; fi; \
	  iverilog -g2012 -DNO_INCLUDES -I$(CELLS) -o $$dir/sim.vvp $$dir/DP16KD.sv $(SOURCES) 2> $$dir/iverilog.log \
	    && vvp -n $$dir/sim.vvp > $$dir/run.log; \
	  if grep -q '^FAIL' $$dir/run.log 2>/dev/null; then echo "PASS planted $$number caught" >> $@; \
	  else echo "FAIL planted $$number missed" >> $@; fi; \
	done

# LIVE-VALUE TABLE MEMORY
# Depth, width and style as the builders use them: loop state, signature
# records and sequence numbers.
LVT       := $(ROOT)/rtl/common/lvt_bank.sv $(ROOT)/rtl/common/lvt_ram.sv
LVT_SHAPES := 20:33:distributed 80:33:block 20:96:block 160:32:block

LVT_FAULTS := \
  's/read_live\[r\]\[g\] = late\[r\]\[g\] ? late_live\[r\]\[g\] : /read_live[r][g] = /' \
  's/live\[a\] <= 1.b1;/live[a] <= 1'"'"'b0;/' \
  's/forward\[r\]\[g\]   <= /forward[r][g]   <= 1'"'"'b0 \&\& /'

# lvt_run(directory, sources, depth, width, style)
lvt_run = verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module lvt_tb -GDEPTH=$(3) -GWIDTH=$(4) \
  -GSTYLE=\"$(5)\" -Mdir $(1) $(2) $(HERE)/lvt_tb.sv > $(1)/verilate.log 2>&1 && $(1)/Vlvt_tb

$(BUILD)/lvt.log: $(LVT) $(HERE)/lvt_tb.sv
	@mkdir -p $(BUILD); rm -f $@
	@for shape in $(LVT_SHAPES); do \
	  set -- $$(echo $$shape | tr : ' '); dir=$(BUILD)/lvt/$$1x$$2$$3; rm -rf $$dir; mkdir -p $$dir; \
	  ( $(call lvt_run,$$dir,$(LVT),$$1,$$2,$$3) ) | grep -E '^(PASS|FAIL)' > $$dir/result.log; \
	  if [ -s $$dir/result.log ]; then cat $$dir/result.log >> $@; else echo "FAIL lvt_ram $$shape: no result" >> $@; fi; \
	done

# Each planted fault in a copy of lvt_ram must make the comparison fail.
$(BUILD)/lvt_planted.log: $(LVT) $(HERE)/lvt_tb.sv
	@mkdir -p $(BUILD); rm -f $@; number=0; \
	for fault in $(LVT_FAULTS); do \
	  number=$$((number + 1)); dir=$(BUILD)/lvt_planted/$$number; rm -rf $$dir; mkdir -p $$dir; \
	  sed "$$fault" $(ROOT)/rtl/common/lvt_ram.sv > $$dir/lvt_ram.sv; \
	  if cmp -s $$dir/lvt_ram.sv $(ROOT)/rtl/common/lvt_ram.sv; then echo "FAIL lvt planted $$number: not planted" >> $@; continue; fi; \
	  ( $(call lvt_run,$$dir,$(ROOT)/rtl/common/lvt_bank.sv $$dir/lvt_ram.sv,20,33,distributed) ) > $$dir/run.log 2>&1; \
	  if grep -q '^FAIL' $$dir/run.log; then echo "PASS lvt planted $$number caught" >> $@; \
	  else echo "FAIL lvt planted $$number missed" >> $@; fi; \
	done
