# ======================================================================
# finish.tcl    Filler cells, final database, DEF, netlist and picture
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl
read_db $::env(BUILD)/5_3_eco.odb

set build $::env(BUILD)

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

# Only plain fill cells are placed, because decap cells placed after
# routing break the Metal1 spacing rule (M1.b) against the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# global_connect passes over dont-touch cells, which left the supply pins of
# the two transmit clock buffers on no net. Nothing changes them any more.
unset_dont_touch [get_cells -filter "ref_name =~ sg13g2_buf*" {u_core.u_clock_unit.u_tx_*}]
global_connect

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

write_db $build/6_final.odb

# Masters without a timing view (fill cells, bond pads) are left out of
# the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# The notch obstructions stay in the database but not in the DEF, so that
# the stream holds only drawn shapes.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

save_image -width 800 $::env(IMAGE_DIR)/layout.png
