SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

TILE_PLACED = build/tile/results/asap7/qdec_tile/base/3_3_place_gp.odb
TOP_NETLIST = build/top/results/asap7/qdec/base/1_2_yosys.v

.PHONY: check lock source-dates function function-tile function-top cases cases-check early floorplan-check model latency-function own-cases signoff signoff-tile signoff-top signoff-top-rounds top-routed tile-eco-done own-checks clean tile-pin-list tile-pin-cases

# CI test command; make -j3 runs both levels' benches and mutants beside the tile flow, which
# stops at global placement
check: lock cases-check function latency-function own-cases tile-gp floorplan-check early

lock:
	$(SIGNOFF) lock

# Tracked files take the date of the commit that last changed them, so that the flow redoes a
# stage only when its inputs' content has changed (scripts/source_dates.sh)
source-dates:
	scripts/source_dates.sh

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Bench, coverage and mutants on RTL at both levels. The top's mutants take longest, so the top
# gets the larger share of the cores.
SIGNOFF_TILE_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 8
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function: function-tile function-top

function-tile:
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(SIGNOFF_TILE_JOBS) --only $(FUNCTION_CHECKS) --out build/function-tile

function-top:
	$(SIGNOFF) run signoff/qdec.toml -j $(SIGNOFF_TOP_JOBS) --only $(FUNCTION_CHECKS) --out build/function-top

# Each tile's remote latency from the workload run of the top's bench
latency-function: function-top
	$(MAKE) latency LATENCY_LOG=build/function-top/bench/run.test=workload.log

# The own scan and latency scripts on their small passing and failing cases
own-cases: scan-shift-cases scan-paths-cases latency-cases four-state-bad flat-spef-cases flat-reference-cases views-cases

# The resistive-port finder on the joiner's hand-written tile (three outputs of 5 ohm each): all
# three over 4 ohm, none over 10, and the same file without its port section must fail. The
# finder is no longer part of the sign-off flow (tile-pin-list), so neither are these cases.
tile-pin-cases:
	mkdir -p build/tile-pin-cases
	$(PYTHON) scripts/tile_resistive_ports.py tests/cases/flat_spef/tile.spef 4 build/tile-pin-cases/over4.txt
	test "$$(grep -c '^[^#].* 5$$' build/tile-pin-cases/over4.txt)" = 3
	$(PYTHON) scripts/tile_resistive_ports.py tests/cases/flat_spef/tile.spef 10 build/tile-pin-cases/over10.txt
	! grep -q '^[^#]' build/tile-pin-cases/over10.txt
	sed '/^\*PORTS/,/^$$/d' tests/cases/flat_spef/tile.spef > build/tile-pin-cases/no_ports.spef
	! $(PYTHON) scripts/tile_resistive_ports.py build/tile-pin-cases/no_ports.spef 4 build/tile-pin-cases/bad.txt \
	  2> build/tile-pin-cases/bad.log
	grep -q 'no output ports' build/tile-pin-cases/bad.log
	@echo "tile-pin-cases: PASS"

floorplan-check: tile-gp
	$(MAKE) tile-check-floorplan TILE_CHECK_STAGE=3_3_place_gp

# Constraints and taps of every level before routing. The top's run reads the tile's early
# views from the base variant's results, where tile-abstract writes them.
early: tile-gp
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=3_3_place_gp TILE_ABSTRACT_SDC=2_floorplan
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/qdec_tile.toml --early $(TILE_PLACED)
	$(SIGNOFF) run signoff/qdec.toml --early $(TOP_NETLIST) -D tile=$(TILE_RESULTS:$(CURDIR)/%=%)

model:
	$(MAKE) -C murphi

# Every level from RTL to GDS, the sign-off command on each, then the own scripts. This takes
# hours and runs outside CI. The own scripts all run, and make fails after them if any failed.
# With make -j2 the top's flow runs beside the tile's ECO, and its first two ECO rounds beside the
# tile's sign-off.
signoff: signoff-tile signoff-top
	$(MAKE) -k own-checks

# The flows, views and own scripts, whose variables the stamps below name
include flow/tile.mk
include flow/top.mk
include flow/views.mk
include scripts/four_state.mk scripts/power.mk
include scripts/flat_timing.mk scripts/scan_shift.mk scripts/slvt_share.mk scripts/latency.mk scripts/rtl_random.mk scripts/wrap_run.mk \
  scripts/throughput_fault.mk

# Each sign-off run, ECO round and views folder leaves a stamp (a file named *.done) when it
# ends well, and is done again only when a database or file that it reads is newer. A kept
# build/ then goes on from the first step whose inputs changed (see source-dates). Sign-off runs
# empty their folder, their stamp with it, before they start.
SO = build/signoff
SIGNOFF_RUN_JOBS ?= 8
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the two complete runs, after a change
# that moves their figures; the file is then committed, and later runs are held to it.
SIGNOFF_RECORD ?=
TOP_VARIANTS = $(TOP_WORK)/results/asap7/qdec
SIGNOFF_CONFIG = $(wildcard signoff/*.toml)
SIGNOFF_INPUTS := $(SIGNOFF_CONFIG) signoff/pending $(shell git ls-files designs constraints rtl tb tests model 2>/dev/null)
TOP_ECO_SCRIPTS = $(wildcard flow/top/*.tcl) flow/top/config.mk flow/top/eco_reroute_pins.txt
# The first two rounds source neither the tile clock-pin step nor the tile pin buffers nor the
# flat setup list's step (only the third and fourth rounds set QDEC_ECO_FLAT_SKEW,
# QDEC_ECO_TILE_PIN_BUFFERS and QDEC_ECO_FLAT_SETUP), so a change to those scripts redoes the
# rounds from the third.
TOP_ECO_SCRIPTS_EARLY = $(filter-out flow/top/tile_clock.tcl flow/top/tile_pin_buffers.tcl flow/top/flat_setup.tcl,$(TOP_ECO_SCRIPTS))

# The routed tile is judged for the parasitics and slack that its ECO reads (hold and slew
# repair on sign-off's extraction, flow/tile.mk), and the ECO'd tile, the tile of record, is
# signed off. The top's flow uses the routed tile's views (tile-views), written before the ECO.
# The top's flow waits for the ECO'd tile (tile-eco-done), whose GDS its final stage merges.
tile-eco-done: tile-views
	$(MAKE) --no-print-directory $(TILE_ECO_RESULTS)/eco.done

signoff-tile: tile-eco-done
	$(MAKE) --no-print-directory $(SO)/qdec_tile/signoff.done
	$(MAKE) --no-print-directory $(VIEWS_TILE)/views.done

# An ECO's extraction run fails whenever slack misses, which is what the ECO is there to mend.
# The ECO reads only the run's parasitics, so the step stands once the parasitics check passed;
# the run's lines are in its log beside the folder.
define extraction_run
	mkdir -p $(SO)
	$(SIGNOFF) run $(1) -j $(SIGNOFF_RUN_JOBS) --only parasitics,slack --out $(SO)/$(2) > $(SO)/$(2).log 2>&1 || true
	cat $(SO)/$(2).log
	grep -q '^PASS  parasitics' $(SO)/$(2).log
endef

$(SO)/qdec_tile-base/slack.done: $(TILE_RESULTS)/6_final.odb $(SIGNOFF_CONFIG)
	$(call extraction_run,signoff/qdec_tile.toml -D variant=base,qdec_tile-base)
	touch $@

$(TILE_ECO_RESULTS)/eco.done: $(SO)/qdec_tile-base/slack.done flow/tile/eco.tcl flow/tile/config.mk
	$(MAKE) tile-eco QDEC_ECO_SPEF_DIR=$(CURDIR)/$(SO)/qdec_tile-base/parasitics
	$(MAKE) tile-eco-views
	touch $@

$(SO)/qdec_tile/signoff.done: $(TILE_ECO_RESULTS)/eco.done $(SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/qdec_tile.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RECORD)
	touch $@

$(VIEWS_TILE)/views.done: $(SO)/qdec_tile/signoff.done
	$(MAKE) --no-print-directory views-tile
	touch $@

# The routed top is judged for the parasitics that its first ECO round reads, and each round's
# result for those of the next; the top after the fourth round (eco4) is the one signed off.
# Later rounds make few changes, so they keep the scan nets' wires. The third round reads flat
# timing's port-skew report and setup list on the second round's extraction and the tile's
# (flat-setup-list), the fourth its hold and setup lists on the third's (flat-hold-list,
# flat-setup-list).
# The last round's variant is the top's database of record (TOP_RECORD_VARIANT).
# The top's flow up to its route reads the routed tile's views alone, so it runs beside the
# tile's ECO (top-routed). Its final stage merges the ECO'd tile's GDS, and its first two rounds
# read the ECO'd tile's views, not the tile's sign-off, so they run beside that
# (signoff-top-rounds). The third round reads the tile's sign-off extraction (flat-setup-list),
# so it comes after signoff-tile.
top-routed: tile-views
	$(MAKE) top-route

signoff-top-rounds: top-routed tile-eco-done
	$(MAKE) top-final
	$(MAKE) --no-print-directory $(TOP_VARIANTS)/eco2/eco.done

signoff-top: signoff-tile signoff-top-rounds
	$(MAKE) --no-print-directory $(SO)/qdec/signoff.done
	$(MAKE) --no-print-directory $(VIEWS_TOP)/views.done

# The top's database of a variant, and the sign-off run that extracts it and reads its slack on
# the ECO'd tile's views: $(1) variant, $(2) the stamp that says the database is complete
define top_slack_run
$(SO)/qdec-$(1)/slack.done: $(2) $(TILE_ECO_RESULTS)/eco.done $(SIGNOFF_CONFIG)
	$$(call extraction_run,signoff/qdec.toml -D top=$(1),qdec-$(1))
	touch $$@
endef

$(TOP_VARIANTS)/base/6_final.done: $(TOP_VARIANTS)/base/6_final.odb
	touch $@

$(eval $(call top_slack_run,base,$(TOP_VARIANTS)/base/6_final.done))
$(eval $(call top_slack_run,eco,$(TOP_VARIANTS)/eco/eco.done))
$(eval $(call top_slack_run,eco2,$(TOP_VARIANTS)/eco2/eco.done))
$(eval $(call top_slack_run,eco3,$(TOP_VARIANTS)/eco3/eco.done))

$(TOP_VARIANTS)/eco/eco.done: $(SO)/qdec-base/slack.done $(TOP_ECO_SCRIPTS_EARLY)
	$(MAKE) top-eco QDEC_ECO_SPEF_DIR=$(CURDIR)/$(SO)/qdec-base/parasitics
	touch $@

$(TOP_VARIANTS)/eco2/eco.done: $(SO)/qdec-eco/slack.done $(TOP_ECO_SCRIPTS_EARLY)
	$(MAKE) top-eco TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2 QDEC_ECO_ROUTE_SCAN_NETS=0 \
	  QDEC_ECO_SPEF_DIR=$(CURDIR)/$(SO)/qdec-eco/parasitics
	touch $@

$(TOP_VARIANTS)/eco3/eco.done: $(SO)/qdec-eco2/slack.done $(TOP_ECO_SCRIPTS)
	$(MAKE) flat-setup-list FLAT_TOP_OUT=$(SO)/qdec-eco2 FLAT_TILE_OUT=$(SO)/qdec_tile
	$(MAKE) top-eco TOP_ECO_FROM=eco2 TOP_ECO_VARIANT=eco3 QDEC_ECO_ROUTE_SCAN_NETS=0 \
	  QDEC_ECO_SPEF_DIR=$(CURDIR)/$(SO)/qdec-eco2/parasitics \
	  QDEC_ECO_FLAT_SKEW=$(CURDIR)/build/flat/slow/port_skew.rpt \
	  QDEC_ECO_FLAT_SETUP=$(CURDIR)/build/flat/slow/setup_ends.txt
	touch $@

# Tile output ports whose net inside the tile of record has over 800 ohm of wire, for the
# buffers of flow/top/tile_pin_buffers.tcl (QDEC_ECO_TILE_PIN_BUFFERS). They were the two scan
# outputs, whose paths to the scan output ports carry no setup check in func, so the sign-off
# flow no longer calls this.
TILE_PIN_LIST = build/top/tile_pin_buffers.txt
tile-pin-list:
	$(PYTHON) scripts/tile_resistive_ports.py $(TILE_RECORD_RESULTS)/6_final.spef 800 $(TILE_PIN_LIST)

$(TOP_VARIANTS)/eco4/eco.done: $(SO)/qdec-eco3/slack.done $(TOP_ECO_SCRIPTS)
	$(MAKE) -j2 flat-hold-list flat-setup-list FLAT_TOP_OUT=$(SO)/qdec-eco3 FLAT_TILE_OUT=$(SO)/qdec_tile
	$(MAKE) top-eco TOP_ECO_FROM=eco3 TOP_ECO_VARIANT=eco4 QDEC_ECO_ROUTE_SCAN_NETS=0 \
	  QDEC_ECO_SPEF_DIR=$(CURDIR)/$(SO)/qdec-eco3/parasitics \
	  QDEC_ECO_FLAT_HOLD="$(CURDIR)/build/flat/fast/hold_ends.txt $(CURDIR)/build/flat/slow/hold_ends.txt" \
	  QDEC_ECO_FLAT_SETUP=$(CURDIR)/build/flat/slow/setup_ends.txt
	touch $@

$(SO)/qdec/signoff.done: $(TOP_VARIANTS)/$(TOP_RECORD_VARIANT)/eco.done $(SO)/qdec_tile/signoff.done $(SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/qdec.toml -j $(SIGNOFF_RUN_JOBS) -D top=$(TOP_RECORD_VARIANT) $(SIGNOFF_RECORD)
	touch $@

$(VIEWS_TOP)/views.done: $(SO)/qdec/signoff.done $(VIEWS_TILE)/views.done
	$(MAKE) --no-print-directory views-top
	touch $@

own-checks: scan-shift scan-paths flat-timing four-state power-ratio latency-netlist slvt-share latency rtl-random rtl-random-top wrap-run

clean:
	rm -rf build/*
