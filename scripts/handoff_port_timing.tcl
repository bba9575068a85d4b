# ======================================================================
# handoff_port_timing.tcl    Port slacks of the final database, beam
# ======================================================================

# HANDOFF_CORNER=slow|typ|fast, with the hand-off parasitics of that
# corner, as sign-off times the layout and once more without the derates.
# The board's slews at the input pads are written for the timing models.

source [file join [file dirname [info script]] handoff_ports.tcl]

set corner  $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)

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

set ::clock_tree_built 1
read_sdc $handoff/sdc/beam.sdc
set_propagated_clock [all_clocks]

report_port_checks signoff

# The slews that the board driver gives at the pads, for the models
set transitions [open $handoff/logs/input_transition_$corner.tcl w]
foreach port [all_inputs] {
  set name [get_full_name $port]
  foreach delay {min max} {
    foreach edge {rise fall} {
      puts $transitions [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
        $edge $delay [get_property $port slew_${delay}_$edge] $name]
    }
  }
}
close $transitions

# The model carries no derate, so the paths are timed again without it.
unset_timing_derate
report_port_checks underated
