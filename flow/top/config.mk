# Decoder top level, with the eight tiles as hardened macros

QDEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(QDEC_ROOT)/flow/top
TILE_RESULTS ?= $(QDEC_ROOT)/build/tile/results/asap7/qdec_tile/base

export PLATFORM = asap7
export DESIGN_NAME = qdec
export DESIGN_NICKNAME = qdec

# Synthesis
# The tile's RTL is left out, so that slang takes qdec_tile from its Liberty view as a black
# box. Read with the RTL, the instances keep the LANES parameter that the view lacks.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(QDEC_ROOT)/rtl/qdec_pkg.sv \
                       $(sort $(wildcard $(QDEC_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(QDEC_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(QDEC_ROOT)/constraints/qdec.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_RESULTS)/qdec_tile.lef
export ADDITIONAL_LIBS = $(TILE_RESULTS)/qdec_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_RESULTS)/qdec_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_RESULTS)/qdec_tile_fast.lib

# Floorplan
# West to east: a 30.24 um input column, four tiles of 140.832 um with three channels of
# 11.664 um, and a 30.24 um merge column. South to north: a tile row of 133.38 um, a 60.48 um
# spine and a tile row. Every width is a whole number of 0.432 um, where sites and M5 tracks
# meet, and a margin of 2.16 um surrounds the core.
export QDEC_INPUT_COLUMN = 30.24
export QDEC_CHANNEL = 11.664
export QDEC_SPINE = 60.48
export DIE_AREA = 0 0 663.12 331.56
export CORE_AREA = 2.16 2.16 660.96 329.40
export QDEC_PIN_SIDES = apb_*:north pclk:north presetn:north cor_*:east *:west
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(QDEC_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire resistance, with the power layers and the clock on M5
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Scan
# Flip-flops are swapped for scan flip-flops after the floorplan and stitched after global
# placement. The reset synchronizers stay off the chains.
export QDEC_SCAN_EXCLUDE = u_core_reset* u_apb_reset*
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# Repair waits until the SDC is read again against the built tree (post_cts.tcl), because
# port budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export QDEC_SDC = $(QDEC_ROOT)/constraints/qdec.sdc
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_DIR = $(TOP_FLOW)
export QDEC_TILE_SLOW_LIB = $(TILE_RESULTS)/qdec_tile_slow.lib
export HOLD_SLACK_MARGIN = 10
# Hold target added at every endpoint across a tile's boundary or from a top input, in the
# repairs after the tree and global route and in the ECO (hold_fix.tcl, boundary_ends). Flat
# timing read such endpoints up to 17.8 ps below the top's own reading (flat-12).
export QDEC_BOUNDARY_HOLD = 15
# The tile's buffer list. With BUFx24 alone the leaves were clustered by that buffer's load limit,
# and their long last nets, whose delay hardly changes between corners, put the gated trees up
# to 130 ps behind the delay-buffer strings at FF while balanced at SS. With these buffers the
# tree's hold misses before repair fell from 2,355 to 840 and their sum from -45.6 to -21.9 ns
# (cts-exp x0 and x1, on the placement of top-place-5).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Global route
# The stock repair after global route is replaced by grt_repair.tcl, whose rounds are bounded.
# In top-route-5 the stock hold repair was still at -81 ps after 410 rounds on one endpoint.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_repair.tcl
# Slew is repaired to 80% of each pin's limit, as in the tile, since the flow judges it on its
# own estimate at the slow corner.
export SLEW_MARGIN = 20

# Final
# The tiles' GDS is merged into the top's. The top is placed and routed on the routed tile's
# views (TILE_RESULTS); the tile's ECO on sign-off's extraction comes after, and the tile of
# record is the ECO'd one (flow/tile.mk), so its GDS is the one merged here. Without a routed
# tile the top's GDS leaves the tiles empty, which only a placement run may do.
TILE_GDS_RESULTS ?= $(QDEC_ROOT)/build/tile/results/asap7/qdec_tile/eco
TILE_GDS = $(wildcard $(TILE_GDS_RESULTS)/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
ifeq ($(TILE_GDS),)
export GDS_ALLOW_EMPTY = fakeram.*|qdec_tile
endif
