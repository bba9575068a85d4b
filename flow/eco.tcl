# ======================================================================
# eco.tcl    Setup and electrical repair on the routed database
# ======================================================================

# The routed database is extracted with the kit's rules and repaired in
# beam mode at the slow corner, where setup binds. Only the cells that the
# repair adds, resizes or moves lose their wires, and only those nets are
# routed again.

set_thread_count 8

set lib_dir     $::env(PLATFORM_DIR)/lib
set sram_dir    $::env(SRAM_DIR)/lib
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set views [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
                $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $sram_macros {
  lappend views $sram_dir/${macro}_slow_1p08V_125C.lib
}
foreach file $views {
  read_liberty $file
}

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports $build/eco
read_db $build/5_2_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/beam.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_IOPad*}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The kit's extraction rules for OpenRCX
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  utl::error FLW 31 "No extraction rules at $rules."
}

define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  read_spef $spef
}

proc report_scene {label} {
  puts [format "%-12s setup_wns %7.3f  setup_tns %9.3f  slew_violations %d  cap_violations %d" $label \
    [worst_slack -max] [total_negative_slack -max] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

extract $build/eco/before.spef
report_scene routed

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Placement of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal

# Cells that the repair left alone stay where they are; new and resized
# cells are legalized into the free sites around them.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every cell that is new, resized or moved lose their wires.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed_cells cells new, resized or moved; $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------

set drc_report $reports/5_3_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
check_antennas -report_file $reports/5_3_antenna.rpt

set violations 0
if {[file exists $drc_report]} {
  set report_file [open $drc_report]
  foreach line [split [read $report_file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report_file
}
puts "Routed DRC violations after the ECO: $violations"

# The kit's extraction rules hold one process corner, so the same
# parasitics serve the slow and the fast timing of the clock checks.
extract $build/eco/slow.spef
file copy -force $build/eco/slow.spef $build/eco/fast.spef
report_scene eco
report_design_area

write_db $build/5_3_eco.odb
