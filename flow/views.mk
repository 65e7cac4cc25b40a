# Hand-off views of both levels, into build/views/tile and build/views/top

VIEWS_WORK ?= build/views
VIEWS_TILE = $(VIEWS_WORK)/tile
VIEWS_TOP = $(VIEWS_WORK)/top
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# The top's views are of its database of record, the last ECO round.
VIEWS_TOP_RESULTS = $(TOP_WORK)/results/asap7/qdec/$(TOP_RECORD_VARIANT)

# Parasitics come from each level's sign-off run. Without that run's folder the level is
# extracted here with the platform's rules.
VIEWS_TILE_PARASITICS ?= build/signoff/qdec_tile/parasitics
VIEWS_TOP_PARASITICS ?= build/signoff/qdec/parasitics
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Libraries
# The flow's corner names, each with sign-off's name, which the standard cells' views also carry
VIEWS_CORNERS = slow:SS typ:TT fast:FF
VIEWS_MODES = func shift
VIEWS_PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export VIEWS_LIB_DIR = $(VIEWS_WORK)/cells
export VIEWS_THRESHOLDS = LVT SLVT
VIEWS_SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(VIEWS_PLATFORM_LIBS)/$(macro).lib)

.PHONY: views views-cells views-tile views-top views-cases pin-order

views: views-tile views-top

# With scan_en held high, as in shift mode, OpenSTA passes only the falling clock edge through
# an ICG while the ICG's first falling arc keeps its condition (ENA or SE), so no register
# behind a gate has a clock arrival and shift mode's port budgets lose their reference. The
# sessions read copies of the sequential cells' views without that condition, and links to the
# others. The models do not change, since the flow's SDC leaves scan_en free (the tile's came out
# byte for byte as tile-abstract writes them from the platform's views).
views-cells:
	rm -rf $(VIEWS_LIB_DIR)
	mkdir -p $(VIEWS_LIB_DIR)
	for threshold in $(VIEWS_THRESHOLDS); do \
	  for view in $(VIEWS_PLATFORM_LIBS)/asap7sc7p5t_*_$${threshold}_*_nldm_2*.lib*; do \
	    ln -s $$view $(VIEWS_LIB_DIR)/ || exit 1; \
	  done; \
	done
	for view in $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_*.lib; do \
	  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $$(readlink $$view) > $$view.fixed || exit 1; \
	  mv $$view.fixed $$view; \
	done

# Timing models are written from the flow's final SDC without set_driving_cell, for the reason
# given at tile-abstract, and each corner in a session of its own. The SDC of a mode is the
# level's constraints file read with SIGNOFF_MODE set on the slow corner, since its port
# budgets name the register nearest the mean clock arrival, and written back resolved.
views-tile: views-cells
	rm -rf $(VIEWS_TILE)
	mkdir -p $(VIEWS_TILE)/work

	cp $(TILE_RECORD_RESULTS)/6_final.gds $(VIEWS_TILE)/qdec_tile.gds
	VIEWS_DB=$(TILE_RECORD_RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS_TILE) \
	  $(VIEWS_OPENROAD) flow/views/layout.tcl > $(VIEWS_TILE)/work/layout.log 2>&1

	$(call views_parasitics,qdec_tile,$(VIEWS_TILE),$(TILE_RECORD_RESULTS),$(VIEWS_TILE_PARASITICS))

	for mode in $(VIEWS_MODES); do \
	  SIGNOFF_MODE=$$mode VIEWS_SDC=constraints/qdec_tile.sdc VIEWS_OUT=$(VIEWS_TILE)/qdec_tile_$$mode.sdc \
	  VIEWS_CORNER=SS VIEWS_MACRO_LIBS="$(VIEWS_SRAM_LIBS)" \
	  VIEWS_DB=$(TILE_RECORD_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TILE)/qdec_tile_slow.spef \
	    $(VIEWS_OPENROAD) flow/views/constraints.tcl > $(VIEWS_TILE)/work/sdc_$$mode.log 2>&1 || exit 1; \
	done

	sed '/^set_driving_cell /d' $(TILE_RECORD_RESULTS)/6_final.sdc > $(VIEWS_TILE)/work/model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  name=$${corner%:*}; \
	  VIEWS_CORNER=$${corner#*:} VIEWS_MACRO_LIBS="$(VIEWS_SRAM_LIBS)" \
	  VIEWS_DB=$(TILE_RECORD_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TILE)/qdec_tile_$$name.spef \
	  VIEWS_MODEL_SDC=$(VIEWS_TILE)/work/model.sdc VIEWS_OUT=$(VIEWS_TILE)/qdec_tile_$$name.lib \
	    $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS_TILE)/work/lib_$$name.log 2>&1 || exit 1; \
	done

	$(PYTHON) scripts/check_views.py qdec_tile $(VIEWS_TILE)

# The top is timed on the tile's views of the same corner, from views-tile.
views-top: views-cells
	for corner in $(VIEWS_CORNERS); do test -s $(VIEWS_TILE)/qdec_tile_$${corner%:*}.lib || exit 1; done
	rm -rf $(VIEWS_TOP)
	mkdir -p $(VIEWS_TOP)/work

	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP)/qdec.gds
	VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_OUT=$(VIEWS_TOP) \
	  $(VIEWS_OPENROAD) flow/views/layout.tcl > $(VIEWS_TOP)/work/layout.log 2>&1

	$(call views_parasitics,qdec,$(VIEWS_TOP),$(VIEWS_TOP_RESULTS),$(VIEWS_TOP_PARASITICS))

	for mode in $(VIEWS_MODES); do \
	  SIGNOFF_MODE=$$mode VIEWS_SDC=constraints/qdec.sdc VIEWS_OUT=$(VIEWS_TOP)/qdec_$$mode.sdc \
	  VIEWS_CORNER=SS VIEWS_MACRO_LIBS=$(VIEWS_TILE)/qdec_tile_slow.lib \
	  VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/qdec_slow.spef \
	    $(VIEWS_OPENROAD) flow/views/constraints.tcl > $(VIEWS_TOP)/work/sdc_$$mode.log 2>&1 || exit 1; \
	done

	sed '/^set_driving_cell /d' $(VIEWS_TOP_RESULTS)/6_final.sdc > $(VIEWS_TOP)/work/model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  name=$${corner%:*}; \
	  VIEWS_CORNER=$${corner#*:} VIEWS_MACRO_LIBS=$(VIEWS_TILE)/qdec_tile_$$name.lib \
	  VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_TOP)/qdec_$$name.spef \
	  VIEWS_MODEL_SDC=$(VIEWS_TOP)/work/model.sdc VIEWS_OUT=$(VIEWS_TOP)/qdec_$$name.lib \
	    $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS_TOP)/work/lib_$$name.log 2>&1 || exit 1; \
	done

	$(PYTHON) scripts/check_views.py qdec $(VIEWS_TOP)

# SPEF per corner: $(1) design, $(2) views folder, $(3) results folder, $(4) sign-off parasitics.
# Sign-off's files are copied when its folder is there, and a corner missing from it, or older
# than the database, stops the target. Otherwise one extraction serves every corner, because the
# platform's rules hold a single process corner. write_spef gives / as divider, which splits the
# flat names that hold slashes; sign-off's files differ from the flow's own extraction only in
# giving |.
define views_parasitics
	if [ -d $(4) ]; then \
	  for corner in $(VIEWS_CORNERS); do \
	    test $(4)/$${corner#*:}.spef -nt $(3)/6_final.odb || { echo "$(4) is older than $(3)/6_final.odb"; exit 1; }; \
	    cp $(4)/$${corner#*:}.spef $(2)/$(1)_$${corner%:*}.spef || exit 1; \
	  done; \
	else \
	  VIEWS_DB=$(3)/6_final.odb VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_OUT=$(2)/work/extracted.spef \
	    $(VIEWS_OPENROAD) flow/views/extract.tcl > $(2)/work/extract.log 2>&1 || exit 1; \
	  for corner in $(VIEWS_CORNERS); do \
	    sed '1,20s/^\*DIVIDER \/$$/*DIVIDER |/' $(2)/work/extracted.spef > $(2)/$(1)_$${corner%:*}.spef || exit 1; \
	  done; \
	  rm $(2)/work/extracted.spef; \
	fi
endef

# The check passes a complete folder and fails one with an empty Liberty view and one without
# its shift-mode SDC.
views-cases:
	mkdir -p build/views-cases
	$(PYTHON) scripts/check_views.py views_case tests/cases/views_complete
	! $(PYTHON) scripts/check_views.py views_case tests/cases/views_empty_lib 2> build/views-cases/empty_lib.log
	grep -q 'views_case_fast.lib empty' build/views-cases/empty_lib.log
	! $(PYTHON) scripts/check_views.py views_case tests/cases/views_no_shift_sdc 2> build/views-cases/no_shift_sdc.log
	grep -q 'views_case_shift.sdc missing' build/views-cases/no_shift_sdc.log
	@echo "views-cases: PASS"

# Signal pins of both levels by edge, in runs of one bus, for the integration notes
pin-order:
	mkdir -p build/pins
	PIN_ORDER_DB=$(TILE_RECORD_RESULTS)/6_final.odb PIN_ORDER_OUT=build/pins/qdec_tile.txt \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl
	PIN_ORDER_DB=$(VIEWS_TOP_RESULTS)/6_final.odb PIN_ORDER_OUT=build/pins/qdec.txt \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl
