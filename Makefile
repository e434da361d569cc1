# ---------------------------------------------------------------------------
# Makefile : flow, checks and sign-off of fdl_unit
# ---------------------------------------------------------------------------

BUILD      ?= build/flow
NUM_CORES  ?= 8
RTL        ?= $(sort $(wildcard rtl/*.v))
SIGNOFF    ?= signoff/fdl_unit.toml
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3

export FLOW_HOME
export TMPDIR = /tmp

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 is barred because it has no scan twin. The flow's
# stages run one at a time, also under make -j.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
          VERILOG_FILES="$(RTL)" DONT_USE_CELLS="$(DONT_USE)"
RESULTS = $(BUILD)/results/asap7/fdl_unit/base
PLACED  = $(RESULTS)/3_place.odb
CHECKS  = $(BUILD)/checks

.PHONY: synth floorplan place cts route final picture layout-picture bumps count-cells pin-table ir-picture
.PHONY: ci-flow check-floorplan test-check-floorplan test-flow-checks signoff

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
synth floorplan place cts route:
	$(ORFS) $@

final:
	$(ORFS) finish

# Run one step again from the database of the step before, such as
# redo-floorplan, redo-place or redo-3_3_place_gp
redo-%:
	$(ORFS) do-$*

picture: place
	mkdir -p $(CHECKS)
	PICTURE_ODB=$(PLACED) PICTURE_BOXES=$(CHECKS)/placed.boxes \
	  openroad -no_init -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(CHECKS)/placed.boxes $(BUILD)/placed.png

# Picture of the routed layout from the GDS, with the platform's layer colours
LAYOUT_GDS ?= $(RESULTS)/6_final.gds
layout-picture:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/layout_picture.py $(LAYOUT_GDS) \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(BUILD)/routed.png 1000

# Picture of the static IR drop of a sign-off run, both rails
IR_RUN ?= build/signoff/fdl_unit/ir
ir-picture:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN) 0.7 3 $(BUILD)/ir_drop.png

# Cell count of the final database by unit and kind (Design Plan, section 10)
count-cells:
	IN_ODB=$(RESULTS)/6_final.odb openroad -no_init -exit scripts/count_cells.tcl

# Pin summary of the integration notes, from the pin order
pin-table:
	$(PYTHON_EXE) scripts/pin_table.py flow/pin_order.csv doc/pin_table.rst

# Feed points of the IR-drop analysis under the bump pads, written from the
# grid into the sign-off configuration whenever the outline changes
bumps: floorplan
	BUMPS_ODB=$(RESULTS)/2_floorplan.odb BUMPS_TOML=signoff/fdl_unit.bumps.toml \
	  openroad -no_init -exit flow/bump_sources.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The flow through placement, the early sign-off and the floorplan check,
# which is also shown failing on bad inputs, as are the flow's own checks
ci-flow: place
	signoff run $(SIGNOFF) --early $(PLACED)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory test-check-floorplan
	$(MAKE) --no-print-directory test-flow-checks

check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED) SETTINGS=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a wrong setting, on a moved macro, on a
# signal wire above M7 and on a pin moved off its row of the pin order
test-check-floorplan:
	mkdir -p $(CHECKS)
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED) \
	  SETTINGS=tests/cases/floorplan_wrong_utilization.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/wrong_utilization.log
	grep -q 'FAIL setting FDL_UTILIZATION is 60' $(CHECKS)/wrong_utilization.log
	IN_ODB=$(PLACED) OUT_ODB=$(CHECKS)/moved_macro.odb \
	  openroad -no_init -exit tests/cases/floorplan_moved_macro.tcl
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(CHECKS)/moved_macro.odb \
	  SETTINGS=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/moved_macro.log
	grep -q 'FAIL ring_ram_1 is .* um east of ring_ram_0' $(CHECKS)/moved_macro.log
	IN_ODB=$(PLACED) OUT_ODB=$(CHECKS)/high_wire.odb \
	  openroad -no_init -exit tests/cases/floorplan_high_wire.tcl
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(CHECKS)/high_wire.odb \
	  SETTINGS=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/high_wire.log
	grep -q 'FAIL 1 signal nets are routed above M7' $(CHECKS)/high_wire.log
	IN_ODB=$(PLACED) OUT_ODB=$(CHECKS)/moved_pin.odb \
	  openroad -no_init -exit tests/cases/floorplan_moved_pin.tcl
	! FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(CHECKS)/moved_pin.odb \
	  SETTINGS=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/moved_pin.log
	grep -q 'FAIL pin hist_data\[40\] is at .* um, the pin order has .* um' $(CHECKS)/moved_pin.log
	@echo "test-check-floorplan: all four bad inputs failed as they must"

# Each of the flow's own checks must stop on a planted fault
FLOW_FAULTS = unmatched_port:FLW-0970 unconstrained_output:FLW-0971 \
              overlapping_macro:FLW-0945 open_supply:FLW-0961

test-flow-checks:
	mkdir -p $(CHECKS)
	@for case in $(FLOW_FAULTS); do \
	  fault=$${case%%:*}; message=$${case##*:}; \
	  if FAULT=$$fault FAULT_ODB=$(PLACED) openroad -no_init -exit tests/cases/flow_faults.tcl \
	       > $(CHECKS)/fault_$$fault.log 2>&1; then \
	    echo "$$fault: the check passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $(CHECKS)/fault_$$fault.log || { echo "$$fault: no $$message"; exit 1; }; \
	  echo "$$fault: stopped with $$message"; \
	done

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The whole sign-off: the hand-off views, the command, then the project's own
# scripts on the final database and netlist. Every part runs, and any failure
# fails the target.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF) -D build=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory check-views-spef || status=1; \
	$(MAKE) --no-print-directory check-layout LAYOUT_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
include mk/project.mk mk/verify.mk mk/checks.mk mk/eco.mk mk/views.mk
