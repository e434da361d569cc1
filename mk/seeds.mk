# ---------------------------------------------------------------------------
# seeds.mk : testbench runs of fdl_unit at further seeds
# ---------------------------------------------------------------------------

# The bench is built as sign-off's bench check builds it, from the files of
# design.json, and every run of design.json is made once at each seed, as a
# simulation of its own:
#   make seeds
#   make seeds SEEDS="12 13" SEEDS_DIR=build/verify/seeds-12
SEEDS_DIR     ?= build/verify/seeds
SEEDS         ?= 2 3 4 5 6 7 8 9 10 11
SEEDS_JOBS    ?= 4
SEEDS_TIMEOUT ?= 120
SEEDS_RUNS    ?=
SEEDS_LIMITS  ?= signoff/fdl_unit.limits.toml
SEEDS_RTL     ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SEEDS_TB      ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
SEEDS_BENCH    = $(SEEDS_DIR)/obj/bench
SEEDS_RAMS     = $(SEEDS_DIR)/fakeram7_256x256.v $(SEEDS_DIR)/fakeram_256x128.v
SEEDS_MODELS   = $(SEEDS_RAMS) models/fakeregfile_128x64.v scripts/scan_shift_cells.v

seed_runs = python3 scripts/seed_runs.py --design design.json --limits $(SEEDS_LIMITS) \
              --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) $(if $(SEEDS_RUNS),--runs $(SEEDS_RUNS))

.PHONY: seeds seeds-bench test-seeds

# The kit's fakeram models OR a write into the old word, and sign-off's
# bench replaces the word instead
$(SEEDS_DIR)/fakeram%.v: $(KIT_VERILOG)/fakeram%.v
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

# Built on every call, because SEEDS_TB may name a changed copy of the bench
seeds-bench: $(SEEDS_RAMS)
	rm -rf $(SEEDS_DIR)/obj
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(SEEDS_DIR)/obj --cc --main --exe \
	  --prefix Vbench --top-module fdl_unit_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
	  $(SEEDS_MODELS) $(SEEDS_RTL) $(SEEDS_TB) > $(SEEDS_DIR)/build.log 2>&1 || { tail -n 30 $(SEEDS_DIR)/build.log; false; }
	$(MAKE) -s -C $(SEEDS_DIR)/obj -f Vbench.mk -j $(SEEDS_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(SEEDS_DIR)/compile.log 2>&1 || { tail -n 30 $(SEEDS_DIR)/compile.log; false; }
	test -x $(SEEDS_BENCH)

seeds: seeds-bench
	rm -rf $(SEEDS_DIR)/runs
	$(seed_runs) --bench $(SEEDS_BENCH) --seeds $(SEEDS) --logs $(SEEDS_DIR)/runs --table $(SEEDS_DIR)/table.txt

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each case must fail the target and leave its miss in the table: a model
# that rounds ties up, an unknown test, a tighter latency goal, a run that
# sets its own seed, a time-out, a simulator that crashes and one that
# prints no verdict
SEEDS_TEST_DIR = $(SEEDS_DIR)/test
seeds_case     = ! $(seed_runs) --bench $(SEEDS_BENCH) --logs $(SEEDS_TEST_DIR)/$(1) --table $(SEEDS_TEST_DIR)/$(1).txt \
                   $(2) > $(SEEDS_TEST_DIR)/$(1).log 2>&1

test-seeds: seeds-bench
	rm -rf $(SEEDS_TEST_DIR)
	mkdir -p $(SEEDS_TEST_DIR)
	sed -f tests/cases/seeds_ties_up.sed tb/fdl_model.sv > $(SEEDS_TEST_DIR)/fdl_model.sv
	! cmp -s tb/fdl_model.sv $(SEEDS_TEST_DIR)/fdl_model.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) seeds SEEDS="2 3" \
	  SEEDS_DIR=$(SEEDS_TEST_DIR)/ties_up SEEDS_TB="$(SEEDS_TEST_DIR)/fdl_model.sv $(filter-out tb/fdl_model.sv,$(SEEDS_TB))" \
	  > $(SEEDS_TEST_DIR)/ties_up.log 2>&1
	grep -E '^\+test=extremes +[23] +FAIL .*BENCH FAIL history beat [0-9]+: expected' $(SEEDS_TEST_DIR)/ties_up/table.txt
	grep -E '^SEEDS FAIL: [0-9]+ of 20 runs failed' $(SEEDS_TEST_DIR)/ties_up/table.txt

	$(call seeds_case,unknown_test,--seeds 2 --runs tests/cases/seeds_unknown_test.runs)
	grep -E '^\+test=missing +2 +FAIL .*BENCH FAIL unknown test missing' $(SEEDS_TEST_DIR)/unknown_test.txt

	$(call seeds_case,tight_goal,--seeds 2 --runs tests/cases/seeds_workload.runs --limits tests/cases/seeds_tight_goal.toml)
	grep -E '^\+test=workload +2 +FAIL .*line_latency_cycles [0-9]+ is above 100' $(SEEDS_TEST_DIR)/tight_goal.txt

	$(call seeds_case,own_seed,--seeds 2 --runs tests/cases/seeds_own_seed.runs)
	grep -F "FAIL run '+test=workload +seed=5' sets its own seed" $(SEEDS_TEST_DIR)/own_seed.log

	$(call seeds_case,time_out,--seeds 2 --runs tests/cases/seeds_workload.runs --timeout 0.01)
	grep -E '^\+test=workload +2 +FAIL .*time-out after 0.01 s' $(SEEDS_TEST_DIR)/time_out.txt

	$(call seeds_case,crash,--seeds 2 --runs tests/cases/seeds_workload.runs --bench /bin/false)
	grep -E '^\+test=workload +2 +FAIL .*exit status 1' $(SEEDS_TEST_DIR)/crash.txt

	$(call seeds_case,silent,--seeds 2 --runs tests/cases/seeds_workload.runs --bench /bin/true)
	grep -E '^\+test=workload +2 +FAIL .*no verdict' $(SEEDS_TEST_DIR)/silent.txt
	@echo "test-seeds: all seven bad inputs failed as they must"
