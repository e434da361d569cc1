# ---------------------------------------------------------------------------
# config.mk : ORFS settings for fdl_unit
# ---------------------------------------------------------------------------

export DESIGN_NAME   = fdl_unit
export PLATFORM      = asap7
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE      = constraints/flow.sdc

# SDC_FILE is unset in later stages, which read the SDC again
export FDL_SDC_FILE  = constraints/flow.sdc

# DONT_USE_CELLS is set on the command line by the Makefile

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
FDL_MACROS = fakeram7_256x256 fakeram_256x128 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(FDL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FDL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Synthesis maps at the slow corner, and OpenROAD times and repairs both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to ABC
# and repair, within the specification's share of cells.
export ASAP7_USE_VT           = LVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow ripple adders
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export POST_SYNTH_TCL         = flow/check_constraints.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export FDL_UTILIZATION       = 53
export FDL_ASPECT_RATIO      = 1.5
export FDL_CORE_MARGIN       = 1.08
export FDL_CORE_WIDTH        = 237.924
export FDL_CORE_HEIGHT       = 158.490
export PRE_FLOORPLAN_TCL     = flow/floorplan_pre.tcl
export FOOTPRINT_TCL         = flow/pins.tcl
export POST_FLOORPLAN_TCL    = flow/scan_swap.tcl

export MACRO_PLACEMENT_TCL   = flow/macros.tcl
export POST_MACRO_PLACE_TCL  = flow/check_macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

export LAYER_PARASITICS_FILE = flow/rc.tcl
export PDN_TCL               = flow/pdn.tcl
export POST_PDN_TCL          = flow/check_grid.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/slices.tcl
export FDL_SLICE_CONFIG             = flow/slice_config.tcl
export PRE_GLOBAL_PLACE_TCL         = flow/port_gates.tcl
export POST_GLOBAL_PLACE_TCL        = flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL        = flow/check_place.tcl

# Spare clusters on a grid, inserted after the stitch (Design Plan, section 13)
export FDL_SPARE_CONFIG             = flow/spare_config.tcl

# Repair buffers every net longer than 100 um (flow/wire_length.tcl): a 168 um
# broadcast net missed the slew limit at SS once extracted (run 08)
export PRE_RESIZE_TCL               = flow/wire_length.tcl
export FDL_MAX_WIRE_UM              = 100
export PLACE_DENSITY                = 0.60

# Global route of the first placement used a fifth of the tracks with no
# overflow, while the routability mode spent eleven rounds reverting
export GPL_ROUTABILITY_DRIVEN       = 0

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Timing repair runs in the post hook, once the SDC is read against the tree.
# SLVT tree buffers bring the latest register in by about 50 ps (329 against
# 381 ps at SS).
# Clock gates get a leaf buffer within 30 um, where the default clusters of
# 168 um fed them over long wires. Dummy loads are left out, because the
# post hook balances against measured arrivals.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                                -macro_clustering_size 10 -macro_clustering_max_diameter 30 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl

# A clock gate whose registers spread over more than 30 um, or number more
# than 64, is copied for each group of them before the tree is built, so
# that a gated tree needs only its root and one leaf level (run 10)
export FDL_GATE_SPAN_UM       = 30
export FDL_GATE_SINKS         = 64

# The specification's 8 ps of hold uncertainty is in the SDC already, so the
# margin covers estimated parasitics against extraction, and the block's
# share of the chip's own on-chip variation. On the balanced tree 5 ps cost
# 4,882 hold buffers and 10 ps cost 7,149 (run 06). With 5 ps, 46 register
# inputs came out under 5 ps of hold slack at FF once extracted and one
# missed (run 08). A flat timing of a chip can read hold inside a block 4 to
# 6 ps worse than the block alone ('signoff help closing'), so the margin is
# 10 ps. The SRAM inputs take more in constraints/flow.sdc.
export HOLD_SLACK_MARGIN      = 10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# M8 and M9 carry only the supply straps
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl

# Detailed routing runs on a fixed 14 threads of the 15-core build machine
# (flow/route_threads.tcl); the other stages take NUM_CORES
export FDL_ROUTE_THREADS    = 14
export PRE_DETAIL_ROUTE_TCL = flow/route_threads.tcl

# A violation report after every detailed-route pass, so that the map can be
# read from the first pass on; the other arguments are the flow's defaults
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
