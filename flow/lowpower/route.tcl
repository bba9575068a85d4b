# ======================================================================
# route.tcl    Route of release 1.2, SRAM inputs held stricter
# ======================================================================

set_thread_count 8

# ----------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------

# Every scene is loaded, so that the router knows the clock nets and the
# repair hooks see each mode at both corners. The SRAMs have no fast view
# at -40 C, so their -55 C view stands in.
set lib_dir     $::env(PLATFORM_DIR)/lib
set sram_dir    $::env(SRAM_DIR)/lib
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set views(slow) [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set views(fast) [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $sram_macros {
  lappend views(slow) $sram_dir/${macro}_slow_1p08V_125C.lib
  lappend views(fast) $sram_dir/${macro}_fast_1p32V_m55C.lib
}
foreach file [concat $views(slow) $views(fast)] {
  read_liberty $file
}

read_db $::env(CTS_DB)
source $::env(FLOW_DIR)/lowpower/sram_antenna.tcl
sram_antenna_models strict

set ::clock_tree_built 1
foreach mode {beam standalone shift} {
  read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner)
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Constants that reach no pin leave empty nets marked as ground or power,
# which the detailed router refuses.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5 and Metal1 carries only cell
# pins, so the TopMetal layers are left to the grid and the pad straps.
# Metal2 is derated most, because the access to every cell pin and the
# SRAM pins crowd it, and a crowded Metal2 slows the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Timing repair at global route
# The hook runs with the global-route parasitics and may change cells,
# which are then legalized and rerouted incrementally.
if {[info exists ::env(GRT_REPAIR_TCL)] && $::env(GRT_REPAIR_TCL) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  source $::env(GRT_REPAIR_TCL)
  detailed_placement
  check_placement
  global_route -end_incremental \
    -congestion_report_file $reports/5_1_congestion_repair.rpt
}

# Antenna repair
# The margin keeps diodes in place for the small length changes that the
# detailed router makes against the global route. One pass only: with the
# rule-built clock trunk, five passes ran for over an hour without ending,
# and the rounds after detailed route catch what is left.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
check_placement
check_antennas -report_file $reports/5_1_antenna.rpt

report_wire_length -global_route -summary
sram_antenna_models kit
write_db $build/5_1_grt.odb
sram_antenna_models strict

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The route's own check passes a net up to the rule, where the stricter
# deck read standard-cell gates at up to 199.6 (run r20). A last repair
# with a margin of 5% gives the nets near the rule a diode too, and the
# router runs again only if one was added.
proc count_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

proc repair_antenna_margin {drc_report} {
  set before [count_diodes]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 5
  set added [expr {[count_diodes] - $before}]
  puts "Antenna margin repair: $added diodes"
  if {$added > 0} {
    detailed_route -output_drc $drc_report -verbose 1
  }
}

set drc_report $reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# Antennas that the detailed wires still break get diodes, and only the
# nets involved are routed again. Each round costs a pass of the router.
set round 0
while {[check_antennas] > 0 && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}
repair_antenna_margin $drc_report
check_antennas -report_file $reports/5_2_antenna.rpt

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

proc count_drc {drc_report} {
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
  return $violations
}

puts "Routed DRC violations: [count_drc $drc_report]"
report_wire_length -detailed_route -summary
report_design_area
sram_antenna_models kit
write_db $build/5_2_route.odb
sram_antenna_models strict

# ----------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------

# The ECO must run in this session: a detailed route started in a new
# session on the routed database took every net for a new one and ended
# its first pass with 662,551 violations (run r11), where a second
# detailed route in the routing session kept the first route.
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_TCL)
} else {
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
}
