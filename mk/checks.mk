# ---------------------------------------------------------------------------
# checks.mk : own layout checks of fdl_unit
# ---------------------------------------------------------------------------

# Each check reads its database from a variable, so it can run on the
# placed database as well as the final one:
#   make check-layout LAYOUT_ODB=build/flow/results/asap7/fdl_unit/base/3_place.odb
RESULTS      ?= build/flow/results/asap7/fdl_unit/base
LAYOUT_ODB   ?= $(RESULTS)/6_final.odb
CHECK_DIR    ?= build/checks/layout
CHECK_THREADS = 4
OPENROAD_RUN  = openroad -no_init -threads $(CHECK_THREADS) -exit
KIT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Runs a command into a log, shows the log and keeps the command's status
run_logged = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

.PHONY: check-layout test-layout-checks
.PHONY: check-scan-shift check-scan-hold check-slices check-slvt check-clock-tree check-port-slack port-paths-ff
.PHONY: test-check-scan-shift test-check-scan-hold test-check-slices test-check-slvt test-check-clock-tree
.PHONY: test-check-port-slack check-spares test-check-spares spare-places

check-layout: check-scan-shift check-scan-hold check-slices check-slvt check-clock-tree check-port-slack port-paths-ff \
              check-spares

test-layout-checks: test-check-scan-shift test-check-scan-hold test-check-slices test-check-slvt test-check-clock-tree \
                    test-check-port-slack test-check-spares

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# The chains are traced on the database, which also writes the netlist.
# Cells are built from the kit's Liberty by Yosys, except the clock gates
# (scripts/scan_shift_cells.v), and the macros are empty shells, because
# shift never reads them.
SCAN_ODB   ?= $(LAYOUT_ODB)
SCAN_DIR   ?= $(CHECK_DIR)/scan-shift
SCAN_SEED  ?= 1
SCAN_LIBS   = $(filter-out %FAKE.lib,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                                                $(KIT_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
                                                $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))
SCAN_MACROS = $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64,$(KIT_LIB_DIR)/$(macro).lib)

check-scan-shift:
	@test -f $(SCAN_ODB) || { echo "FAIL no database $(SCAN_ODB)"; false; }
	@test -n "$(SCAN_LIBS)" || { echo "FAIL no cell Liberty in $(KIT_LIB_DIR)"; false; }
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@$(call run_logged,SCAN_ODB=$(SCAN_ODB) SCAN_DIR=$(SCAN_DIR) $(OPENROAD_RUN) scripts/scan_chains.tcl,$(SCAN_DIR)/chains.log)

	@echo "Cell and macro models from Liberty into $(SCAN_DIR)"
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/cells.log -p \
	  "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_DIR)/cells.v"
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/macros.log -p \
	  "$(foreach lib,$(SCAN_MACROS),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $(SCAN_DIR)/macros.v"

	verilator --binary --timing -j 8 --top-module scan_shift_tb --timescale 1ps/1ps \
	  -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  -Mdir $(SCAN_DIR)/obj -o scan_shift \
	  scripts/scan_shift_tb.sv scripts/scan_shift_cells.v \
	  $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v $(SCAN_DIR)/fdl_unit.v \
	  > $(SCAN_DIR)/build.log 2>&1 || { tail -n 40 $(SCAN_DIR)/build.log; false; }

	@$(call run_logged,timeout 600 $(SCAN_DIR)/obj/scan_shift $$(cat $(SCAN_DIR)/chains.args) \
	  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED),$(SCAN_DIR)/shift.log)
	@grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# A clock gate whose test enable is tied low must fail the simulation, and
# an open scan input must fail the trace
SCAN_TEST_DIR = $(CHECK_DIR)/test-scan-shift

test-check-scan-shift:
	rm -rf $(SCAN_TEST_DIR)
	mkdir -p $(SCAN_TEST_DIR)
	for fault in gate_enable open_link; do \
	  FAULT=$$fault IN_ODB=$(SCAN_ODB) OUT_ODB=$(SCAN_TEST_DIR)/$$fault.odb \
	    $(OPENROAD_RUN) tests/cases/scan_faults.tcl > $(SCAN_TEST_DIR)/$$fault.edit.log 2>&1 || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift \
	       SCAN_ODB=$(SCAN_TEST_DIR)/$$fault.odb SCAN_DIR=$(SCAN_TEST_DIR)/$$fault \
	       > $(SCAN_TEST_DIR)/$$fault.log 2>&1; then \
	    echo "$$fault: the check passed"; exit 1; \
	  fi; \
	done
	grep -E 'SCAN SHIFT FAIL: [1-8] of 8 chains' $(SCAN_TEST_DIR)/gate_enable.log
	grep -E '^Chain [0-9]: .*FAIL$$' $(SCAN_TEST_DIR)/gate_enable.log
	grep -E '^FAIL chain [0-9]: net .* reaches 0 scan inputs' $(SCAN_TEST_DIR)/open_link.log
	@echo "test-check-scan-shift: both bad inputs failed as they must"

# ---------------------------------------------------------------------------
# Hold buffers on scan hops
# ---------------------------------------------------------------------------
# Hold buffers in front of scan data inputs switch with the data of the flop
# before them in functional mode. The chains follow the clock tree, so at
# most SCAN_HOLD_MAX of them are allowed, counted by scripts/hold_classes.tcl.
SCAN_HOLD_ODB ?= $(LAYOUT_ODB)
SCAN_HOLD_DIR ?= $(CHECK_DIR)
SCAN_HOLD_MAX  = 600

check-scan-hold:
	@test -f $(SCAN_HOLD_ODB) || { echo "FAIL no database $(SCAN_HOLD_ODB)"; false; }
	mkdir -p $(SCAN_HOLD_DIR)
	IN_ODB=$(SCAN_HOLD_ODB) openroad -no_init -threads 1 -exit scripts/hold_classes.tcl \
	  > $(SCAN_HOLD_DIR)/hold_classes.log 2>&1 || { cat $(SCAN_HOLD_DIR)/hold_classes.log; false; }
	$(PYTHON_EXE) scripts/check_scan_hold.py $(SCAN_HOLD_DIR)/hold_classes.log $(SCAN_HOLD_MAX)

# Planted hold buffers over the limit, a table without the scan row and a
# row whose count is not a number must each fail
SCAN_HOLD_TEST_DIR = $(CHECK_DIR)/test-scan-hold

test-check-scan-hold:
	rm -rf $(SCAN_HOLD_TEST_DIR)
	mkdir -p $(SCAN_HOLD_TEST_DIR)
	IN_ODB=$(SCAN_HOLD_ODB) OUT_ODB=$(SCAN_HOLD_TEST_DIR)/planted.odb HOLD_COUNT=601 \
	  openroad -no_init -threads 1 -exit tests/cases/scan_hold_buffers.tcl > $(SCAN_HOLD_TEST_DIR)/edit.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-hold \
	  SCAN_HOLD_ODB=$(SCAN_HOLD_TEST_DIR)/planted.odb SCAN_HOLD_DIR=$(SCAN_HOLD_TEST_DIR) \
	  > $(SCAN_HOLD_TEST_DIR)/planted.log 2>&1
	grep -E '^FAIL [0-9]+ of [0-9]+ hold buffers are in front of scan data inputs, the limit is 600$$' \
	  $(SCAN_HOLD_TEST_DIR)/planted.log
	grep -v '^scan data inputs ' $(SCAN_HOLD_TEST_DIR)/hold_classes.log > $(SCAN_HOLD_TEST_DIR)/no_row.log
	! $(PYTHON_EXE) scripts/check_scan_hold.py $(SCAN_HOLD_TEST_DIR)/no_row.log $(SCAN_HOLD_MAX) \
	  > $(SCAN_HOLD_TEST_DIR)/no_row.out
	grep -E '^FAIL the class rows sum to|^FAIL the hold class table has no row' $(SCAN_HOLD_TEST_DIR)/no_row.out
	sed 's/^\(scan data inputs  *\)[0-9]/\1x/' $(SCAN_HOLD_TEST_DIR)/hold_classes.log > $(SCAN_HOLD_TEST_DIR)/unparsed.log
	! $(PYTHON_EXE) scripts/check_scan_hold.py $(SCAN_HOLD_TEST_DIR)/unparsed.log $(SCAN_HOLD_MAX) \
	  > $(SCAN_HOLD_TEST_DIR)/unparsed.out
	grep -F "FAIL unparsed line in the hold class table: 'scan data inputs" $(SCAN_HOLD_TEST_DIR)/unparsed.out
	@echo "test-check-scan-hold: the three bad inputs failed as they must"

# ---------------------------------------------------------------------------
# Slice columns
# ---------------------------------------------------------------------------
# The check reads the plan from the file that the placement script reads
SLICE_ODB    ?= $(LAYOUT_ODB)
SLICE_CONFIG ?= flow/slice_config.tcl

check-slices:
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,SLICE_ODB=$(SLICE_ODB) SLICE_CONFIG=$(SLICE_CONFIG) \
	  $(OPENROAD_RUN) scripts/check_slices.tcl,$(CHECK_DIR)/slices.log)

# Two bits trade rows, a register moves one column east, and a bit is
# unfixed: each must be named
SLICE_TEST_DIR = $(CHECK_DIR)/test-slices

test-check-slices:
	rm -rf $(SLICE_TEST_DIR)
	mkdir -p $(SLICE_TEST_DIR)
	IN_ODB=$(SLICE_ODB) OUT_ODB=$(SLICE_TEST_DIR)/faults.odb \
	  $(OPENROAD_RUN) tests/cases/slice_faults.tcl > $(SLICE_TEST_DIR)/edit.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-slices \
	  SLICE_ODB=$(SLICE_TEST_DIR)/faults.odb CHECK_DIR=$(SLICE_TEST_DIR) > $(SLICE_TEST_DIR)/check.log 2>&1
	grep -F 'FAIL g_lane[1].u_lane.acc1_q[3] is at y' $(SLICE_TEST_DIR)/check.log
	grep -F 'FAIL g_lane[4].u_lane.coef_q stands at x' $(SLICE_TEST_DIR)/check.log
	grep -F 'FAIL u_interp.result_q[0] is PLACED, not fixed' $(SLICE_TEST_DIR)/check.log
	@echo "test-check-slices: the bad input failed as it must"

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
SLVT_ODB ?= $(LAYOUT_ODB)

check-slvt:
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,SLVT_ODB=$(SLVT_ODB) $(OPENROAD_RUN) scripts/check_slvt.tcl,$(CHECK_DIR)/slvt.log)

SLVT_TEST_DIR = $(CHECK_DIR)/test-slvt

test-check-slvt:
	rm -rf $(SLVT_TEST_DIR)
	mkdir -p $(SLVT_TEST_DIR)
	IN_ODB=$(SLVT_ODB) OUT_ODB=$(SLVT_TEST_DIR)/swapped.odb \
	  $(OPENROAD_RUN) tests/cases/slvt_swapped.tcl > $(SLVT_TEST_DIR)/edit.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-slvt \
	  SLVT_ODB=$(SLVT_TEST_DIR)/swapped.odb CHECK_DIR=$(SLVT_TEST_DIR) > $(SLVT_TEST_DIR)/check.log 2>&1
	grep -E 'FAIL SLVT share 40\.[0-9]+% is over the limit of 32%' $(SLVT_TEST_DIR)/check.log
	@echo "test-check-slvt: the bad input failed as it must"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Parasitics come from the SPEF beside the database where there is one,
# else from placement
CLOCK_ODB  ?= $(LAYOUT_ODB)
CLOCK_SDC  ?= constraints/func.sdc
CLOCK_SPEF ?= $(wildcard $(basename $(CLOCK_ODB)).spef)

check-clock-tree:
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD_RUN) scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree.log)

# A macro behind a clock gate, a register 40 buffers late and a register
# without a clock must each be named. The base must have its tree built.
CLOCK_TEST_DIR = $(CHECK_DIR)/test-clock-tree

test-check-clock-tree:
	rm -rf $(CLOCK_TEST_DIR)
	mkdir -p $(CLOCK_TEST_DIR)
	IN_ODB=$(CLOCK_ODB) OUT_ODB=$(CLOCK_TEST_DIR)/faults.odb \
	  $(OPENROAD_RUN) tests/cases/clock_faults.tcl > $(CLOCK_TEST_DIR)/edit.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree \
	  CLOCK_ODB=$(CLOCK_TEST_DIR)/faults.odb CLOCK_SPEF= CHECK_DIR=$(CLOCK_TEST_DIR) \
	  > $(CLOCK_TEST_DIR)/check.log 2>&1
	grep -F 'FAIL macro clock u_ring_buffer.ring_ram_0.u_macro/clk is behind the clock gate' $(CLOCK_TEST_DIR)/check.log
	grep -E 'FAIL g_lane\[0\]\.u_lane\.x_q\[1\].*/CLK is not on the clock tree' $(CLOCK_TEST_DIR)/check.log
	grep -E '^Latest sink: +g_lane\[0\]\.u_lane\.x_q\[0\]' $(CLOCK_TEST_DIR)/check.log
	grep -E 'FAIL (skew|insertion delay) .* is over the target' $(CLOCK_TEST_DIR)/check.log
	@echo "test-check-clock-tree: the bad input failed as it must"

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
# Setup slack of every port group at SS, against 30 ps, with the worst path
# of the mode and of each group written as report excerpts. port-paths-ff
# writes the hold paths at FF with no bar beyond zero.
PORT_ODB    ?= $(LAYOUT_ODB)
PORT_SPEF   ?= $(basename $(PORT_ODB)).spef
PORT_MIN_PS ?= 30
port_libs    = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
                 AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
               $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64,$(KIT_LIB_DIR)/$(macro).lib)
port_run     = PORT_ODB=$(PORT_ODB) PORT_SPEF=$(PORT_SPEF) PORT_SDC=constraints/func.sdc \
               PORT_LIBS="$(call port_libs,$(1))" PORT_CHECK=$(2) PORT_MIN_PS=$(3) PORT_REPORT=$(4) \
               $(OPENROAD_RUN) scripts/port_slack.tcl

check-port-slack:
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,$(call port_run,SS,max,$(PORT_MIN_PS),$(CHECK_DIR)/port_paths_ss.rpt),$(CHECK_DIR)/port_slack.log)

port-paths-ff:
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,$(call port_run,FF,min,0,$(CHECK_DIR)/port_paths_ff.rpt),$(CHECK_DIR)/port_paths_ff.log)

# A bar that no port group can meet must fail, and so must a missing SPEF
PORT_TEST_DIR = $(CHECK_DIR)/test-port-slack

test-check-port-slack:
	rm -rf $(PORT_TEST_DIR)
	mkdir -p $(CHECK_DIR)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-port-slack \
	  PORT_MIN_PS=2000 CHECK_DIR=$(PORT_TEST_DIR) > $(PORT_TEST_DIR).bar.log 2>&1
	grep -E '^FAIL smp ports: .* against at least 2000 ps' $(PORT_TEST_DIR).bar.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-port-slack \
	  PORT_SPEF=/nonexistent.spef CHECK_DIR=$(PORT_TEST_DIR) > $(PORT_TEST_DIR).spef.log 2>&1
	grep -F 'No file /nonexistent.spef' $(PORT_TEST_DIR).spef.log
	@echo "test-check-port-slack: the bad inputs failed as they must"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The clusters against the mix and reach of flow/spare_config.tcl, and the
# placed cells without them against SPARES_CELL_LIMIT
SPARES_ODB        ?= $(LAYOUT_ODB)
SPARES_CELL_LIMIT ?= 62000
spares_run         = SPARES_ODB=$(1) SPARES_CELL_LIMIT=$(SPARES_CELL_LIMIT) FDL_SPARE_CONFIG=flow/spare_config.tcl \
                     $(OPENROAD_RUN) scripts/check_spares.tcl

check-spares:
	@test -f $(SPARES_ODB) || { echo "FAIL no database $(SPARES_ODB)"; false; }
	mkdir -p $(CHECK_DIR)
	@$(call run_logged,$(call spares_run,$(SPARES_ODB)),$(CHECK_DIR)/spares.log)

# The clusters' centres, for the integration notes
spare-places:
	mkdir -p $(CHECK_DIR)
	@SPARES_ODB=$(SPARES_ODB) $(OPENROAD_RUN) scripts/spare_places.tcl > $(CHECK_DIR)/spare_places.log 2>&1 || \
	  { tail -n 5 $(CHECK_DIR)/spare_places.log; false; }
	@grep '^SPARE' $(CHECK_DIR)/spare_places.log

# A database from before the spares must fail, and so must a resized spare,
# an open spare input and a spare output with a load
SPARES_TEST_DIR = $(CHECK_DIR)/test-spares
SPARES_BARE_ODB ?= $(RESULTS)/3_2_place_iop.odb

test-check-spares:
	rm -rf $(SPARES_TEST_DIR)
	mkdir -p $(SPARES_TEST_DIR)
	! $(call spares_run,$(SPARES_BARE_ODB)) > $(SPARES_TEST_DIR)/bare.log 2>&1
	grep -E '^FAIL no spare cells' $(SPARES_TEST_DIR)/bare.log
	IN_ODB=$(SPARES_ODB) OUT_ODB=$(SPARES_TEST_DIR)/faults.odb \
	  $(OPENROAD_RUN) tests/cases/spare_faults.tcl > $(SPARES_TEST_DIR)/edit.log 2>&1
	! $(call spares_run,$(SPARES_TEST_DIR)/faults.odb) > $(SPARES_TEST_DIR)/faults.log 2>&1
	grep -E '^FAIL spare_[a-z0-9]+_nand2_0 is NAND2x2_ASAP7_75t_L, the plan has NAND2x1_ASAP7_75t_L' \
	  $(SPARES_TEST_DIR)/faults.log
	grep -E '^FAIL spare_[a-z0-9]+_xor2_0/A is open' $(SPARES_TEST_DIR)/faults.log
	grep -E '^FAIL spare_[a-z0-9]+_inv_0/Y drives a load' $(SPARES_TEST_DIR)/faults.log
	@echo "test-check-spares: the bad inputs failed as they must"
