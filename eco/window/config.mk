# ============================================================================
# config.mk: mass window ECO settings on the top's
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/top/config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The patched copy of the sources, which window-sources writes
WINDOW_RTL                    = $(PROJECT_ROOT)/build/eco/window/src/rtl

export VERILOG_FILES          = $(WINDOW_RTL)/p0f_pkg.sv \
                                $(filter-out %/p0f_pkg.sv,$(sort $(wildcard $(WINDOW_RTL)/*.sv)))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The released top's routed database and its chain list
export WINDOW_START           = $(PROJECT_ROOT)/build/top/6_1_eco.odb
export WINDOW_START_SPEF      = $(PROJECT_ROOT)/build/top/6_1_eco.spef
export WINDOW_CHAINS          = $(PROJECT_ROOT)/build/top/scan_chains_final.txt
export WINDOW_CONES           = $(PROJECT_ROOT)/build/eco/window/cones.json

# New registers are clocked from a leaf of the ungated clk and join its
# chains, the top's own chains 64 to 74.
export CLOCK_PORT             = clk
export WINDOW_CHAIN_INPUTS    = scan_in[64] scan_in[65] scan_in[66] scan_in[67] scan_in[68] \
                                scan_in[69] scan_in[70] scan_in[71] scan_in[72] scan_in[73] \
                                scan_in[74]

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
export FINAL_STAGE            = 7_window
export VIEW_SOURCE            = $(FINAL_STAGE)

# The release's route ended its violations in 10 passes; the ECO's route in
# r17 took 28 (2 hours), so the route stops at 40 passes.
export WINDOW_ROUTE_PASSES    = 40

# Each new cell takes the bin of WINDOW_BIN um nearest its pins' centre in
# which the cells take at most WINDOW_BIN_DENSITY of the row area and
# WINDOW_BIN_PINS signal pins a square micron of it, within WINDOW_BIN_REACH
# bins. The released top has 15.1 pins a square micron of row area in its
# median bin and 18.6 at the 90th percentile.
export WINDOW_BIN             = 5
export WINDOW_BIN_DENSITY     = 0.70
export WINDOW_BIN_PINS        = 18
export WINDOW_BIN_REACH       = 12

# The ECO's global route counts the released wires as obstacles, so it
# takes no layer adjustment on top (the top's stages take 0.10). With 0.10,
# r17's incremental route sent new nets that cross the SRAM columns over the
# upper tiles to the die's top edge (69,112 um for the 1,642 changed nets),
# and the routed top read setup -3,423.6 ps. With none, on the same
# placement, the two nets into mass_window[0] kept their guides between
# their pins (x 124 to 177 um, y 86 to 130 um; before: up to y 214.9 um),
# and the changed nets took 45,615 um. This was judged at global route
# only: no detailed route has run with it.
export LAYER_ADJUSTMENTS      = M2 0 M3 0 M4 0 M5 0 M6 0 M7 0

# Times that the route starts again after a pin without an access point
export WINDOW_ROUTE_RETRIES   = 6

# ----------------------------------------------------------------------------
# Frozen table
# ----------------------------------------------------------------------------
# What sign-off holds unchanged from the released database. The fill is
# removed for the new cells and drawn again, and is not a removed cell.
export WINDOW_FROZEN_START    = build/top/6_1_eco.odb
export WINDOW_FROZEN_KEEP     = ports pins pin_order outline placement clock_tree
export WINDOW_FROZEN_FILL     = FILLER_*
export WINDOW_FROZEN_REASON   = the ECO adds the MASS_WINDOW registers to the clk tree and its chains \
                                and removes the gates that the patch leaves without loads
