# Tile flow targets, run through OpenROAD-flow-scripts into build/tile

QDEC_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS after the design's config, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_WORK = $(QDEC_ROOT)/build/tile
# The flow's own makefile is not safe under -j, so it always runs serially, with its
# threads set by NUM_CORES.
TILE_MAKE = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(QDEC_ROOT)/flow/tile/config.mk \
  WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_RESULTS = $(TILE_WORK)/results/asap7/qdec_tile/base

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-cts tile-route tile-final tile-eco tile-eco-views tile-views tile-check-floorplan tile-abstract tile-abstract-write tile-synth-lanes16 tile-clean

tile-synth: source-dates
	$(TILE_MAKE) synth

tile-floorplan: tile-synth
	$(TILE_MAKE) floorplan

# Global placement alone, with the scan chains stitched: CI's stage
tile-gp: tile-floorplan
	$(TILE_MAKE) $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: tile-floorplan
	$(TILE_MAKE) place

tile-cts: tile-place
	$(TILE_MAKE) cts

tile-route: tile-cts
	$(TILE_MAKE) route

# Fill, final report, 6_final.odb and 6_final.gds
tile-final: tile-route
	$(TILE_MAKE) finish

# ECO on the routed tile, in a variant of its own (eco): hold and slew repair on extracted
# parasitics (QDEC_ECO_SPEF_DIR names a sign-off run's), an incremental route, fill and the
# final report. It starts from the base variant's 6_final, so it runs after tile-final without
# redoing it. The Vt swap for leakage that the stage can make first is off
# (TILE_ECO_VT_SWAP=0): the routed tile's SLVT share is 9.3%, against 35%. The ECO'd tile is
# the tile of record (TILE_RECORD_RESULTS): sign-off, the top's sign-off and the hand-off
# views read it, while the top's flow uses the views of the base variant, which it was placed
# and routed on.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/qdec_tile/eco
TILE_RECORD_RESULTS = $(TILE_ECO_RESULTS)
TILE_ECO_VT_SWAP ?= 0
TILE_ECO_MAKE = $(TILE_MAKE) FLOW_VARIANT=eco CORNERS='slow fast typ' QDEC_ECO_BASE=$(TILE_RESULTS) \
  QDEC_ECO_VT_SWAP=$(TILE_ECO_VT_SWAP)

tile-eco:
	for view in 6_final.odb 6_final.sdc 6_final.spef; do test -s $(TILE_RESULTS)/$$view || exit 1; done
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_0_base.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/6_0_base.sdc
	$(TILE_ECO_MAKE) RUN_SCRIPT=$(QDEC_ROOT)/flow/tile/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(TILE_ECO_MAKE) do-6_report do-gds
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	for view in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do test -s $(TILE_ECO_RESULTS)/$$view || exit 1; done

TILE_CHECK_STAGE ?= 3_place

tile-check-floorplan:
	python3 $(QDEC_ROOT)/scripts/check_floorplan.py --level tile \
	  --config $(QDEC_ROOT)/flow/tile/config.mk --odb $(TILE_RESULTS)/$(TILE_CHECK_STAGE).odb

# LEF and one Liberty view a corner, for the top. CI takes them from the globally placed tile
# (TILE_ABSTRACT_SOURCE=3_3_place_gp, with the floorplan's SDC, as that stage writes none);
# sign-off takes them from the routed one.
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_ABSTRACT_SDC ?= $(TILE_ABSTRACT_SOURCE)
TILE_VIEW_STEM = $(TILE_ABSTRACT_SOURCE)_views
TILE_VIEW_VARIANT ?= base

# The views are timed from a copy of the stage's SDC without set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc. Each view is written
# in a session with its corner alone, because with several corners loaded every view gets the
# slow corner's clock-to-output.
# A stamp names the stage that the views were written from; they are written again only when
# that stage is another or its database is newer, so that a kept build/ keeps the top's stages.
TILE_ABSTRACT_STAMP = $(TILE_RESULTS)/qdec_tile_views.stamp

tile-abstract:
	if [ -f $(TILE_ABSTRACT_STAMP) ] && [ "$$(cat $(TILE_ABSTRACT_STAMP))" = "$(TILE_ABSTRACT_SOURCE) $(TILE_ABSTRACT_SDC)" ] \
	  && [ $(TILE_ABSTRACT_STAMP) -nt $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb ] \
	  && [ $(TILE_ABSTRACT_STAMP) -nt $(TILE_RESULTS)/$(TILE_ABSTRACT_SDC).sdc ] \
	  && [ -s $(TILE_RESULTS)/qdec_tile.lef ] && [ -s $(TILE_RESULTS)/qdec_tile_fast.lib ] \
	  && [ -s $(TILE_RESULTS)/qdec_tile_typ.lib ] && [ -s $(TILE_RESULTS)/qdec_tile_slow.lib ]; then \
	  echo "tile views of $(TILE_ABSTRACT_SOURCE) are up to date"; \
	else $(MAKE) -C $(QDEC_ROOT) --no-print-directory tile-abstract-write; fi

# The stamp is written by the last line, so that make -n, which runs the line above, writes none.
tile-abstract-write:
	rm -f $(TILE_ABSTRACT_STAMP)
	sed '/^set_driving_cell /d' $(TILE_RESULTS)/$(TILE_ABSTRACT_SDC).sdc > $(TILE_RESULTS)/$(TILE_VIEW_STEM).sdc
	cp $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_RESULTS)/$(TILE_VIEW_STEM).odb
	if [ -f $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef ]; then \
	  cp $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef $(TILE_RESULTS)/$(TILE_VIEW_STEM).spef; \
	fi
	for corner in fast typ slow; do \
	  $(TILE_MAKE) FLOW_VARIANT=$(TILE_VIEW_VARIANT) ABSTRACT_SOURCE=$(TILE_VIEW_STEM) CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	rm -f $(TILE_RESULTS)/$(TILE_VIEW_STEM).odb
	echo "$(TILE_ABSTRACT_SOURCE) $(TILE_ABSTRACT_SDC)" > $(TILE_ABSTRACT_STAMP)

# Hand-off views of the routed tile for the top: LEF, Liberty at each corner, netlist, SPEF,
# SDC and GDS, all in build/tile/results
tile-views: tile-final
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=6_final
	test -s $(TILE_RESULTS)/qdec_tile.lef
	for corner in fast typ slow; do test -s $(TILE_RESULTS)/qdec_tile_$$corner.lib || exit 1; done
	for view in 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do test -s $(TILE_RESULTS)/$$view || exit 1; done

# The same views of the ECO'd tile, in the eco variant's results. The top takes them with
# TILE_RESULTS set to that folder.
tile-eco-views:
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=6_final TILE_VIEW_VARIANT=eco TILE_RESULTS=$(TILE_ECO_RESULTS)
	test -s $(TILE_ECO_RESULTS)/qdec_tile.lef
	for corner in fast typ slow; do test -s $(TILE_ECO_RESULTS)/qdec_tile_$$corner.lib || exit 1; done
	for view in 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do test -s $(TILE_ECO_RESULTS)/$$view || exit 1; done

# Sizing run at the other width, synthesis only. Its edge queue holds 6,144 bits of flops,
# above the flow's default bar for inferred memories.
tile-synth-lanes16:
	$(TILE_MAKE) FLOW_VARIANT=lanes16 VERILOG_TOP_PARAMS='LANES 16' SYNTH_MEMORY_MAX_BITS=8192 synth

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects
