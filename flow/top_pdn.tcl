# ============================================================================
# top_pdn.tcl: top power grid from the rails to M9
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and the M5 and M6 straps feed the band and the channels, and stop at
# the tiles, whose abstract obstructs M1 to M6. M7 crosses everything and
# meets the tiles' M6 supply pins. M8 and M9 carry power only, as a regular
# mesh that the bumps will feed from M9, whose straps are the supply pins.
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)

add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins

# The offset is that of the first strap's centre line.
foreach layer {M5 M6 M7 M8 M9} {
  set low [expr {[lindex [strap_pairs $layer] 0 0] + $::env(PDN_${layer}_WIDTH) / 2}]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set offset [expr {$low - [microns [$core xMin]]}]
  } else {
    set offset [expr {$low - [microns [$core yMin]]}]
  }
  add_pdn_stripe -grid core -layer $layer \
    -width   $::env(PDN_${layer}_WIDTH) \
    -spacing $::env(PDN_${layer}_SPACING) \
    -pitch   $::env(PDN_${layer}_PITCH) \
    -offset  $offset
}

# Cut pitches from V6 up keep the deck's cut spacing (45 nm on V6 and V7),
# which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
define_pdn_grid -name tiles -macro -cells p0f_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply stripes run along M4. Fine M5 straps over each SRAM cross
# them and reach the band's M6 straps. The grid's halo is one row pair
# short of the SRAM keep-out, so that the band's M5 straps still reach the
# last rail beside it: with equal halos that rail lost its vias and dropped
# 37 mV.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[is_block $inst] && ![is_tile $inst]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] \
  -halo [lrepeat 4 [expr {$::env(SRAM_HALO) - $::env(ROW_PAIR_HEIGHT)}]]
add_pdn_stripe -grid srams -layer M5 \
  -width   $::env(PDN_SRAM_M5_WIDTH) \
  -pitch   $::env(PDN_SRAM_M5_PITCH) \
  -offset  [expr {$::env(PDN_SRAM_M5_PITCH) / 4}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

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
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        if {[$wire getTechVia] ne "NULL"} {
          set layer [[[$wire getTechVia] getBottomLayer] getName]
        } else {
          set layer [[[$wire getBlockVia] getBottomLayer] getName]
        }
        dict incr vias $layer
      }
    }
  }
  append text [format "%-4s pins by layer: %s\n" $name $layers]
  append text [format "%-4s vias by lower layer: %s\n" $name $vias]
}
write_report 2_2_pdn.rpt $text

write_stage 2_2_pdn
