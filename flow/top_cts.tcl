# ============================================================================
# top_cts.tcl: clock trees of the top and repair in functional mode
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top_common.tcl

read_stage 4_1_clone
read_top_constraints
set_layers
set_max_fanout $::env(CLONE_FANOUT) [current_design]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs well before the registers that they talk to. Their clock pins are
# taken off before the tree and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[is_block $inst] && ![is_tile $inst]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tiles are macro sinks whose Liberty gives their own insertion delay
# (145 to 181 ps at the slow corner), which the builder takes off their
# branch, so that the registers that talk to a tile are clocked as late as
# the tile's own.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# The builder leaves the last level of a sparse tree at its branch points.
# One axi_clk buffer stood 67 um from its eight registers, and its net came
# to 51 fF at global route, which cost 222 ps of hold. A buffer that drives
# only sinks is therefore moved to their centre, and only its input wire
# grows.
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {[is_clock_buffer [$iterm getInst]]} {
      set sinks 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > 15 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $centre_x $centre_y
    incr moved_buffers
  }
}
puts "Moved $moved_buffers clock buffers to the centre of their sinks"

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# ahead of the nearest last buffer of the register tree, so that it is
# clocked with those registers. Hung straight on a last net, it took that
# net's slew at its registers to 130 ps.

proc leaf_nets {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_register [$inst getMaster]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sram_text ""
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set leaves [leaf_nets $root_name]
  if {![llength $leaves]} {
    error "clock net $root_name reaches no register"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_driver $driver
          set best_distance $distance
        }
      }
    }
  }
  set feed [[[$best_driver getInst] findITerm A] getNet]
  clock_buffer [list $iterm] $feed [[$iterm getInst] getName]
  append sram_text [format "%-40s %-44s %8.1f um\n" [[$iterm getInst] getName] [$feed getName] \
                      [microns $best_distance]]
}

# The builder's last macro buffers drove two tiles up to 146 um apart, at
# 137 ps of slew on their clock pins. Each tile pin gets a buffer of its own
# beside it, behind the builder's net.
foreach inst [$block getInsts] {
  if {[is_tile $inst]} {
    set iterm [$inst findITerm clk]
    clock_buffer [list $iterm] [$iterm getNet] [$inst getName]
  }
}

# The builder hung one register of a gated tree 77 um from its leaf buffer,
# whose net then read 70 ps of slew there at TT against 60 ps. A register
# further than CTS_SINK_REACH from its leaf buffer gets a buffer of its own
# beside it, fed from the net ahead of that leaf buffer.
set far_sinks 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($driver_x - $x) + abs($driver_y - $y) >
      $::env(CTS_SINK_REACH) * [$block getDbUnitsPerMicron]} {
    clock_buffer [list $iterm] [[[$driver getInst] findITerm A] getNet] [$inst getName]
    incr far_sinks
  }
}
puts "Registers given a buffer of their own: $far_sinks"

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are
# read again once the tree exists. Reading them also restores the
# platform's clock wire estimate, which is set to M5 once more.
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_top_constraints
  set_max_fanout $::env(CLONE_FANOUT) [current_design]
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}

# Latency range of a clock's sinks at a corner in ps, the tiles' own
# insertion delay included.
proc latency_range {clock scene} {
  tee -quiet -variable text [list report_clock_latency -clocks $clock -scenes $scene \
                               -include_internal_latency -digits 1]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text -> low high]} {
    error "no latency of $clock in: $text"
  }
  return [list $low $high]
}

proc mean_latency {clock} {
  lassign [latency_range $clock ss] low high
  return [expr {($low + $high) / 2.0}]
}

reread_constraints

# The AXI4-Lite engine's tree is far smaller than the compute clock's, so
# its root is delayed until both clocks reach their registers together
# where the engine hands over to the register file.
set delay_buffers 0
set root_net [[$block findBTerm axi_clk] getNet]
set root_load [lindex [$root_net getITerms] 0]
lassign [[$root_load getInst] getLocation] root_x root_y
set balance_text [format "%-32s %8.1f ps\n" "clk mean latency" [mean_latency clk]]
append balance_text [format "%-32s %8.1f ps\n" "axi_clk mean latency before" [mean_latency axi_clk]]
while {[mean_latency clk] - [mean_latency axi_clk] > $::env(CLOCK_BALANCE) && $delay_buffers < 40} {
  incr delay_buffers
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$root_net getName] \
    -location [list [microns $root_x] [microns $root_y]] \
    -buffer_name axi_clk_delay_$delay_buffers -net_name axi_clk_delay_$delay_buffers
  estimate_parasitics -placement
}
append balance_text [format "%-32s %8d\n" "delay buffers on axi_clk" $delay_buffers]
append balance_text [format "%-32s %8.1f ps\n" "axi_clk mean latency after" [mean_latency axi_clk]]

move_into_band
set_channel_blockages hard
detailed_placement
set_channel_blockages soft
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The builder balances the tree as a whole, and a register at a port can end
# on a branch that is 35 ps late, which routing took to 48 ps against the
# 47 ps limit. Such registers move to a nearby leaf, in up to three passes;
# global route and the ECO mend them again on their own parasitics.
set port_text [port_register_spread "before balancing"]
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved [mend_port_registers]
  if {![llength $moved]} {
    break
  }
  append port_text "pass $pass\n[join $moved \n]\n"
  estimate_parasitics -placement
}
append port_text [port_register_spread "after balancing"]

proc tree_lines {title} {
  set text ""
  foreach scene {ss ff} {
    foreach clock {clk axi_clk} {
      lassign [latency_range $clock $scene] low high
      append text [format "%-36s %-8s %-3s %8.1f %8.1f %8.1f\n" $title $clock $scene \
                     $low $high [expr {$high - $low}]]
    }
  }
  return $text
}

set text "Clock latency in ps, tiles with their own insertion delay\n"
append text [format "%-36s %-8s %-3s %8s %8s %8s\n" "" clock corner least most spread]
append text [tree_lines "before repair"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at the fast one, with the
# scan enable free, so that the shift paths get their hold buffers too.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

legalize_in_band

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

append text [tree_lines "after repair"]
append text [format "\n%-32s %8d\n" "clock buffers moved to sinks" $moved_buffers]
append text [format "%-32s %8d\n" "registers with their own buffer" $far_sinks]
append text "\nClock arrival at port registers, ss\n$port_text"
append text [port_register_spread "after repair"]
append text "\nDelay at the root of axi_clk\n$balance_text"
append text "\nSRAM clock pins: instance, net feeding its buffer, distance to the nearest last buffer\n$sram_text"
foreach scene {ss ff} {
  tee -quiet -variable skew [list report_clock_skew -scenes $scene -include_internal_latency -digits 1]
  append text "\nClock skew, $scene\n$skew"
}
append text "\nTiming after repair, placement parasitics, flow constraints\n"
append text [format_slack_figures [slack_figures 4_2_cts]]
append text "\n[format_cell_summary [own_cell_summary]]"
write_report 4_2_cts.rpt $text

write_stage 4_2_cts
