# ============================================================================
# top_rtl_names.tcl: registers renamed after their RTL names
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
package require json

# A register's output net can have several hierarchical names in the RTL, a
# port of each module that it passes. ORFS synthesis names the register after
# one of them, while a flattened reading of the RTL keeps the smallest.
# Registers, their clones and column copies and the copies' nets take the
# smallest name here, in the final database, its chain list and a copy of
# the synthesized netlist, so that a register can be found under its RTL
# name when a netlist is read against the RTL. The names alone do not decide
# whether sign-off's RTL check pairs the clones and copies.
set names_dir $build_dir/names
file mkdir $names_dir
set black_boxes {p0f_tile ICGx1_ASAP7_75t_L fakeram7_256x32 fakeram7_128x64}

# ----------------------------------------------------------------------------
# RTL aliases
# ----------------------------------------------------------------------------
set script [open $names_dir/rtl_aliases.ys w]
foreach lib [concat [lsearch -all -inline $::env(WC_NLDM_LIB_FILES) *SEQ_LVT*] $::env(MACRO_LIB_FILES)] {
  puts $script "read_liberty -lib $lib"
}
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
                  --top $::env(DESIGN_NAME)]
foreach box $black_boxes {
  lappend slang_args --blackboxed-module $box
}
puts $script "read_slang $slang_args $::env(VERILOG_FILES)"
puts $script "setattr -unset init"
puts $script "hierarchy -check -top $::env(DESIGN_NAME)"
puts $script "proc"
puts $script "flatten"
puts $script "opt_clean"
puts $script "select -set registers t:\$*dff*"
puts $script "select @registers @registers %co:+\[Q\] %a"
puts $script "write_json -selected $names_dir/rtl_aliases.json"
close $script
exec yosys -q -l $names_dir/rtl_aliases.log -s $names_dir/rtl_aliases.ys

set channel [open $names_dir/rtl_aliases.json]
set module [dict get [json::json2dict [read $channel]] modules $::env(DESIGN_NAME)]
close $channel

# Names of each bit
set bit_names [dict create]
dict for {wire properties} [dict get $module netnames] {
  if {[dict exists $properties hide_name] && [dict get $properties hide_name]} {
    continue
  }
  set bits [dict get $properties bits]
  set width [llength $bits]
  set offset [expr {[dict exists $properties offset] ? [dict get $properties offset] : 0}]
  set upto [expr {[dict exists $properties upto] && [dict get $properties upto]}]
  for {set position 0} {$position < $width} {incr position} {
    set bit [lindex $bits $position]
    if {![string is integer -strict $bit]} {
      continue
    }
    if {$width == 1} {
      set name $wire
    } elseif {$upto} {
      set name "$wire\[[expr {$offset + $width - 1 - $position}]\]"
    } else {
      set name "$wire\[[expr {$offset + $position}]\]"
    }
    dict lappend bit_names $bit $name
  }
}

# Every alias of a register bit maps to the smallest
set rtl_name [dict create]
dict for {cell properties} [dict get $module cells] {
  if {![string match {$*dff*} [dict get $properties type]]} {
    continue
  }
  foreach bit [dict get $properties connections Q] {
    if {![dict exists $bit_names $bit]} {
      continue
    }
    set aliases [lsort [dict get $bit_names $bit]]
    foreach alias $aliases {
      dict set rtl_name $alias [lindex $aliases 0]
    }
  }
}
if {![dict size $rtl_name]} {
  error "no register names were read from the RTL"
}

# ----------------------------------------------------------------------------
# Name map
# ----------------------------------------------------------------------------
# A register of ORFS synthesis is named after its output wire with the type
# of the Yosys cell appended. Clones, column copies, their inverters and
# their nets append more to that stem.
set register_pattern {^(.*)(\$_[A-Z]+_[A-Z0-9]+_)(.*)$}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Old stem to new stem, unescaped
proc stem_renames {names} {
  set renames [dict create]
  foreach name $names {
    if {![regexp $::register_pattern [plain $name] -> base type tail]} {
      continue
    }
    if {$tail ne "" || ![dict exists $::rtl_name $base]} {
      continue
    }
    set preferred [dict get $::rtl_name $base]
    if {$preferred ne $base} {
      dict set renames $base$type $preferred$type
    }
  }
  return $renames
}

# New plain name of a name, or the name itself
proc renamed {renames name} {
  if {![regexp $::register_pattern [plain $name] -> base type tail]
      || ![dict exists $renames $base$type]} {
    return [plain $name]
  }
  return "[dict get $renames $base$type]$tail"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
read_stage 6_final
set block [ord::get_db_block]

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}
set renames [stem_renames $registers]

set count 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set new_name [renamed $renames $name]
  if {$new_name eq [plain $name]} {
    continue
  }
  if {![$object rename [escaped $new_name]]} {
    error "[plain $name] can't take the name $new_name, which is in use"
  }
  incr count
}
puts "[dict size $renames] registers, $count instances and nets renamed"

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
# Written ahead of the database, so that it is not newer than it.
set chains {}
foreach {ports flops} [read_chain_list $build_dir/scan_chains_cloned.txt] {
  lappend chains $ports [lmap flop $flops {escaped [renamed $renames $flop]}]
}
write_chain_list $build_dir/scan_chains_final.txt $chains

write_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $::env(FILL_MASTERS) $::env(TAP_CELL_NAME)] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# The same names in a copy of the synthesized netlist, which the sign-off
# equivalence check compares with the final one. Only escaped identifiers
# carry a register's cell type, so only they are mapped.
set file [open $build_dir/1_synth.v]
set text [read $file]
close $file
set synth_names [lsort -unique [regexp -all -inline {\\\S+} $text]]
set synth_renames [stem_renames $synth_names]
set map {}
foreach name $synth_names {
  set new_name [renamed $synth_renames $name]
  if {$new_name ne [plain $name]} {
    lappend map "$name " "\\$new_name " "$name\n" "\\$new_name\n"
  }
}
set file [open $build_dir/1_synth_named.v w]
puts -nonewline $file [string map $map $text]
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set text "Registers renamed after the smallest RTL name of their output\n\n"
append text [format "%-48s %d\n" "registers renamed, final database" [dict size $renames]]
append text [format "%-48s %d\n" "instances and nets renamed, final database" $count]
append text [format "%-48s %d\n\n" "registers renamed, synthesized netlist" [dict size $synth_renames]]
foreach {old new} [lsort -stride 2 $renames] {
  append text [format "%-56s %s\n" $old $new]
}
write_report 6_1_rtl_names.rpt $text
