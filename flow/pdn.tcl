# ============================================================================
# pdn.tcl: power grid with supply pins on the top strap layer
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_stage 2_1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# Straps at the kit's pitch of 5.4 um hold the tile's own estimated drop
# inside its 1% share (see the placed tile's report).
set core [$block getCoreArea]
set m5_offset [strap_offset [microns [$core dx]] $::env(PDN_M5_WIDTH) $::env(PDN_M5_SPACING) \
                 $::env(PDN_M5_PITCH)]
set m6_offset [strap_offset [microns [$core dy]] $::env(PDN_M6_WIDTH) $::env(PDN_M6_SPACING) \
                 $::env(PDN_M6_PITCH)]

define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 \
  -width   $::env(PDN_M5_WIDTH) \
  -spacing $::env(PDN_M5_SPACING) \
  -pitch   $::env(PDN_M5_PITCH) \
  -offset  $m5_offset
add_pdn_stripe -grid core -layer M6 \
  -width   $::env(PDN_M6_WIDTH) \
  -spacing $::env(PDN_M6_SPACING) \
  -pitch   $::env(PDN_M6_PITCH) \
  -offset  $m6_offset \
  -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The kit's SRAMs bring their supply pins up on M4.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros} {
  define_pdn_grid -name macros -macro -default -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set text ""
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  append text [format "%-4s pins by layer: %s\n" $name $layers]
}
write_report 2_2_pdn.rpt $text

write_stage 2_2_pdn
