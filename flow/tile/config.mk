# ============================================================================
# config.mk: pair-mass tile build settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME            = p0f_tile
export DESIGN_NICKNAME        = p0f_tile
export PLATFORM               = asap7

export VERILOG_FILES          = $(PROJECT_ROOT)/rtl/p0f_pkg.sv \
                                $(sort $(wildcard $(PROJECT_ROOT)/rtl/p0f_tile*.sv)) \
                                $(sort $(wildcard $(PROJECT_ROOT)/rtl/p0f_pair_*.sv)) \
                                $(PROJECT_ROOT)/rtl/p0f_clock_gate.sv

export SDC_FILE               = $(PROJECT_ROOT)/constraints/p0f_tile.func.sdc
export SDC_SHIFT_FILE         = $(PROJECT_ROOT)/constraints/p0f_tile.shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# Plain gates instead of the kit's FAx1 and HAxp5 adders, and one ABC pass
# with the delay script: the stock adder map missed timing at this size.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
export DONT_USE_EXTRA         = DFFHQx4_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION       = 62
export CORE_ASPECT            = 1.2
export CORE_MARGIN            = 1.08
export ROW_PAIR_HEIGHT        = 0.54
export WIDTH_GRID             = 0.432
export TAP_DISTANCE           = 25

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4
export ROUTING_ADJUSTMENT     = 0.25

# Ports in order from west to east. The band-facing edge is south as the
# tile is hardened, and the lower row mirrors it about the x axis.
export PINS_SOUTH             = list_data[0:85] \
                                bc_valid bc_last bc_present bc_photon* \
                                rst_n clk scan_en tile_id* \
                                cfg_mass_ref* \
                                list_valid list_data[86:171]
export PINS_NORTH             =
export PINS_EAST              =
export PINS_WEST              =
export PIN_LAYERS_V           = M5 M3
export PIN_LAYERS_H           = M4 M6
export PIN_DEPTH              = 0.192
export PIN_END_CLEARANCE      = 1.5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_RAIL_WIDTH         = 0.018
export PDN_M5_WIDTH           = 0.12
export PDN_M5_SPACING         = 0.072
export PDN_M5_PITCH           = 5.4
export PDN_M6_WIDTH           = 0.288
export PDN_M6_SPACING         = 0.096
export PDN_M6_PITCH           = 5.4
export PDN_PIN_LAYER          = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CHAINS            = 8
export SCAN_MAX_LENGTH        = 512
export SCAN_PIN_EDGE          = south

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.70
export PLACE_PAD              = 0

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------
export CLONE_FANOUT           = 24
export CLONE_MAX_COPIES       = 8
export CLONE_INVERTER         = INVx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUFFERS            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 30
export CLOCK_WIRE_LAYER       = M5

# Margins for repair after the tree, at global route and in the ECO. Setup
# and hold are in ps. The slew and load margins are in percent of the
# Liberty limits.
export SETUP_MARGIN           = 80
export HOLD_MARGIN            = 8
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export LAYER_ADJUSTMENTS      = M2 0.50 M3 0.40 M4 0.20 M5 0.15 M6 0.15
export ROUTE_ITERATIONS       = 50
export ROUTE_THREADS          = 12

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export FILL_MASTERS           = $(filter-out DECAP%,$(FILL_CELLS))

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export STAGE_SPREAD_LIMIT     = 150
export SLVT_SHARE_LIMIT       = 32

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The ECO's database is not handed off. Its router takes the block up only
# from scratch, which cost 44 ps of setup and 1.3 ps of hold against the
# routed database that it was meant to improve.
export FINAL_STAGE            = 6_final
export VIEW_SOURCE            = $(FINAL_STAGE)
