# ============================================================================
# tile_unmatched_port.mk: tile settings with a constraint that matches nothing
# ============================================================================

include flow/tile/config.mk

export SDC_FILE = tests/cases/tile_unmatched_port.sdc
