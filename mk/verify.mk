# ---------------------------------------------------------------------------
# verify.mk : four-state check and unit benches of fdl_unit
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Four-state check
# ---------------------------------------------------------------------------
# XCHECK_FILES is the design under test, the RTL by default or a netlist with
# its cell models in XCHECK_MODELS. The kit's fakeram models OR a write into
# the old word, which keeps the memory clear from reaching unknown words, and
# carry a specify block that Icarus cannot parse, so a corrected copy is made
# under build/ at run time.
XCHECK_DIR    ?= build/verify/xcheck
XCHECK_FILES  ?= $(sort $(wildcard rtl/*.v))
XCHECK_RAMS    = $(XCHECK_DIR)/fakeram7_256x256.v $(XCHECK_DIR)/fakeram_256x128.v
XCHECK_MODELS ?= tests/models/icgx1_asap7_75t_l.v models/fakeregfile_128x64.v $(XCHECK_RAMS)
XCHECK_ARGS   ?=
XCHECK_SIM     = $(XCHECK_DIR)/xcheck.vvp
XCHECK_RUN     = timeout 600 vvp -n $(XCHECK_SIM)
KIT_VERILOG    = $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: xcheck xcheck-build test-xcheck

$(XCHECK_DIR)/fakeram%.v: $(KIT_VERILOG)/fakeram%.v
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@
	! grep -q specify $@

# Compiled on every call, because XCHECK_FILES may name another design
xcheck-build: $(XCHECK_RAMS)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_SIM) -s xcheck_tb tests/xcheck_tb.v $(XCHECK_MODELS) $(XCHECK_FILES)

# A kit RAM prints a warning when its write enable or address is unknown.
# The power-up clear gives one at the first edge of the reset, while the
# clear counter is still unknown, so only the judged cycles count.
xcheck: xcheck-build
	$(XCHECK_RUN) $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log || (cat $(XCHECK_DIR)/xcheck.log; false)
	cat $(XCHECK_DIR)/xcheck.log
	! sed -n '/^XCHECK judged from/,$$p' $(XCHECK_DIR)/xcheck.log | grep -q 'warning: ce_in'
	test "$$(tail -n 1 $(XCHECK_DIR)/xcheck.log)" = "XCHECK PASS"

# The check must fail without a reset, on an unknown smp_valid and on an
# unknown scan_en, which reaches every clock gate
test-xcheck: xcheck-build
	! $(XCHECK_RUN) $$(cat tests/cases/xcheck_no_reset.args) > $(XCHECK_DIR)/no_reset.log
	grep -q 'XCHECK FAIL smp_ready unknown in cycle 3' $(XCHECK_DIR)/no_reset.log
	! $(XCHECK_RUN) $$(cat tests/cases/xcheck_unknown_valid.args) > $(XCHECK_DIR)/unknown_valid.log
	grep -q 'XCHECK FAIL smp_ready unknown' $(XCHECK_DIR)/unknown_valid.log
	! $(XCHECK_RUN) $$(cat tests/cases/xcheck_unknown_scan_en.args) > $(XCHECK_DIR)/unknown_scan_en.log
	grep -q 'XCHECK FAIL unknown clock enable at xcheck_tb.dut' $(XCHECK_DIR)/unknown_scan_en.log
	@echo "test-xcheck: all three bad inputs failed as they must"

# ---------------------------------------------------------------------------
# State store bench
# ---------------------------------------------------------------------------
# The input register file and the operand holds, driven in orders that the
# sequencer never makes, so a stray write cannot hide behind the schedule
STATE_STORE_DIR    ?= build/verify/state_store
STATE_STORE_MODELS  = rtl/fdl_regfile_128x64.v rtl/fdl_clock_gate.v models/fakeregfile_128x64.v tests/models/icgx1_latch.v
STATE_STORE_FAULTS  = $(sort $(wildcard tests/cases/state_store_*.sed))

.PHONY: state-store test-state-store

state-store:
	mkdir -p $(STATE_STORE_DIR)
	iverilog -g2012 -o $(STATE_STORE_DIR)/bench.vvp -s state_store_tb tests/state_store_tb.v \
	  rtl/fdl_state_store.v $(STATE_STORE_MODELS)
	timeout 60 vvp -n $(STATE_STORE_DIR)/bench.vvp > $(STATE_STORE_DIR)/bench.log
	cat $(STATE_STORE_DIR)/bench.log
	grep -qx 'STATE STORE PASS' $(STATE_STORE_DIR)/bench.log

# Each fault in tests/cases must change the RTL and fail the bench
test-state-store:
	mkdir -p $(STATE_STORE_DIR)
	test -n "$(STATE_STORE_FAULTS)"
	for fault in $(STATE_STORE_FAULTS); do \
	  name=$$(basename $$fault .sed); \
	  sed -f $$fault rtl/fdl_state_store.v > $(STATE_STORE_DIR)/$$name.v; \
	  ! cmp -s rtl/fdl_state_store.v $(STATE_STORE_DIR)/$$name.v || exit 1; \
	  iverilog -g2012 -o $(STATE_STORE_DIR)/$$name.vvp -s state_store_tb tests/state_store_tb.v \
	    $(STATE_STORE_DIR)/$$name.v $(STATE_STORE_MODELS) || exit 1; \
	  timeout 60 vvp -n $(STATE_STORE_DIR)/$$name.vvp > $(STATE_STORE_DIR)/$$name.log; \
	  grep -q 'STATE STORE FAIL' $(STATE_STORE_DIR)/$$name.log || exit 1; \
	done
	@echo "test-state-store: every fault failed the bench as it must"

# ---------------------------------------------------------------------------
# Clock gate bench
# ---------------------------------------------------------------------------
# Macro clock pins against their port enables, read captures one cycle after
# their reads, and every gate open in scan shift. Built with Verilator as
# make seeds builds the bench, from the RTL or from a faulty copy of it.
GATING_DIR    ?= build/verify/gating
GATING_RTL    ?= $(sort $(wildcard rtl/*.v))
GATING_TB      = tb/fdl_model.sv tb/fdl_stimulus.sv tests/fdl_gating_tb.sv
GATING_RAMS    = $(GATING_DIR)/fakeram7_256x256.v $(GATING_DIR)/fakeram_256x128.v
GATING_MODELS  = $(GATING_RAMS) models/fakeregfile_128x64.v scripts/scan_shift_cells.v
GATING_JOBS   ?= 4

.PHONY: gating test-gating

$(GATING_DIR)/fakeram%.v: $(KIT_VERILOG)/fakeram%.v
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

# $(call gating_bench,folder,RTL files) builds folder/obj/bench and runs it
# into folder/bench.log
define gating_bench
rm -rf $(1)/obj
mkdir -p $(1)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe \
  --prefix Vbench --top-module fdl_gating_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
  $(GATING_MODELS) $(2) $(GATING_TB) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; false; }
$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(GATING_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > $(1)/compile.log 2>&1 || { tail -n 30 $(1)/compile.log; false; }
timeout 120 $(1)/obj/bench +test=gating +period_ns=1.0 > $(1)/bench.log 2>&1 || true
endef

gating: $(GATING_RAMS)
	$(call gating_bench,$(GATING_DIR)/rtl,$(GATING_RTL))
	cat $(GATING_DIR)/rtl/bench.log
	! grep -q 'BENCH FAIL' $(GATING_DIR)/rtl/bench.log
	grep -qx 'BENCH PASS' $(GATING_DIR)/rtl/bench.log

# $(call gating_case,name,RTL file,failure) applies tests/cases/gating_name.sed
# to a copy of the RTL file and requires the bench to fail with the message
define gating_case
rm -rf $(GATING_DIR)/$(1)
mkdir -p $(GATING_DIR)/$(1)/rtl
cp $(GATING_RTL) $(GATING_DIR)/$(1)/rtl/
sed -f tests/cases/gating_$(1).sed rtl/$(2) > $(GATING_DIR)/$(1)/rtl/$(2)
! cmp -s rtl/$(2) $(GATING_DIR)/$(1)/rtl/$(2)
$(call gating_bench,$(GATING_DIR)/$(1),$(addprefix $(GATING_DIR)/$(1)/rtl/,$(notdir $(GATING_RTL))))
! grep -qx 'BENCH PASS' $(GATING_DIR)/$(1)/bench.log
grep -E '^BENCH FAIL $(3)' $(GATING_DIR)/$(1)/bench.log
endef

# A gate held open, a gate held closed, a capture one cycle late and a gate
# that scan_en does not open must each fail the bench with its own check
test-gating: $(GATING_RAMS)
	$(call gating_case,open_ring_gate,fdl_sram_256x256.v,ring_ram_[0-2] clk rose 1 times at an edge with ce_in 0)
	$(call gating_case,closed_coef_gate,fdl_sram_256x128.v,coef_ram clk rose 0 times at an edge with ce_in 1)
	$(call gating_case,late_ring_capture,fdl_ring_buffer.v,read at edge [0-9]+ not captured by u_ring_buffer.capture_q at the next edge)
	$(call gating_case,write_gate_no_scan,fdl_regfile_128x64.v,.*state_ram_[0-3]\.u_write_gate\.u_icg\.gating_probe passed 0 of 8 edges with scan_en high)
	@echo "test-gating: all four faults failed the bench as they must"
