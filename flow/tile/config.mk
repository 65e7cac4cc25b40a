# Decoder tile, hardened once and placed eight times

QDEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW := $(QDEC_ROOT)/flow/tile

export PLATFORM = asap7
export DESIGN_NAME = qdec_tile
export DESIGN_NICKNAME = qdec_tile

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(QDEC_ROOT)/rtl/qdec_pkg.sv \
                       $(sort $(wildcard $(QDEC_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(QDEC_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(QDEC_ROOT)/constraints/qdec_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Hierarchy is kept down to the smallest module, so that reports name the unit of every cell.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders and comparators are mapped by ABC's delay script alone, without the stock full-adder
# map or yosys's own ABC pass, both of which are slower at this clock in ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast

SRAM_MACROS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Synthesis with the four-slot cluster engine gives about 5,900 um2 of cells and taps beside
# 3,683 um2 of SRAM, so a core of about 18,300 um2 puts placement near 51% and the scan flops
# near 54%. The die is 2,608 sites by 494 rows, its width on the 0.432 um grid that sites and
# M5 tracks share, and a margin of 1.08 um (20 sites, 4 rows) keeps the pins off the grid's edge.
export DIE_AREA = 0 0 140.832 133.38
export CORE_AREA = 1.08 1.08 139.752 132.30
export QDEC_PIN_SIDES = *:south
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export TAPCELL_TCL = $(QDEC_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan
# Plain flops become scan flops once the netlist is in the floorplan, and the two chains are
# stitched by location after a first rough placement.
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Timing repair waits for the SDC to be read again over the built tree, in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TILE_FLOW)/cts_post.tcl
export QDEC_TILE_SDC = $(QDEC_ROOT)/constraints/qdec_tile.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_layers.tcl

# Timing repair
# Hold inside the tile reads a few picoseconds worse in flat timing across both levels, so
# hold is repaired with a margin.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Slew is repaired to 80% of each pin's limit, because the flow judges it on its own
# estimate at the slow corner, and a few high-fanout node-map nets came out up to 7% over the
# fast corner's 0.32 ns once extracted (so-tile-full).
export SLEW_MARGIN = 20

# ECO on the routed tile (flow/tile/eco.tcl, make tile-eco)
# A cell goes from SLVT to LVT only where setup keeps 20 ps at the slow corner. On the
# extracted wires, hold is repaired to 5 ps and slew to 90% of each pin's limit, which
# sign-off's own extraction matches within a few ps.
export QDEC_ECO_VT_MARGIN = 20
export QDEC_ECO_HOLD_MARGIN = 5
export QDEC_ECO_SLEW_MARGIN = 10
