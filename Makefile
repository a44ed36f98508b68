SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
# Seed 3 is the committed seed. With the block RAM rows, the static placer
# did not converge for variant A on seeds 1 and 4 (runs/fixed_lock.md), so
# the other three are 2, 5 and 6.
SEEDS ?= 3 2 5 6
DATA_CYCLES ?= 10240
JOBS ?= $(shell nproc)

RTL := rtl/lane_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/role/*.sv)) rtl/lane_role.sv rtl/lane_top.sv
SIM_PRIMITIVES := $(wildcard sim/ecp5/[A-Z]*.sv)
RTL := $(filter-out rtl/shell/gearing_bringup_top.sv,$(RTL))

# Stage folders are named by a digest of everything the stage reads, so a
# stage reruns when its inputs change and never because of a file date.
digest = $(shell cat $(1) | sha256sum | cut -c1-16)$(shell echo '$(2)' | sha256sum | cut -c1-4)

SHELL_RTL := rtl/lane_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv)) rtl/lane_top.sv
SHELL_RTL := $(filter-out rtl/shell/gearing_bringup_top.sv,$(SHELL_RTL))
SHELL_KEY := $(call digest,$(SHELL_RTL) flow/synth_shell.sh flow/memory_check.sh flow/lane_role_bb.sv)
SHELL_JSON := $(BUILD)/shell/$(SHELL_KEY)/shell.json

ROLE_FLOW := flow/synth_role.sh flow/small_resets.py flow/memory_check.sh
role_key = $(call digest,$(RTL) $(ROLE_FLOW),$(1) $(DATA_CYCLES))
ROLE_JSON_A := $(BUILD)/role/A-$(call role_key,0)/role.json
ROLE_JSON_B := $(BUILD)/role/B-$(call role_key,1)/role.json
LANE_JSON_A := $(BUILD)/lane/A-$(call digest,$(RTL) flow/synth_shell.sh $(ROLE_FLOW) flow/stitch.sh,0 $(DATA_CYCLES))/lane.json
LANE_JSON_B := $(BUILD)/lane/B-$(call digest,$(RTL) flow/synth_shell.sh $(ROLE_FLOW) flow/stitch.sh,1 $(DATA_CYCLES))/lane.json

UNITS := $(patsubst tests/unit/%/,unit-%,$(wildcard tests/unit/*/))

.PHONY: test lint lint-0 lint-1 unit $(UNITS) top top-smoke synth resets boundary pack pack-A pack-B constraints mutants model full release shell-lock shell-ooc reproduce bram-sites clean-build

# CHECKS
lint: lint-0 lint-1

lint-0 lint-1: lint-%:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timing -GVARIANT=$* flow/lint.vlt \
	  $(SIM_PRIMITIVES) $(RTL) --top-module lane_top

unit: $(UNITS)

$(UNITS): unit-%:
	$(MAKE) -C tests/unit/$*

top:
	$(MAKE) -C tests/top

top-smoke:
	$(MAKE) -C tests/top smoke

constraints:
	python3 scripts/check_constraints.py

model:
	scripts/run_models.sh $(BUILD)/model

MUTANT_JOBS ?= 4

mutants:
	python3 scripts/mutants.py run --work $(BUILD)/mutants --jobs $(MUTANT_JOBS)

# SYNTHESIS
$(SHELL_JSON): $(SHELL_RTL) flow/synth_shell.sh flow/memory_check.sh flow/lane_role_bb.sv
	flow/synth_shell.sh $(@D) $(SHELL_RTL)

$(ROLE_JSON_A): $(RTL) $(ROLE_FLOW)
	flow/synth_role.sh $(@D) 0 $(DATA_CYCLES) $(RTL)

$(ROLE_JSON_B): $(RTL) $(ROLE_FLOW)
	flow/synth_role.sh $(@D) 1 $(DATA_CYCLES) $(RTL)

$(LANE_JSON_A): $(SHELL_JSON) $(ROLE_JSON_A) flow/stitch.sh
	flow/stitch.sh $(@D) $(SHELL_JSON) $(ROLE_JSON_A)

$(LANE_JSON_B): $(SHELL_JSON) $(ROLE_JSON_B) flow/stitch.sh
	flow/stitch.sh $(@D) $(SHELL_JSON) $(ROLE_JSON_B)

synth: $(LANE_JSON_A) $(LANE_JSON_B)

# The reset-domain rule of the crossing check on both synthesized netlists,
# without place and route. make full runs it again on every routed netlist.
resets: $(LANE_JSON_A) $(LANE_JSON_B)
	@status=0; for netlist in $^; do \
	  report=$${netlist%.json}.resets.txt; \
	  python3 scripts/cdc_check.py $$netlist --summary $${netlist%.json}.resets.json > $$report 2>&1 || status=1; \
	  grep -E '^  (unlisted|listed|domain)' $$report; \
	  echo "reset-domain rule of $$netlist:$$(grep '^Reset-domain rule' $$report | cut -d: -f2-), $$(tail -n 1 $$report)"; \
	done; exit $$status

boundary: $(SHELL_JSON) $(ROLE_JSON_A) $(ROLE_JSON_B)
	python3 scripts/boundary_check.py $(SHELL_JSON) $(ROLE_JSON_A) $(ROLE_JSON_B)

pack: pack-A pack-B

pack-A: $(LANE_JSON_A) constraints
pack-B: $(LANE_JSON_B) constraints
pack-A pack-B: pack-%:
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(LANE_JSON_$*) --lpf constr/lane.lpf \
	  --pack-only --log $(BUILD)/pack-$*.log --quiet

# FULL-SIZE RUNS
full: synth constraints
	scripts/full_runs.sh $(BUILD)/full $(LANE_JSON_A) $(LANE_JSON_B) "$(SEEDS)"

# One seed of one variant placed twice from one netlist, with the committed
# lock as in make full, and the first placement routed twice; both pairs must
# be the same (about two placements and two routes of time, four cores).
REPRODUCE_VARIANT ?= B
REPRODUCE_SEED ?= $(firstword $(SEEDS))

reproduce: $(LANE_JSON_$(REPRODUCE_VARIANT)) constraints
	SHELL_LOCK=flow/shell_placement.json scripts/reproduce_runs.sh $(BUILD)/reproduce \
	  $(LANE_JSON_$(REPRODUCE_VARIANT)) $(REPRODUCE_SEED) --pre-place flow/preplace.py

# Every sign-off run of a release beside the full-size runs: the full-length
# rate cases, every top-level case, line coverage, the four-state run, the
# smoke case on the netlists and the protocol models (outside CI).
release:
	scripts/release_runs.sh

# Fixed block RAM sites for flow/preplace.py, taken from the placement
# PLACED (a placed.json of either variant) and committed as
# flow/bram_sites.json.
bram-sites: synth
	@test -n "$(PLACED)" || (echo "PLACED=path/placed.json is required"; exit 1)
	BLOCK_RAM_BELS=$(BUILD)/block_ram_bels.json nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	  --run flow/block_ram_bels.py --quiet
	python3 scripts/bram_sites.py $(PLACED) $(LANE_JSON_A) $(LANE_JSON_B) \
	  --sites $(BUILD)/block_ram_bels.json -o flow/bram_sites.json

# Every shell unit placed and routed alone, its clocks a third above their
# fastest rates (outside CI, about a minute).
SHELL_OOC_SEED ?= 1

shell-ooc:
	flow/shell_ooc.sh $(BUILD)/shell-ooc $(SHELL_OOC_SEED)

# The shell lock is made anew only when the shell changes; the result is
# committed as flow/shell_placement.json.
shell-lock: synth constraints
	scripts/shell_lock_run.sh $(BUILD)/shell-lock $(LANE_JSON_B) $(firstword $(SEEDS))

# FULL-LENGTH RATE RUNS
# Outside CI, beside the full-size runs of a release.
.PHONY: full-rate
full-rate:
	$(MAKE) -C tests/top full

test:
	scripts/ci_checks.sh
