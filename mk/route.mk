# ---------------------------------------------------------------------------
# route.mk : first detailed-route pass on a window, for routing experiments
# ---------------------------------------------------------------------------

# A full detailed route takes about 3 h 40 min and 28 GB on eight threads.
# These targets judge a placement or global-route change on the router's
# first pass over a window of the block instead, at about 7 GB and 25 minutes
# on four threads:
#   make grt-plain                     global route of the tree database, no repair
#   make grt-plain GRT_PLAIN_ADJUST="M2 0.6" GRT_PLAIN_OUT=build/route/m2.odb
#   make route-window ROUTE_WINDOW_DB=build/route/grt_plain.odb
#   make route-markers
# The default boxes cover the dense lower half of the logic; markers are
# counted in the inner box, 10 um inside the window on every side.
ROUTE_DIR            ?= build/route
GRT_PLAIN_DB         ?= $(RESULTS)/4_cts.odb
GRT_PLAIN_OUT        ?= $(ROUTE_DIR)/grt_plain.odb
GRT_PLAIN_ADJUST     ?=
GRT_PLAIN_PAD        ?= 0
ROUTE_WINDOW_DB      ?= $(GRT_PLAIN_OUT)
ROUTE_WINDOW_BOX     ?= 100 10 180 70
ROUTE_MARKERS_BOX    ?= 110 20 170 60
ROUTE_WINDOW_DIR     ?= $(ROUTE_DIR)/window
ROUTE_THREADS         = 4
# The flow's signal layers, read from its configuration
ROUTE_MIN_LAYER      := $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk)
ROUTE_MAX_LAYER      := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)

.PHONY: grt-plain route-window route-markers

grt-plain:
	mkdir -p $(dir $(GRT_PLAIN_OUT))
	GRT_PLAIN_DB=$(GRT_PLAIN_DB) GRT_PLAIN_OUT=$(GRT_PLAIN_OUT) GRT_PLAIN_THREADS=$(ROUTE_THREADS) \
	  GRT_PLAIN_ADJUST="$(GRT_PLAIN_ADJUST)" GRT_PLAIN_PAD=$(GRT_PLAIN_PAD) \
	  openroad -no_init -exit scripts/grt_plain.tcl > $(basename $(GRT_PLAIN_OUT)).log 2>&1 \
	  || { tail -20 $(basename $(GRT_PLAIN_OUT)).log; exit 1; }

route-window:
	mkdir -p $(ROUTE_WINDOW_DIR)
	ROUTE_WINDOW_DB=$(ROUTE_WINDOW_DB) ROUTE_WINDOW_BOX="$(ROUTE_WINDOW_BOX)" \
	  ROUTE_WINDOW_DIR=$(ROUTE_WINDOW_DIR) ROUTE_WINDOW_THREADS=$(ROUTE_THREADS) \
	  MIN_ROUTING_LAYER=$(ROUTE_MIN_LAYER) MAX_ROUTING_LAYER=$(ROUTE_MAX_LAYER) \
	  openroad -no_init -exit scripts/route_window.tcl > $(ROUTE_WINDOW_DIR)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_WINDOW_DIR)/route.log; exit 1; }
	grep "ROUTE WINDOW" $(ROUTE_WINDOW_DIR)/route.log

route-markers:
	$(PYTHON_EXE) scripts/route_markers.py $(ROUTE_WINDOW_DIR) "$(ROUTE_MARKERS_BOX)"
