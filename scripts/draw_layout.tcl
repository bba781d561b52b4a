# ============================================================================
# draw_layout.tcl: layout picture of a database for the documents
# ============================================================================

# Supply straps hide the signal wires at this scale, so they are left out.
read_db $::env(LAYOUT_ODB)
save_image -resolution $::env(LAYOUT_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PNG)
