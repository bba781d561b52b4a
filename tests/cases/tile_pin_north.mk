# ============================================================================
# tile_pin_north.mk: tile settings with the scan enable on the north edge
# ============================================================================

include flow/tile/config.mk

export PINS_SOUTH := $(filter-out scan_en,$(PINS_SOUTH))
export PINS_NORTH  = scan_en
