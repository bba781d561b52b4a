# ============================================================================
# top_trig_west.mk: top settings with trig_valid on the west edge
# ============================================================================

include flow/top/config.mk

export PINS_WEST += trig_valid
export PINS_EAST  = trig_word*
