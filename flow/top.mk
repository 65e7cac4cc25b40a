# Top-level flow targets, run through OpenROAD-flow-scripts into build/top

QDEC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_WORK = $(QDEC_ROOT)/build/top
TOP_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(QDEC_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_RESULTS = $(TOP_WORK)/results/asap7/qdec/base

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-eco-route top-eco-route-resume top-check-floorplan top-clean

top-synth: source-dates
	$(TOP_MAKE) synth

top-floorplan: top-synth
	$(TOP_MAKE) floorplan

top-place: top-floorplan
	$(TOP_MAKE) place

top-cts: top-place
	$(TOP_MAKE) cts

top-route: top-cts
	$(TOP_MAKE) route

# Final database, parasitics, reports and the GDS with the tiles' own GDS merged in
top-final: top-route
	$(TOP_MAKE) finish

# ECO on the routed top, in a variant of its own (eco): clock slew, slew and hold repair on
# extracted parasitics, an incremental route, fill, the final report and the GDS. It starts
# from the base variant's 6_final, so it runs after top-final without redoing it. QDEC_ECO_SPEF_DIR
# names a sign-off run's parasitics folder, whose extraction the ECO then judges by. A further
# round starts from an earlier round's variant: TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2.
TOP_ECO_FROM ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_SOURCE = $(TOP_WORK)/results/asap7/qdec/$(TOP_ECO_FROM)
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/qdec/$(TOP_ECO_VARIANT)
# The rounds time the tiles on the views of the tile of record, the ECO'd tile, which sign-off
# reads too; its LEF equals the routed tile's that the top was placed and routed on.
TOP_ECO_MAKE = $(TOP_MAKE) FLOW_VARIANT=$(TOP_ECO_VARIANT) QDEC_ECO_BASE=$(TOP_ECO_SOURCE) QDEC_ECO_HOLD_MARGIN=5 QDEC_ECO_SLEW_MARGIN=10 \
  TILE_RESULTS=$(TILE_RECORD_RESULTS)

# The top's database of record: the last ECO round, which sign-off judges and the views are of
TOP_RECORD_VARIANT ?= eco4

# Pins that earlier runs of this ECO's route found without access point (DRT-1231), one a line,
# whose nets are routed anew from the route's first pass: see flow/top/eco_route.tcl.
QDEC_ECO_REROUTE_FILE ?= $(QDEC_ROOT)/flow/top/eco_reroute_pins.txt
export QDEC_ECO_REROUTE_FILE
QDEC_ECO_ROUTE_SCAN_NETS ?= 1
export QDEC_ECO_ROUTE_SCAN_NETS

# Repairs, legalisation and global route (6_0_eco_grt.odb), then the detailed route alone
# (top-eco-route), which can run again from that database.
# A round whose repairs change no cell and no net, and rename nothing, has nothing to route: it
# keeps the final views of the round it started from, whose detailed route alone would take
# about 50 minutes again (the second and third rounds of the flow of record, 20 nets each).
TOP_ECO_LOG = $(TOP_WORK)/logs/asap7/qdec/$(TOP_ECO_VARIANT)/6_0_eco.log
top-eco:
	for view in 6_final.odb 6_final.sdc 6_final.spef; do test -s $(TOP_ECO_SOURCE)/$$view || exit 1; done
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_final.odb $(TOP_ECO_RESULTS)/6_0_base.odb
	cp $(TOP_ECO_SOURCE)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_base.sdc
	$(TOP_ECO_MAKE) RUN_SCRIPT=$(QDEC_ROOT)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	if grep -q 'FLW-0081\] 0 nets to route again' $(TOP_ECO_LOG) \
	  && ! grep -q 'FLW-0084\] [1-9][0-9]* names' $(TOP_ECO_LOG); then \
	  echo "$(TOP_ECO_VARIANT): the repairs changed nothing, so the round keeps $(TOP_ECO_FROM)'s final views"; \
	  for view in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
	    cp $(TOP_ECO_SOURCE)/$$view $(TOP_ECO_RESULTS)/$$view || exit 1; done; \
	else $(MAKE) -C $(QDEC_ROOT) --no-print-directory top-eco-route; fi

top-eco-route:
	for view in 6_0_eco_grt.odb 6_0_eco_grt.sdc; do test -s $(TOP_ECO_RESULTS)/$$view || exit 1; done
	$(TOP_ECO_MAKE) RUN_SCRIPT=$(QDEC_ROOT)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run \
	  || $(MAKE) -C $(QDEC_ROOT) --no-print-directory top-eco-route-resume RESUME_AFTER=6_0_eco_route RESUME_SESSION=1 \
	  || $(MAKE) -C $(QDEC_ROOT) --no-print-directory top-eco-route-resume RESUME_AFTER=6_0_eco_route_resume1 RESUME_SESSION=2
	$(TOP_ECO_MAKE) do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	for view in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do test -s $(TOP_ECO_RESULTS)/$$view || exit 1; done

# A route that ends with markers writes its database with them (6_0_eco_route_markers.odb) and
# fails on FLW-0108, or on FLW-0100 after a repair; a new session then routes the nets of the
# markers anew on that database (flow/top/eco_route.tcl), up to twice. Any other failure stops.
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/qdec/$(TOP_ECO_VARIANT)
top-eco-route-resume:
	grep -q 'FLW-01\(00\|08\)\]' $(TOP_ECO_LOGS)/$(RESUME_AFTER).log
	test $(TOP_ECO_RESULTS)/6_0_eco_route_markers.odb -nt $(TOP_ECO_RESULTS)/6_0_eco_grt.odb
	QDEC_ECO_ROUTE_RESUME=1 $(TOP_ECO_MAKE) RUN_SCRIPT=$(QDEC_ROOT)/flow/top/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route_resume$(RESUME_SESSION) run

# The placed top by default; TOP_CHECK_STAGE=2_floorplan checks the floorplan alone.
TOP_CHECK_STAGE ?= 3_place

top-check-floorplan:
	python3 $(QDEC_ROOT)/scripts/check_floorplan.py --level top \
	  --config $(QDEC_ROOT)/flow/top/config.mk --odb $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb \
	  $(if $(filter 2_%,$(TOP_CHECK_STAGE)),--no-chains)

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
