ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/tb

.DEFAULT_GOAL := cases
CXX    ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra

# yosys runs on one thread here too, as in the synthesis flow, because its
# threaded opt_clean did not give the same netlist from run to run.
export YOSYS_MAX_THREADS := 1

MODEL_SOURCES := $(addprefix $(ROOT)/sim/model/,line_format.cpp packet.cpp receive_model.cpp tx_reference.cpp)
BENCH_SOURCES := $(addprefix $(ROOT)/sim/tb/,line_device.cpp dut_model.cpp host_model.cpp tx_checker.cpp)
MODEL_HEADERS := $(wildcard $(ROOT)/sim/model/*.h) $(wildcard $(ROOT)/sim/tb/*.h)

.PHONY: cases all models selftest smoke netlist xcheck coverage full plant-take relock-old

# Set ahead of the rules, because a rule's prerequisites are expanded as it is read.
# CI runs the seven cases below in both variants, the two longest first, and
# "all" runs every case.
VARIANTS    ?= A B
DATA_CYCLES ?= 200
DWELL_WORDS ?= 32
JOBS        ?= 6
CI_CASES    := retrain_traffic retrain_sweep smoke full_load dut_faults resets lane_reset
ALL_CASES   := $(sort $(wildcard $(ROOT)/tests/cases/*.case))
CASES       ?= $(foreach name,$(CI_CASES),$(ROOT)/tests/cases/$(name).case)

# A variant that fails to build still lets the other run; its cases count as failed.
cases:
	-@$(MAKE) -s -j 2 -f $(firstword $(MAKEFILE_LIST)) models
	VARIANTS="$(VARIANTS)" $(ROOT)/tests/top/run_cases.sh $(BUILD) $(JOBS) rtl $(CASES)

models: $(foreach v,$(VARIANTS),$(BUILD)/$(v)/Vtb_top)

all:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) cases CASES="$(ALL_CASES)"

selftest: $(BUILD)/model_test $(BUILD)/bench_test
	@$(BUILD)/model_test | tail -n 20 > $(BUILD)/model_test.log; model=$$?; \
	$(BUILD)/bench_test | tail -n 20 > $(BUILD)/bench_test.log; bench=$$?; \
	cat $(BUILD)/model_test.log $(BUILD)/bench_test.log | grep -v ' passed, ' ; \
	cat $(BUILD)/model_test.log $(BUILD)/bench_test.log | awk '/ passed, / {p += $$1; f += $$3} END {print p " passed, " f " failed"; exit f != 0}'

$(BUILD)/model_test: $(ROOT)/sim/model/model_test.cpp $(MODEL_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $< $(MODEL_SOURCES)

$(BUILD)/bench_test: $(ROOT)/sim/tb/bench_test.cpp $(MODEL_SOURCES) $(BENCH_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $< $(MODEL_SOURCES) $(BENCH_SOURCES)

RTL  := $(ROOT)/rtl/lane_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/shell/*.sv $(ROOT)/rtl/role/*.sv))
RTL  += $(filter-out %/lane_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
RTL  := $(filter-out %/gearing_bringup_top.sv,$(RTL))
ECP5 := $(filter-out %/tb_serdes.sv,$(wildcard $(ROOT)/sim/ecp5/*.sv))
HARNESS := $(addprefix $(ROOT)/sim/tb/,scenario.cpp bench.cpp) $(BENCH_SOURCES) $(MODEL_SOURCES)

VERILATOR_FLAGS := --cc --exe --timing -O3 --timescale 1ps/1fs --top-module tb_top -DTB_EYE \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -I$(ROOT)/sim/ecp5 -j 3

# The models are compiled at -O1 and their initial-value code at -O0. At -O2
# gcc spent four minutes on one sequential function of the pacers alone, while
# the cases ran no faster than at -O1. The levels must not go into -CFLAGS,
# which would override the split.
MODEL_OPT  := OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1
MODEL_JOBS ?= 3

# DROP_OBJECTS=1 removes a model's Verilator object folder once the model is
# linked, as make release does to save space. The next build of that model
# then verilates and compiles it from the start.
DROP_OBJECTS ?= 0
drop_objects = $(if $(filter 1,$(DROP_OBJECTS)),rm -rf $(1))

variant_number = $(if $(filter B,$(1)),1,0)

# A fourth argument replaces the RTL list.
define model_rule
$(BUILD)/$(1)$(2)/obj/Vtb_top.mk: $(or $(4),$(RTL)) $(ECP5) $(ROOT)/sim/tb/tb_top.sv
	@mkdir -p $(BUILD)/$(1)$(2)
	verilator $(VERILATOR_FLAGS) $(3) -Mdir $(BUILD)/$(1)$(2)/obj -o ../Vtb_top \
	  -GVARIANT=$(call variant_number,$(1)) -GDATA_CYCLES=$(DATA_CYCLES) -GLINK_DWELL_WORDS=$(DWELL_WORDS) \
	  -CFLAGS "-std=c++17 -DTB_VARIANT=$(call variant_number,$(1)) -DTB_DATA_CYCLES=$(DATA_CYCLES) -DTB_DWELL_WORDS=$(DWELL_WORDS)" \
	  $(ECP5) $(or $(4),$(RTL)) $(ROOT)/sim/tb/tb_top.sv $(HARNESS) > $(BUILD)/$(1)$(2)/verilate.log 2>&1 \
	  || (tail -n 40 $(BUILD)/$(1)$(2)/verilate.log; exit 1)

$(BUILD)/$(1)$(2)/Vtb_top: $(BUILD)/$(1)$(2)/obj/Vtb_top.mk $(HARNESS) $(MODEL_HEADERS) $(ROOT)/sim/tb/registers.h
	$(MAKE) -s -C $(BUILD)/$(1)$(2)/obj -f Vtb_top.mk -j $(MODEL_JOBS) $(MODEL_OPT) > $(BUILD)/$(1)$(2)/build.log 2>&1 \
	  || (tail -n 40 $(BUILD)/$(1)$(2)/build.log; exit 1)
	$(call drop_objects,$(BUILD)/$(1)$(2)/obj)
endef

$(foreach v,A B,$(eval $(call model_rule,$(v),,)))
$(foreach v,A B,$(eval $(call model_rule,$(v),-coverage,--coverage-line)))

# PLANTED TAKE
# Outside CI: the smoke case on models whose tb_top forces one client's offer
# at the builders' input onto an index with no stream. The target passes only
# if the offer check stops every case. PLANT_TAKE_A and PLANT_TAKE_B give the
# client and index, and each pair gets a model folder of its own.
PLANT_TAKE_A ?= 16 8
PLANT_TAKE_B ?= 79 2
plant_suffix = -plant-$(word 1,$(PLANT_TAKE_$(1)))-$(word 2,$(PLANT_TAKE_$(1)))
plant_flags  = -DPLANT_TAKE -DPLANT_TAKE_CLIENT=$(word 1,$(PLANT_TAKE_$(1))) -DPLANT_TAKE_INDEX=$(word 2,$(PLANT_TAKE_$(1)))
$(foreach v,A B,$(eval $(call model_rule,$(v),$(call plant_suffix,$(v)),$(call plant_flags,$(v)))))

plant-take: $(foreach v,$(VARIANTS),$(BUILD)/$(v)$(call plant_suffix,$(v))/Vtb_top)
	@mkdir -p $(BUILD)/logs; missed=0; \
	$(foreach v,$(VARIANTS),log=$(BUILD)/logs/plant-take-$(v).log; \
	  $(BUILD)/$(v)$(call plant_suffix,$(v))/Vtb_top $(ROOT)/tests/cases/smoke.case > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'names no stream' $$log; then \
	    echo "caught $(v): exit $$status, $$(grep -m 1 'names no stream' $$log)"; \
	  else echo "MISSED $(v): exit $$status, $$log"; missed=1; fi;) \
	exit $$missed

# RECEIVE CALENDAR OF ANOTHER COMMIT
# Outside CI: the relock case on models whose rx_calendar.sv is the one at OLD,
# release 3.1 by default. The target passes only if the case fails in every
# variant, and prints the checks that failed.
OLD ?= 3bed753
OLD_CALENDAR := $(BUILD)/old-$(OLD)/rx_calendar.sv
RTL_OLD := $(filter-out %/rx_calendar.sv,$(RTL)) $(OLD_CALENDAR)

$(OLD_CALENDAR):
	@mkdir -p $(@D)
	git -C $(ROOT) show $(OLD):rtl/role/rx_calendar.sv > $@

$(foreach v,A B,$(eval $(call model_rule,$(v),-old-$(OLD),,$(RTL_OLD))))

relock-old: $(foreach v,$(VARIANTS),$(BUILD)/$(v)-old-$(OLD)/Vtb_top)
	@mkdir -p $(BUILD)/logs
	@for variant in $(VARIANTS); do \
	  $(BUILD)/$$variant-old-$(OLD)/Vtb_top $(ROOT)/tests/cases/relock_calendar.case \
	    > $(BUILD)/logs/relock-old-$$variant.log 2>&1 & \
	done; wait
	@passed=0; for variant in $(VARIANTS); do \
	  log=$(BUILD)/logs/relock-old-$$variant.log; \
	  if grep -q '^FAIL ' $$log; then \
	    echo "relock_calendar fails on $(OLD) in $$variant:"; grep -E '^ +(FAIL|client [0-9]+:|[0-9.]+ us  (reset|dut|check_outage))' $$log; \
	  else \
	    echo "relock_calendar does not fail on $(OLD) in $$variant ($$log)"; passed=1; \
	  fi; \
	done; exit $$passed

smoke:
	-@$(MAKE) -s -j 2 -f $(firstword $(MAKEFILE_LIST)) models
	VARIANTS="$(VARIANTS)" $(ROOT)/tests/top/run_cases.sh $(BUILD) $(JOBS) rtl $(ROOT)/tests/cases/smoke.case

# LINE COVERAGE
coverage: $(foreach v,$(VARIANTS),$(BUILD)/$(v)-coverage/Vtb_top)
	rm -rf $(BUILD)/coverage
	-VARIANTS="$(VARIANTS)" $(ROOT)/tests/top/run_cases.sh $(BUILD) $(JOBS) coverage $(ALL_CASES)
	verilator_coverage --annotate $(BUILD)/coverage/annotated --annotate-all --annotate-min 1 $(BUILD)/coverage/*.dat > $(BUILD)/coverage/summary.txt
	python3 $(ROOT)/tests/top/line_coverage.py $(BUILD)/coverage/annotated $(ROOT)/rtl

ECP5_CELLS := $(shell yosys-config --datdir)/ecp5

# FOUR-STATE RUN
# Icarus reads the RTL after yosys has elaborated it into plain Verilog. The
# RTL places some carry cells itself, so the ECP5 cell models come in too.
define xcheck_rule
$(BUILD)/xcheck-$(1)/lane_rtl.v: $(RTL)
	@mkdir -p $$(@D)
	TMPDIR=/tmp yosys -q -l $$(@D)/yosys.log -p "\
	  read_slang --top lane_top -G VARIANT=$(call variant_number,$(1)) -G DATA_CYCLES=$(DATA_CYCLES) $(ECP5_CELLS)/cells_bb.v $(RTL); \
	  hierarchy -top lane_top; proc; memory -nomap; bwmuxmap; opt_clean; write_verilog -noattr $$(@D)/lane_raw.v"
	python3 $(ROOT)/tests/top/trim_parameters.py $$(@D)/lane_raw.v $(ECP5) > $$@
	rm -f $$(@D)/lane_raw.v

$(BUILD)/xcheck-$(1)/sim: $(BUILD)/xcheck-$(1)/lane_rtl.v $(ECP5) $(BUILD)/xcheck-cells/cells_sim.v $(ROOT)/sim/tb/tb_xcheck.sv
	iverilog -g2012 -DNO_INCLUDES -I$(ECP5_CELLS) -o $$@ $(ECP5) $(BUILD)/xcheck-cells/cells_sim.v $$< $(ROOT)/sim/tb/tb_xcheck.sv
endef

# Icarus takes no second DP16KD, so the cell models lose their black box and
# sim/ecp5/DP16KD.sv stands in for it.
$(BUILD)/xcheck-cells/cells_sim.v: $(ROOT)/sim/ecp5/cells_without_bram.py
	@mkdir -p $(@D)
	python3 $< $(ECP5_CELLS)/cells_sim.v $@
$(foreach v,A B,$(eval $(call xcheck_rule,$(v))))

xcheck: $(foreach v,$(VARIANTS),$(BUILD)/xcheck-$(v)/sim)
	for variant in $(VARIANTS); do \
	  echo "variant $$variant"; \
	  vvp -n $(BUILD)/xcheck-$$variant/sim > $(BUILD)/xcheck-$$variant/run.log 2>&1; \
	  grep -v '^VCD' $(BUILD)/xcheck-$$variant/run.log; \
	done
	@cat $(foreach v,$(VARIANTS),$(BUILD)/xcheck-$(v)/run.log) | \
	  awk '/ passed, / {p += $$1; f += $$3; n++} END {print p " passed, " f " failed"; exit f != 0 || n != $(words $(VARIANTS))}'

# SMOKE ON THE SYNTHESIZED NETLIST
# The netlist is the stitched lane of the top-level synthesis stages (shell,
# role, stitch), built with short frames in a folder of its own. Its model is
# compiled without optimization, because gcc spent over an hour per file on
# the flattened netlist at -O2.
SYNTH_ARGS := -s --no-print-directory -C $(ROOT) BUILD=$(BUILD)/synth DATA_CYCLES=$(DATA_CYCLES)

define netlist_rule
$(BUILD)/netlist-$(1)/lane_syn.v: $(RTL) $(addprefix $(ROOT)/flow/,synth_shell.sh synth_role.sh small_resets.py memory_check.sh stitch.sh lane_role_bb.sv)
	@mkdir -p $$(@D)
	json=$$$$($(MAKE) $(SYNTH_ARGS) --eval 'lane-json: ; @echo $$$$(LANE_JSON_$(1))' lane-json) && \
	  $(MAKE) $(SYNTH_ARGS) $$$$json && \
	  TMPDIR=/tmp yosys -q -l $$(@D)/yosys.log -p "read_json $$$$json; write_verilog -noattr $$(@D)/lane_raw.v"
	python3 $(ROOT)/tests/top/trim_parameters.py $$(@D)/lane_raw.v $(ECP5) > $$@
	rm -f $$(@D)/lane_raw.v

$(BUILD)/netlist-$(1)/Vtb_top: $(BUILD)/netlist-$(1)/lane_syn.v $(ECP5) $(ROOT)/sim/tb/tb_top.sv $(ROOT)/sim/tb/tbuf_sim.v \
  $(HARNESS) $(MODEL_HEADERS)
	verilator $(VERILATOR_FLAGS) --build -Wno-MODDUP -DNETLIST -DNO_INCLUDES -I$(ECP5_CELLS) -Mdir $$(@D)/obj -o ../Vtb_top \
	  -CFLAGS "-std=c++17 -O0 -DTB_VARIANT=$(call variant_number,$(1)) -DTB_DATA_CYCLES=$(DATA_CYCLES)" \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  $(ECP5) $(ECP5_CELLS)/cells_sim.v $(ROOT)/sim/tb/tbuf_sim.v $$< $(ROOT)/sim/tb/tb_top.sv $(HARNESS) \
	  > $$(@D)/build.log 2>&1 \
	  || (tail -n 40 $$(@D)/build.log; exit 1)
	$(call drop_objects,$$(@D)/obj)
endef
$(foreach v,A B,$(eval $(call netlist_rule,$(v))))

netlist: $(foreach v,$(VARIANTS),$(BUILD)/netlist-$(v)/Vtb_top)
	VARIANTS="$(VARIANTS)" $(ROOT)/tests/top/run_cases.sh $(BUILD) $(JOBS) netlist $(ROOT)/tests/cases/smoke.case

# FULL-LENGTH FRAMES
# Outside CI: frames of 10,240 data cycles and a run long enough for the rate
# target. A case took about half an hour beside other runs, and each may take
# two hours.
full:
	CASE_TIMEOUT=7200 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) DATA_CYCLES=10240 BUILD=$(BUILD)/full \
	  CASES="$(sort $(wildcard $(ROOT)/tests/cases/full/*.case))" cases
