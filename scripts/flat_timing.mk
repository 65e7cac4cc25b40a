# Flat timing of the top with its eight tiles, from each level's sign-off views

FLAT_WORK = build/flat
FLAT_TOP_OUT ?= build/signoff/qdec
FLAT_TILE_OUT ?= build/signoff/qdec_tile
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TILE_NETLIST ?= $(FLAT_TILE_OUT)/layout/final.v
FLAT_PROPAGATED ?= 1

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAMS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
flat_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,L SL R,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)VT_$(1)_nldm_*.lib*))) \
  $(foreach sram,$(FLAT_SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)

# The constraints that the top's sign-off resolved in func at a Liberty corner (SS, FF), whose
# port reference registers the flat session counts from
flat_reference = $(FLAT_TOP_OUT)/timing/func/$(1)/effective.sdc

# One corner a session: $(1) is the corner and $(2) its Liberty corner
# The two levels' SPEF are joined into one flat file first (scripts/flat_spef.py), so that each
# net across a tile's boundary is one net with its driver and all its loads.
define flat_session
	mkdir -p $(FLAT_WORK)/$(1)
	$(PYTHON) scripts/flat_spef.py $(FLAT_TOP_OUT)/parasitics/$(2).spef $(FLAT_TILE_OUT)/parasitics/$(2).spef \
	  qdec_tile $(FLAT_WORK)/$(1).spef
	set -o pipefail; FLAT_CORNER=$(1) FLAT_REFERENCE_SDC=$(call flat_reference,$(2)) FLAT_LIBS="$(call flat_libs,$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_SPEF=$(FLAT_WORK)/$(1).spef \
	  FLAT_SDC=constraints/qdec.sdc FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORTS=$(FLAT_WORK)/$(1) \
	  sta -no_splash -threads 2 -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_WORK)/$(1).log
	grep -q '^FLAT TIMING $(1) PASS' $(FLAT_WORK)/$(1).log
endef

.PHONY: port-budgets flat-timing flat-timing-slow flat-timing-fast flat-timing-bad flat-views flat-spef-cases flat-reference-cases flat-hold-list flat-fast-lists flat-skew-report flat-setup-list

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow:
	$(call flat_session,slow,SS)

flat-timing-fast:
	$(call flat_session,fast,FF)

# Both sessions for their lists of hold endpoints under 10 ps (fast/hold_ends.txt and
# slow/hold_ends.txt), which the top's next ECO round reads (flow/top/eco.tcl). The sessions may
# fail on hold, which is what the lists are for; the target fails unless each session wrote its
# whole list.
flat-hold-list: flat-fast-lists flat-skew-report
	grep '^flat_timing slow hold endpoints under 10 ps: [0-9]' $(FLAT_WORK)/slow.log
	test -s $(FLAT_WORK)/slow/hold_ends.txt
	grep '^flat_timing fast hold endpoints under 10 ps: [0-9]' $(FLAT_WORK)/fast.log
	test -s $(FLAT_WORK)/fast/hold_ends.txt

flat-fast-lists:
	mkdir -p $(FLAT_WORK)/fast
	rm -f $(FLAT_WORK)/fast/hold_ends.txt $(FLAT_WORK)/fast/setup_ends.txt
	$(PYTHON) scripts/flat_spef.py $(FLAT_TOP_OUT)/parasitics/FF.spef $(FLAT_TILE_OUT)/parasitics/FF.spef \
	  qdec_tile $(FLAT_WORK)/fast.spef
	FLAT_CORNER=fast FLAT_REFERENCE_SDC=$(call flat_reference,FF) FLAT_LIBS="$(call flat_libs,FF)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_SPEF=$(FLAT_WORK)/fast.spef \
	  FLAT_SDC=constraints/qdec.sdc FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORTS=$(FLAT_WORK)/fast \
	  sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_WORK)/fast.log 2>&1; \
	  grep '^FLAT TIMING fast ' $(FLAT_WORK)/fast.log

# The slow session for its port-skew report (slow/port_skew.rpt), whose per-tile means the top's
# third ECO round reads (flow/top/tile_clock.tcl). The session may fail; the target fails unless
# it reached its verdict with a line for each of the eight tiles.
flat-skew-report:
	mkdir -p $(FLAT_WORK)/slow
	rm -f $(FLAT_WORK)/slow/port_skew.rpt $(FLAT_WORK)/slow/hold_ends.txt $(FLAT_WORK)/slow/setup_ends.txt
	$(PYTHON) scripts/flat_spef.py $(FLAT_TOP_OUT)/parasitics/SS.spef $(FLAT_TILE_OUT)/parasitics/SS.spef \
	  qdec_tile $(FLAT_WORK)/slow.spef
	FLAT_CORNER=slow FLAT_REFERENCE_SDC=$(call flat_reference,SS) FLAT_LIBS="$(call flat_libs,SS)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_SPEF=$(FLAT_WORK)/slow.spef \
	  FLAT_SDC=constraints/qdec.sdc FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORTS=$(FLAT_WORK)/slow \
	  sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_WORK)/slow.log 2>&1; \
	  grep '^FLAT TIMING slow \|^port_skew slow' $(FLAT_WORK)/slow.log
	grep -q '^FLAT TIMING slow ' $(FLAT_WORK)/slow.log
	test "$$(grep -c '^u_tile_[0-7]: ' $(FLAT_WORK)/slow/port_skew.rpt)" = 8

# The slow session on the top's SPEF alone, without the tiles' nets: it must fail on the drivers
# left without parasitics.
flat-timing-bad:
	mkdir -p $(FLAT_WORK)/bad
	! FLAT_CORNER=bad FLAT_REFERENCE_SDC=$(call flat_reference,SS) FLAT_LIBS="$(call flat_libs,SS)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_SPEF=$(FLAT_TOP_OUT)/parasitics/SS.spef \
	  FLAT_SDC=constraints/qdec.sdc FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_REPORTS=$(FLAT_WORK)/bad \
	  sta -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_WORK)/bad.log 2>&1
	grep 'drivers of nets with loads without parasitics' $(FLAT_WORK)/bad.log

# The slow session for its list of setup endpoints under 10 ps (slow/setup_ends.txt), which the
# top's fourth ECO round reads at its output ports (flow/top/flat_setup.tcl). The list may hold
# only its header; the target fails unless the session wrote it.
flat-setup-list: flat-skew-report
	grep '^flat_timing slow setup endpoints under 10 ps: [0-9]' $(FLAT_WORK)/slow.log
	test -s $(FLAT_WORK)/slow/setup_ends.txt

# Views of a placed level for a trial before sign-off has run: FLAT_VIEW_ODB names the database
# and FLAT_VIEW_OUT the folder. The placement estimate has one wire RC, so both corners share it.
flat-views:
	mkdir -p $(FLAT_VIEW_OUT)/layout $(FLAT_VIEW_OUT)/parasitics
	FLAT_ODB=$(FLAT_VIEW_ODB) FLAT_SPEF=$(FLAT_VIEW_OUT)/parasitics/SS.spef \
	  FLAT_NETLIST=$(FLAT_VIEW_OUT)/layout/final.v FLAT_LIBS="$(call flat_libs,SS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 2 -exit scripts/flat_timing_views.tcl
	cp $(FLAT_VIEW_OUT)/parasitics/SS.spef $(FLAT_VIEW_OUT)/parasitics/FF.spef

# The SPEF joiner on hand-written cases (tests/cases/flat_spef): a top with one tile, a net from
# the top into the tile and one from the tile out. Each joined net must name the leaf pins on
# the far side and no longer the tile's pin; a tile file in other units, and a tile without the
# port that the top connects, must fail. With the top's netlist, the tile's two-bit bus z, whose
# top nets have no wire, must go under those nets' names, bit for bit.
FLAT_SPEF_CASES = tests/cases/flat_spef

flat-spef-cases:
	mkdir -p build/flat-spef-cases
	$(PYTHON) scripts/flat_spef.py $(FLAT_SPEF_CASES)/top.spef $(FLAT_SPEF_CASES)/tile.spef qdec_tile \
	  build/flat-spef-cases/joined.spef
	sed -n '/^\*D_NET \*2 /,/^\*END/p' build/flat-spef-cases/joined.spef > build/flat-spef-cases/into.txt
	sed -n '/^\*D_NET \*5 /,/^\*END/p' build/flat-spef-cases/joined.spef > build/flat-spef-cases/out.txt
	grep -q '^\*I \*10000002:A I ' build/flat-spef-cases/into.txt
	grep -q '^\*I \*10000004:Y O ' build/flat-spef-cases/out.txt
	! grep -q '\*4:' build/flat-spef-cases/into.txt build/flat-spef-cases/out.txt
	grep -q '^\*10000002 u_tile_0/u_e\\/_1_$$' build/flat-spef-cases/joined.spef
	grep -q '^\*D_NET \*10000006 ' build/flat-spef-cases/joined.spef
	$(PYTHON) scripts/flat_spef.py $(FLAT_SPEF_CASES)/top.spef $(FLAT_SPEF_CASES)/tile.spef qdec_tile \
	  build/flat-spef-cases/open.spef $(FLAT_SPEF_CASES)/top.v
	sed -n '/^\*D_NET \*7 /,/^\*END/p' build/flat-spef-cases/open.spef | grep -q '^\*I \*10000007:Y O '
	sed -n '/^\*D_NET \*8 /,/^\*END/p' build/flat-spef-cases/open.spef | grep -q '^\*I \*10000009:Y O '
	! grep -q '^\*D_NET \*1000000[68] ' build/flat-spef-cases/open.spef
	! $(PYTHON) scripts/flat_spef.py $(FLAT_SPEF_CASES)/top.spef $(FLAT_SPEF_CASES)/tile_bad_unit.spef \
	  qdec_tile build/flat-spef-cases/bad_unit.spef 2> build/flat-spef-cases/bad_unit.log
	grep -q 'R_UNIT differs' build/flat-spef-cases/bad_unit.log
	! $(PYTHON) scripts/flat_spef.py $(FLAT_SPEF_CASES)/top.spef $(FLAT_SPEF_CASES)/tile_bad_port.spef \
	  qdec_tile build/flat-spef-cases/bad_port.spef 2> build/flat-spef-cases/bad_port.log
	grep -q 'has no such port' build/flat-spef-cases/bad_port.log
	@echo "flat-spef-cases: PASS"

# Each tile port group's side of the period at SS, at the tile and at the top, on the sign-off
# runs' layouts and extraction (doc/implementation.rst, Tile ports)
PORT_BUDGET_WORK = build/port-budgets

port-budgets:
	mkdir -p $(PORT_BUDGET_WORK)
	set -o pipefail; PORT_BUDGET_LEVEL=tile PORT_BUDGET_RUN=$(FLAT_TILE_OUT) PORT_BUDGET_SDC=constraints/qdec_tile.sdc \
	  openroad -no_init -exit scripts/port_budgets.tcl 2>&1 | tee $(PORT_BUDGET_WORK)/tile.log | grep '^PORT_SIDE'
	grep -q '^PORT_BUDGETS DONE' $(PORT_BUDGET_WORK)/tile.log
	PORT_BUDGET_LEVEL=top PORT_BUDGET_RUN=$(FLAT_TOP_OUT) PORT_BUDGET_SDC=constraints/qdec.sdc \
	  openroad -no_init -exit scripts/port_budgets.tcl > $(PORT_BUDGET_WORK)/top.log 2>&1
	$(PYTHON) scripts/port_budgets.py $(PORT_BUDGET_WORK)/top.log

# The port reference on a hand-written resolved SDC (tests/cases/flat_reference) that names the
# core clock's reference register and gives the APB inputs none: the session must name the one it
# found and fail on the other before it reads any netlist.
flat-reference-cases:
	mkdir -p build/flat-reference-cases
	! FLAT_CORNER=reference FLAT_REFERENCE_SDC=tests/cases/flat_reference/core_only.sdc \
	  FLAT_LIBS="$(firstword $(call flat_libs,FF))" \
	  FLAT_TOP_NETLIST=$(FLAT_SPEF_CASES)/top.v FLAT_TILE_NETLIST=$(FLAT_SPEF_CASES)/top.v \
	  FLAT_SPEF=$(FLAT_SPEF_CASES)/top.spef FLAT_SDC=constraints/qdec.sdc FLAT_PROPAGATED=1 \
	  FLAT_REPORTS=build/flat-reference-cases/reports \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > build/flat-reference-cases/run.log 2>&1
	grep -q '^flat_timing reference port reference of core_clk: u_front/u_herald_ingest/queue_row\[1\]\[1\]\$$_DFFE_PP_/CLK$$' \
	  build/flat-reference-cases/run.log
	grep -q '^FAIL no reference register for apb_clk ' build/flat-reference-cases/run.log
	@echo "flat-reference-cases: PASS"
