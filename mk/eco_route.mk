# ---------------------------------------------------------------------------
# eco_route.mk : local route of listed nets on a routed database
# ---------------------------------------------------------------------------

# Routes the nets named in ECO_ROUTE_NETS (one a line) on ECO_ROUTE_IN and
# holds every other wire exactly (flow/eco_route.tcl), for a metal-only
# change whose cells and connections are already in the database:
#   make eco-route ECO_ROUTE_IN=<odb> ECO_ROUTE_NETS=<list> ECO_ROUTE_OUT=<odb>
# The routing layers are those of flow/config.mk. On the whole block the
# scratch session took 4 to 10 GB and the session around it 4 to 9 GB (run 35).
BUILD               ?= build/flow
ECO_ROUTE_IN        ?= $(BUILD)/results/asap7/fdl_unit/eco/6_final.odb
ECO_ROUTE_NETS      ?=
ECO_ROUTE_OUT       ?= $(BUILD)/results/asap7/fdl_unit/eco_route/6_final.odb
ECO_ROUTE_THREADS   ?= 4
ECO_ROUTE_MIN_LAYER ?= M2
ECO_ROUTE_MAX_LAYER ?= M7
ECO_ROUTE_LOGS       = $(dir $(ECO_ROUTE_OUT))logs

.PHONY: eco-route

eco-route:
	@test -f "$(ECO_ROUTE_IN)" -a -f "$(ECO_ROUTE_NETS)" || \
	  { echo "FAIL no database or net list: '$(ECO_ROUTE_IN)' '$(ECO_ROUTE_NETS)'"; false; }
	mkdir -p $(ECO_ROUTE_LOGS)
	@ECO_IN_ODB=$(abspath $(ECO_ROUTE_IN)) ECO_NETS=$(abspath $(ECO_ROUTE_NETS)) \
	  ECO_OUT_ODB=$(abspath $(ECO_ROUTE_OUT)) REPORTS_DIR=$(abspath $(ECO_ROUTE_LOGS)) \
	  LOG_DIR=$(abspath $(ECO_ROUTE_LOGS)) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	  MIN_ROUTING_LAYER=$(ECO_ROUTE_MIN_LAYER) MAX_ROUTING_LAYER=$(ECO_ROUTE_MAX_LAYER) \
	  openroad -no_init -threads $(ECO_ROUTE_THREADS) -exit flow/eco_local_route.tcl \
	    > $(ECO_ROUTE_LOGS)/eco_route.log 2>&1 || \
	  { tail -n 30 $(ECO_ROUTE_LOGS)/eco_route.log; echo "FAIL local route, see $(ECO_ROUTE_LOGS)/eco_route.log"; false; }
	@grep '^ECO' $(ECO_ROUTE_LOGS)/eco_route.log
	@grep -q '^ECO: wrote ' $(ECO_ROUTE_LOGS)/eco_route.log
