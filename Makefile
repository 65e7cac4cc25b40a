SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

TILE_PLACED = build/tile/results/asap7/qdec_tile/base/3_place.odb
TOP_NETLIST = build/top/results/asap7/qdec/base/1_2_yosys.v

.PHONY: check lock function cases cases-check early floorplan-check model clean

# CI test command
check: lock cases-check function tile-place floorplan-check early

lock:
	$(SIGNOFF) lock

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Bench on RTL at both levels
function:
	$(SIGNOFF) run signoff/qdec_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/qdec.toml --only lock,design,bench

floorplan-check: tile-check-floorplan

# Constraints and taps of every level before routing
early: tile-place
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=3_place
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/qdec_tile.toml --early $(TILE_PLACED)
	$(SIGNOFF) run signoff/qdec.toml --early $(TOP_NETLIST)

model:
	$(MAKE) -C murphi

include flow/tile.mk
include flow/top.mk

clean:
	rm -rf build/*
