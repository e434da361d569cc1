# ---------------------------------------------------------------------------
# eco_spare.mk : metal-only ECO on the spare cells
# ---------------------------------------------------------------------------

# A change (a Tcl file of eco_net, eco_gate, eco_move and eco_free, see
# flow/eco_spares.tcl) on the released routed database of ECO_SPARE_FROM:
# each new gate takes the nearest free spare of its function, only the
# changed nets are routed, with every other wire held, and the result is a
# flow variant of its own with its final report, GDS and views. Sign-off
# judges it with signoff/fdl_unit_eco.toml, whose frozen check starts at the
# released database, or for a change that keeps the function with
# signoff/fdl_unit_eco_timing.toml:
#   make eco-hold-change
#   make eco-spare ECO_SPARE_CHANGE=build/flow/eco_hold_change.tcl
#   make eco-spare-signoff ECO_SPARE_CONFIG=signoff/fdl_unit_eco_timing.toml
ECO_SPARE_FROM     ?= $(BUILD)/results/asap7/fdl_unit/eco
ECO_SPARE_CHANGE   ?=
ECO_SPARE_VARIANT  ?= spare
ECO_SPARE_THREADS  ?= 8
ECO_SPARE_RESULTS   = $(BUILD)/results/asap7/fdl_unit/$(ECO_SPARE_VARIANT)
ECO_SPARE_LOGS      = $(BUILD)/logs/asap7/fdl_unit/$(ECO_SPARE_VARIANT)
ECO_SPARE_REPORTS   = $(BUILD)/reports/asap7/fdl_unit/$(ECO_SPARE_VARIANT)
ECO_SPARE_VIEWS     = $(BUILD)/views_$(ECO_SPARE_VARIANT)
ECO_SPARE_SIGNOFF  ?= build/signoff/eco_$(ECO_SPARE_VARIANT)
ECO_SPARE_CONFIG   ?= signoff/fdl_unit_eco.toml

.PHONY: eco-spare eco-spare-signoff eco-hold-change test-eco-spare

eco-spare:
	@test -n "$(ECO_SPARE_CHANGE)" -a -f "$(ECO_SPARE_CHANGE)" || { echo "FAIL no change file '$(ECO_SPARE_CHANGE)'"; false; }
	@test -f $(ECO_SPARE_FROM)/6_final.odb -a -f $(ECO_SPARE_FROM)/6_final.sdc || \
	  { echo "FAIL no released database and SDC in $(ECO_SPARE_FROM)"; false; }
	rm -rf $(ECO_SPARE_RESULTS) $(ECO_SPARE_LOGS) $(ECO_SPARE_REPORTS)
	mkdir -p $(ECO_SPARE_RESULTS) $(ECO_SPARE_LOGS) $(ECO_SPARE_REPORTS)
	@ECO_IN_ODB=$(ECO_SPARE_FROM)/6_final.odb ECO_CHANGE=$(ECO_SPARE_CHANGE) \
	  ECO_OUT_ODB=$(ECO_SPARE_RESULTS)/eco_mapped.odb ECO_NETS=$(ECO_SPARE_RESULTS)/eco_nets.txt \
	  ECO_MAP=$(ECO_SPARE_RESULTS)/eco_map.tsv FDL_SPARE_CONFIG=flow/spare_config.tcl \
	  openroad -no_init -threads 1 -exit flow/eco_spares.tcl > $(ECO_SPARE_LOGS)/eco_map.log 2>&1; \
	  status=$$?; grep '^ECO-SPARE' $(ECO_SPARE_LOGS)/eco_map.log; \
	  test $$status -eq 0 || { tail -n 20 $(ECO_SPARE_LOGS)/eco_map.log; echo "FAIL the change did not map onto spares"; false; }
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_IN=$(ECO_SPARE_RESULTS)/eco_mapped.odb \
	  ECO_ROUTE_NETS=$(ECO_SPARE_RESULTS)/eco_nets.txt ECO_ROUTE_OUT=$(ECO_SPARE_RESULTS)/6_1_fill.odb \
	  ECO_ROUTE_THREADS=$(ECO_SPARE_THREADS)
	cp $(ECO_SPARE_FROM)/6_final.sdc $(ECO_SPARE_RESULTS)/6_1_fill.sdc
	cp $(ECO_SPARE_FROM)/6_final.sdc $(ECO_SPARE_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_SPARE_VARIANT) ASAP7_USE_VT="$(ECO_USE_VT)" do-6_report do-gds
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(ECO_SPARE_VARIANT) VIEWS_DIR=$(ECO_SPARE_VIEWS)

eco-spare-signoff:
	signoff run $(ECO_SPARE_CONFIG) -D build=$(BUILD) -D variant=$(ECO_SPARE_VARIANT) \
	  -D start=$(ECO_SPARE_FROM)/6_final.odb --out $(ECO_SPARE_SIGNOFF)

# A timing change for a rehearsal: a spare buffer in front of each of the
# ECO_HOLD_COUNT register inputs with the least hold slack at FF and at
# least ECO_HOLD_SETUP_PS of setup slack at SS, on the released database
ECO_HOLD_COUNT    ?= 4
ECO_HOLD_SETUP_PS ?= 100
ECO_HOLD_CHANGE   ?= $(BUILD)/eco_hold_change.tcl

eco-hold-change:
	@test -f $(ECO_SPARE_FROM)/6_final.odb -a -f $(ECO_SPARE_FROM)/6_final.spef || \
	  { echo "FAIL no released database and SPEF in $(ECO_SPARE_FROM)"; false; }
	ECO_ODB=$(ECO_SPARE_FROM)/6_final.odb ECO_SPEF=$(ECO_SPARE_FROM)/6_final.spef ECO_SDC=constraints/func.sdc \
	  ECO_COUNT=$(ECO_HOLD_COUNT) ECO_SETUP_PS=$(ECO_HOLD_SETUP_PS) ECO_CHANGE=$(ECO_HOLD_CHANGE) \
	  openroad -no_init -threads 4 -exit scripts/eco_hold_change.tcl > $(BUILD)/eco_hold_change.log 2>&1 || \
	  { tail -n 20 $(BUILD)/eco_hold_change.log; false; }
	@grep '^ECO-HOLD' $(BUILD)/eco_hold_change.log

# A change that asks for more clock gates beside one net than the reach
# holds must stop before anything is written
ECO_SPARE_TEST_ODB ?= $(PLACED)
ECO_SPARE_TEST_DIR  = $(CHECKS)/test-eco-spare

test-eco-spare:
	rm -rf $(ECO_SPARE_TEST_DIR)
	mkdir -p $(ECO_SPARE_TEST_DIR)
	! ECO_IN_ODB=$(ECO_SPARE_TEST_ODB) ECO_CHANGE=tests/cases/eco_spare_exhausted.tcl \
	  ECO_OUT_ODB=$(ECO_SPARE_TEST_DIR)/out.odb ECO_NETS=$(ECO_SPARE_TEST_DIR)/nets.txt \
	  ECO_MAP=$(ECO_SPARE_TEST_DIR)/map.tsv FDL_SPARE_CONFIG=flow/spare_config.tcl \
	  openroad -no_init -threads 1 -exit flow/eco_spares.tcl > $(ECO_SPARE_TEST_DIR)/map.log 2>&1
	grep -E '^ECO-SPARE FAIL gate eco_test_gate_[0-9]+ needs a spare icg at .* beyond the reach of 20.0 um' \
	  $(ECO_SPARE_TEST_DIR)/map.log | head -n 1
	test ! -f $(ECO_SPARE_TEST_DIR)/out.odb
	@echo "test-eco-spare: the change beyond the spares' reach stopped as it must"
