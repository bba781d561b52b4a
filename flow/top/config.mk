# ============================================================================
# config.mk: pion finder top build settings
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_VIEWS   := $(PROJECT_ROOT)/build/tile/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME            = p0f_top
export DESIGN_NICKNAME        = p0f_top
export PLATFORM               = asap7

export VERILOG_FILES          = $(PROJECT_ROOT)/rtl/p0f_pkg.sv \
                                $(filter-out %/p0f_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export SDC_FILE               = $(PROJECT_ROOT)/constraints/p0f_top.func.sdc
export SDC_SHIFT_FILE         = $(PROJECT_ROOT)/constraints/p0f_top.shift.sdc

export LEVEL_TCL              = $(PROJECT_ROOT)/flow/top_common.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile and the SRAMs are cells from their Liberty and LEF, so synthesis
# keeps them as black boxes. The tile's RTL only gives its port list.
SRAM_MASTERS                  = fakeram7_256x32 fakeram7_128x64

export BLOCK_LEF_FILES        = $(TILE_VIEWS)/p0f_tile.lef
export BLOCK_SLOW_LIB_FILES   = $(TILE_VIEWS)/p0f_tile_ss.lib
export BLOCK_FAST_LIB_FILES   = $(TILE_VIEWS)/p0f_tile_ff.lib
export BLOCK_TYPICAL_LIB_FILES = $(TILE_VIEWS)/p0f_tile_tt.lib

export ADDITIONAL_LEFS        = $(BLOCK_LEF_FILES) \
                                $(foreach sram,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
export ADDITIONAL_LIBS        = $(BLOCK_SLOW_LIB_FILES) \
                                $(foreach sram,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
export MACRO_LIB_FILES        = $(foreach sram,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# As for the tile. Immediate assertions are dropped by the slang front end
# (--ignore-assertions) and any left by chformal -remove in the ORFS script.
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export DONT_USE_EXTRA         = DFFHQx4_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPT              = top_floorplan
LEVEL_FLOORPLAN_VARS          = COLUMN_PITCH BAND_HEIGHT SRAM_HALO SRAM_ORDER TILE_ROWS \
                                PDN_M6_WIDTH PDN_M6_SPACING PDN_M6_PITCH \
                                PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH \
                                PINS_CHANNELS PINS_TILES PIN_GUARD

export CORE_MARGIN            = 1.08
export ROW_PAIR_HEIGHT        = 0.54
export WIDTH_GRID             = 0.432
export TAP_DISTANCE           = 25

# Tiles west to east, the lower row mirrored about the x axis. The columns
# repeat at seven M7 strap pitches, so that every tile meets the same
# straps, and the channel between two tiles takes what the tile leaves.
export TILE_ROWS              = {u_tile_0 u_tile_1 u_tile_2 u_tile_3} \
                                {u_tile_4 u_tile_5 u_tile_6 u_tile_7}
export COLUMN_PITCH           = 72.576

# Over a 256x32 SRAM only M6 is left for signals along the band. A band of
# 48.06 um left 3 um beside each SRAM and overflowed by 17,189 at global
# route, so it is 12.42 um taller, which gives every SRAM 9.24 um of full
# routing above and below it.
export BAND_HEIGHT            = 60.48

# SRAMs from west to east: wrapper instance, orientation, band half and the
# centre's place along the band as a fraction of its length. A 256x32 SRAM
# leaves only M6 to cross it, so the four stand together east of the front
# end, where the fewest nets cross: the peak maps (512 bits) stay west with
# the matcher that reads them. Each pair of calibration SRAMs faces a pocket
# of cells between its two SRAMs, which holds the matcher's access
# registers, and the event buffers face east toward the broadcaster. The
# 128x64 SRAMs take half the band's height each and are staggered, so that
# they form no wall.
export SRAM_ORDER             = {u_front.u_cluster.u_clus_buf   R0 lower 0.300} \
                                {u_front.u_geom_x               MY both  0.400} \
                                {u_front.u_geom_y               R0 both  0.474} \
                                {u_front.u_gain_lo              MY both  0.510} \
                                {u_front.u_gain_hi              R0 both  0.584} \
                                {u_broadcaster.u_evbuf_a        MY upper 0.640} \
                                {u_broadcaster.u_evbuf_b        MY lower 0.720}
export SRAM_HALO              = 2.16

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4
export ROUTING_ADJUSTMENT     = 0.25

# West and east ports lie within the band's height, in list order from
# north to south.
export PINS_WEST              = strip_x_valid strip_x_ready strip_x_last strip_x_data* \
                                strip_y_valid strip_y_ready strip_y_last strip_y_data* \
                                clus_valid clus_ready clus_data*
export PINS_EAST              = trig_valid trig_word*
export PIN_LAYERS_H           = M4 M6
export PIN_DEPTH              = 0.192
export PIN_GUARD              = 0.2

# South ports by span. The channels take theirs on the first layer. The
# lower tiles take the scan ports of their column and the AXI4-Lite data
# buses on the second, the only layer that crosses a tile.
export PIN_LAYERS_V           = M5 M7
export PINS_CHANNELS          = {axi_awaddr* axi_awvalid axi_awready axi_wstrb* axi_wvalid \
                                 axi_wready axi_bresp* axi_bvalid axi_bready \
                                 scan_in[64:69] scan_out[64:69]} \
                                {rst_n clk axi_clk axi_rst_n scan_en} \
                                {axi_araddr* axi_arvalid axi_arready axi_rresp* axi_rvalid \
                                 axi_rready scan_in[70:75] scan_out[70:75]}
export PINS_TILES             = {scan_in[0:7] scan_out[0:7] scan_in[32:39] scan_out[32:39]} \
                                {scan_in[8:15] scan_out[8:15] scan_in[40:47] scan_out[40:47] \
                                 axi_wdata*} \
                                {axi_rdata* \
                                 scan_in[16:23] scan_out[16:23] scan_in[48:55] scan_out[48:55]} \
                                {scan_in[24:31] scan_out[24:31] scan_in[56:63] scan_out[56:63]}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Upright straps repeat with the tile columns: M5 14 times, M7 7 times and
# M9 6 times a column, each with a pair centred in every channel. M6 and M8
# are centred on the band. M8 and M9 carry no signals, so they are as wide
# as the rules allow at half the first grid's pitch, which took the band's
# static drop from 2.82% to 1.69% on the routed top of r11.
PDN_SCRIPT                    = top_pdn
LEVEL_PDN_VARS                = PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH \
                                PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH \
                                PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH \
                                PDN_SRAM_M5_WIDTH PDN_SRAM_M5_PITCH SRAM_HALO ROW_PAIR_HEIGHT

export PDN_RAIL_WIDTH         = 0.018
export PDN_M5_WIDTH           = 0.12
export PDN_M5_SPACING         = 0.072
export PDN_M5_PITCH           = 5.184
export PDN_M6_WIDTH           = 0.288
export PDN_M6_SPACING         = 0.096
export PDN_M6_PITCH           = 5.4
export PDN_M7_WIDTH           = 0.544
export PDN_M7_SPACING         = 0.256
export PDN_M7_PITCH           = 10.368
export PDN_M8_WIDTH           = 2.0
export PDN_M8_SPACING         = 0.8
export PDN_M8_PITCH           = 12.096
export PDN_M9_WIDTH           = 2.0
export PDN_M9_SPACING         = 0.8
export PDN_M9_PITCH           = 12.096
export PDN_SRAM_M5_WIDTH      = 0.12
export PDN_SRAM_M5_PITCH      = 1.8
export PDN_PIN_LAYER          = M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
LEVEL_SCAN_VARS               = SCAN_FIRST_CHAIN SCAN_CLOCK_CHAINS CLONE_FANOUT CLONE_MAX_COPIES

export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CHAINS            = 12
export SCAN_FIRST_CHAIN       = 64
export SCAN_MAX_LENGTH        = 512

# Chains of the top's own flops by clock, in port order
export SCAN_CLOCK_CHAINS      = clk 11 axi_clk 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
GLOBAL_PLACE_SCRIPT           = top_global_place
DETAIL_PLACE_SCRIPT           = top_detail_place

export PLACE_DENSITY          = 0.60
export PLACE_PAD              = 0

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
REPORT_SCRIPT                 = top_report
LEVEL_REPORT_VARS             = BLOCK_POWER_MW IR_BUMP_PITCH IR_BUMP_SIZE

# Power of each block for the grid drop estimate: the tile's from its own
# placed report (fast corner, activity 0.5), 3 mW for each SRAM.
export BLOCK_POWER_MW         = p0f_tile 23.2 fakeram7_256x32 3.0 fakeram7_128x64 3.0
export IR_BUMP_PITCH          = 50
export IR_BUMP_SIZE           = 10

# ----------------------------------------------------------------------------
# Cloning
# ----------------------------------------------------------------------------
# Registers over the fanout limit are cloned as in the tile, each copy
# behind its original in the scan chain. The top's eleven clk chains hold
# 5,128 flops and at most 5,632, so a register gets at most four copies
# (286 in all, against 408 at eight) and buffers drive the rest. The
# broadcast and the mass reference then get a copy in each tile column.
CLONE_EXTRA_SCRIPT            = top_broadcast

export CLONE_FANOUT           = 24
export CLONE_MAX_COPIES       = 4
export CLONE_INVERTER         = INVx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CTS_SCRIPT                    = top_cts
LEVEL_CTS_VARS                = CTS_PIN_BUFFER CLOCK_DELAY_BUFFER CLOCK_BALANCE \
                                PORT_SKEW_TARGET PORT_SKEW_RADIUS CTS_SINK_REACH

export CTS_BUFFERS            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER        = BUFx12_ASAP7_75t_L
# Clusters are smaller than the tile's, since 58 clock pins of the first
# routed top were over the sign-off slew limit of 60 ps at the typical
# corner.
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 20
export CTS_PIN_BUFFER         = BUFx4_ASAP7_75t_L
export CLOCK_WIRE_LAYER       = M5

# Buffer that delays the root of axi_clk to meet clk's latency, and the
# spread of mean latencies left between the two clocks, in ps.
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE          = 10

# Most deviation of a port register's clock arrival (midway between early
# and late) from the mean that the SDC's budgets count from, in ps at the
# slow corner, against sign-off's 47.05 ps (5% of the period), and the reach
# in um to the nearest register of a leaf that it may move to. r14's worst
# port register drifted by 22 ps from the tree stage to global route and by
# 3 ps more to the routed top. The clock pin slew target is at the slow
# corner, where r14 read 94 ps for 86 ps at TT, against sign-off's 60 ps at
# TT. The tree stage, global route and the ECO mend clock sinks to these
# targets.
LEVEL_CLOCK_MEND_VARS         = PORT_SKEW_TARGET PORT_SKEW_RADIUS CLOCK_PIN_SLEW_TARGET \
                                CTS_PIN_BUFFER
export PORT_SKEW_TARGET       = 25
export PORT_SKEW_RADIUS       = 15
export CLOCK_PIN_SLEW_TARGET  = 55

# Most distance in um from a leaf buffer to one of its registers
export CTS_SINK_REACH         = 40

# Margins for repair after the tree and at global route. The extracted
# layout read hold 10 ps under the global route's figure, so the hold margin
# is larger than the tile's.
export SETUP_MARGIN           = 40
export HOLD_MARGIN            = 15
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# With the flat 0.25 of placement, nets between the band's SRAMs took
# detours along the die's edge below the tiles, and the worst setup slack
# at global route came to -460 ps. With 0.10 on every layer the same
# database read -13.7 ps.
export LAYER_ADJUSTMENTS      = M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10
export ROUTE_ITERATIONS       = 50
export ROUTE_THREADS          = 12

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The tile's layout is merged into the top's GDS. The SRAMs have none in the
# kit.
export ADDITIONAL_GDS         = $(PROJECT_ROOT)/build/tile/6_final.gds
export FILL_MASTERS           = $(filter-out DECAP%,$(FILL_CELLS))

# The second route left one merge path 14 ps short of setup, after +40 ps at
# global route. Cells on paths that still miss after the fill take a faster
# flavour of the same size, which needs no new wire, and the cells of paths
# into the tiles with little hold take a slower one. Registers then take
# their RTL names.
FINISH_EXTRA_SCRIPT           = top_vt_swap top_rtl_names

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The third route read -2.3 ps of hold at the fast corner from scan_in[69]
# through three RVT hold buffers, which no flavour swap can slow further.
# The ECO repairs hold below ECO_HOLD_MARGIN on the finished top and routes
# it again, and its database is the one handed off. In r15 the slew repair
# ahead of it, at the flow's 20% margin, buffered 73 nets of a top that had
# no slew, load or fanout miss. The hold repair then read +5.6 ps at an SRAM
# address pin behind one of them, which the rerouted, extracted top read at
# -10.4 ps, since the repair estimates the nets that it changes from their
# global route. The ECO's slew repair keeps to the limits themselves, and
# hold is repaired to 10 ps; at 25 ps it took 3,660 hold buffers.
export ECO_HOLD_MARGIN        = 10
export ECO_SLEW_MARGIN        = 0
export ECO_ROUTE_THREADS      = 12

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
FINAL_REPORT_MODES            = shift

export SLVT_SHARE_LIMIT       = 32

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

export FINAL_STAGE            = 6_1_eco
export VIEW_SOURCE            = $(FINAL_STAGE)
