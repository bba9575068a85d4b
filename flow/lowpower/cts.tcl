# ======================================================================
# cts.tcl    Clock trees of release 1.2
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl
read_db $::env(BUILD)/4_1_scan.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The trees are built in beam mode, where every tree has its functional
# clock. clk_core starts at the glitch-free mux output.
read_sdc $::env(SDC_DIR)/beam.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_IOPad*}

# ----------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------

# The gating cells of the glitch-free mux and their enable registers move
# to the core edge next to the two clock pads, so that the pad to root
# stage is a short wire and the whole budget is left to the tree.
proc pad_of_port {block name} {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 21 "No pad cell on port $name."
}

proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set core_root [$block findInst u_core.u_clock_unit.u_core_clock_mux.u_output_or]
set root_cells [list $core_root]
foreach or_input [$core_root getITerms] {
  if {[$or_input isInputSignal]} {
    set gate [driver_cell [$or_input getNet]]
    lappend root_cells $gate
    foreach gate_input [$gate getITerms] {
      set driver [expr {[$gate_input isInputSignal] ? [driver_cell [$gate_input getNet]] : "NULL"}]
      if {$driver ne "NULL" && [[$driver getMaster] findMTerm CLK] ne "NULL"} {
        lappend root_cells $driver
      }
    }
  }
}

set sum_x 0
set sum_y 0
foreach port {clk_beam clk_local} {
  lassign [[[pad_of_port $block $port] findITerm p2c] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set core [$block getCoreArea]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set root_x [expr {min(max($sum_x / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set root_y [expr {min(max($sum_y / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
foreach cell $root_cells {
  $cell setLocation $root_x $root_y
}
detailed_placement

# Every load of a clock pad but its gating cell goes behind a buffer next
# to the pad, and a root buffer stands next to the mux output. Both are
# kinds that the tree builder does not use, so that it builds the trees
# behind them rather than taking them for its own.
set pad_nets {}
foreach port {clk_beam clk_local} {
  set net [[[pad_of_port $block $port] findITerm p2c] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $root_cells} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_2 \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name ${port}_pad_buffer -net_name ${port}_pad_loads
  lappend pad_nets [$net getName]
}

# The falling-edge enable registers of the glitch-free mux are clocked
# through an inverter behind each pad buffer. Synthesis gave them the
# smallest inverter, whose output slew was 221 ps at the typical corner in
# run r10 (limit 150 ps).
foreach net_name $pad_nets {
  set nets [list [$block findNet $net_name]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
        puts "Clock-path inverter [$inst getName] set to sg13g2_inv_4"
      }
    }
  }
}

set root_net [[$core_root findITerm X] getNet]
insert_buffer -net [$root_net getName] -buffer_cell sg13g2_buf_8 \
  -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
  -buffer_name clk_core_root_buffer -net_name clk_core_root
foreach iterm [[[$core_root findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lappend root_cells $root_buffer
detailed_placement

# The tree builder would otherwise move the root cell to the centre of
# its sinks, a millimetre away from the gating cells.
foreach cell $root_cells {
  $cell setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# clk_core
source $::env(FLOW_DIR)/lowpower/clock_trunk.tcl

# The tree builder builds the other trees. A skipped net does not stop it
# below, so every net of the clk_core tree and the pad nets are listed.
set skipped_nets {}
foreach name [concat $pad_nets $built_nets] {
  lappend skipped_nets [get_nets $name]
}
set_cts_config -skip_nets $skipped_nets

# The transmit clock buffers are kept from repair, but the tree builder
# must be free to hang the forwarded clock buffer on a transmit leaf.
set kept_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf*" {u_core.u_clock_unit.u_tx_*}]
unset_dont_touch $kept_buffers

# Leaves of eight sinks at most keep the kit's fanout limit of 8.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 \
  -repair_clock_nets

foreach cell $root_cells {
  $cell setPlacementStatus PLACED
}

# The tree builder clones a scan clock mux that drives many sinks, but left
# the clone's scan clock input (A1, whose arc the functional constraints
# disable) unconnected, which stopped 460 receive registers in scan mode.
# Each pin that a clone lacks is joined to its original's net.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set original [[ord::get_db_block] findInst $original_name]
  if {$original eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set original_net [[$original findITerm $pin] getNet]
    if {[$iterm getNet] eq "NULL" && $original_net ne "NULL"} {
      $iterm connect $original_net
      puts "Joined [$inst getName]/$pin to [$original_net getName]"
    }
  }
}

set_dont_touch $kept_buffers
detailed_placement

write_db $::env(BUILD)/4_2_cts.odb
