# ============================================================================
# views.tcl: abstract LEF or one corner's timing model
# ============================================================================

set design    $::env(DESIGN_NAME)
set views_dir $::env(BUILD_DIR)/views
set view      $::env(VIEW_CORNER)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer up to the level's top routing layer is obstructed over the
# whole die, so that the level above crosses the block on higher layers
# only (a chip crosses the top on M8 and M9, where its supply pins are).
# Routing blockages are added in this session alone, for layers that a
# placed block does not use yet.
if {$view eq "lef"} {
  read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set top   [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner a session, because with several corners loaded every model
# takes the slow clock-to-output. A placed source has no clock tree, so its
# views are ideal-clock placement views. A routed one is timed with its clock
# tree propagated and with its extracted parasitics. Blocks inside the level
# are timed by their own view of the same corner, or by their typical view
# where they have no other (the SRAMs).
set routed [expr {$::env(VIEW_SOURCE) ne "3_place"}]

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : {}}]
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $view]
foreach lib [concat $::env($libraries) [setting MACRO_LIB_FILES]] {
  read_liberty $lib
}
if {$view eq "tt"} {
  foreach lib [setting BLOCK_TYPICAL_LIB_FILES] {
    read_liberty $lib
  }
}
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# The port driver is left out, because write_timing_model would count its
# delay into every arc and the level above drives the pins with its own
# cells.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set file [open $views_dir/$design.views.sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built $routed
read_sdc $views_dir/$design.views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(BUILD_DIR)/$::env(FINAL_STAGE).spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$view -cell_name $design \
  $views_dir/${design}_$view.lib
