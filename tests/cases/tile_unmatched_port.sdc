# ============================================================================
# tile_unmatched_port.sdc: tile constraints naming a port that does not exist
# ============================================================================

source constraints/p0f_tile.func.sdc

set_input_delay -clock clk -max 500 [get_ports bc_photons*]
