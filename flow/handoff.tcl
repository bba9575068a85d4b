# ======================================================================
# handoff.tcl    Abstract, netlists and timing models of the chip
# ======================================================================

# HANDOFF_STEP=physical writes the abstract and both netlists, and
# HANDOFF_STEP=model the timing model of HANDOFF_MODE at HANDOFF_CORNER.

set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]

set handoff $::env(HANDOFF)
set step    $::env(HANDOFF_STEP)

# ----------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------

if {$step eq "physical"} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]

  # The notch keep-out is a set of routing obstructions in the database,
  # whose extent is kept for the readback. They are dropped in this
  # session, so that the abstract leaves the monitor's corner open on
  # every layer.
  set obstructions [$block getObstructions]
  if {[llength $obstructions] == 0} {
    utl::error FLW 41 "No notch obstruction in the final database."
  }
  set box [[lindex $obstructions 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set notch_file [open $handoff/logs/notch_box.txt w]
  puts $notch_file [format "%.3f %.3f %.3f %.3f" [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  close $notch_file

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $handoff/pearlite.lef

  # Physical-only masters by LEF class: fill and decap, taps, I/O fill
  # and corners, bond pads. Antenna diodes stay in the netlist, because
  # the parasitics name their pins and the kit models them.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER}} {
        lappend physical_only [$master getName]
      }
    }
  }

  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [expr {[$master getName] in $physical_only ? "physical" : "logical"}]
  }
  puts "Instances: [dict get $counts logical] in the netlist, [dict get $counts physical] physical-only"
  puts "Physical-only masters: [lsort $physical_only]"

  write_verilog -include_pwr_gnd $handoff/netlist/pearlite_physical.v
  write_verilog -remove_cells $physical_only $handoff/netlist/pearlite.v
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# A session holds one corner, because with several loaded the fast model
# took its delays from the slow corner.
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
array set suffix {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow}
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C   nominal}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast}
}
lassign $suffix($corner) cell_corner pad_corner sram_corner parasitics

set lib_dir $::env(PLATFORM_DIR)/lib
read_liberty $lib_dir/sg13g2_stdcell_$cell_corner.lib
read_liberty $lib_dir/sg13g2_io_$pad_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
}

read_db $::env(HANDOFF_DB)
read_spef $handoff/spef/$parasitics.spef

# The board driver's delay stays out of the model, because the user's
# own driver adds it again, but its slew at each pad stays in, as the
# flat timing of the same corner found it (handoff_port_timing.tcl). With
# the driver, every clock latency in the model grew by 0.24 to 0.30 ns at
# the slow corner, and with ideal slews the receive and SPI setup and the
# SPI output came out 0.12 to 0.16 ns optimistic. write_timing_model
# itself sets aside the port delays, the loads and the derates.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $handoff/sdc/$mode.sdc
set_propagated_clock [all_clocks]
source $handoff/logs/input_transition_$corner.tcl

# tx_clk is generated on its own output port, and its clock path would
# become an arc from tx_clk to itself, which Liberty readers reject.
delete_generated_clock [get_clocks tx_clk]

write_timing_model -library_name pearlite_${mode}_$corner -cell_name pearlite \
  $handoff/liberty/pearlite_${mode}_$corner.lib
