# ======================================================================
# eco.tcl    Setup and electrical repair on the routed database
# ======================================================================

# The routed database is extracted with the kit's rules and repaired in
# beam mode at the slow corner, where setup binds. Only the cells that the
# repair adds, resizes or moves lose their wires, and only those nets are
# routed again.

set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]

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

# Extraction runs in a session of its own (extract.tcl), which leaves the
# router's patch wires in this database.
proc extract {db folder} {
  set ::env(EXTRACT_DB)  $db
  set ::env(EXTRACT_DIR) $folder
  if {[catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl >@stdout 2>@stderr} message]} {
    utl::error FLW 34 "Extraction of $db failed: $message"
  }
  read_spef $folder/slow.spef
}

proc report_scene {label} {
  puts [format "%-12s setup_wns %7.3f  setup_tns %9.3f  hold_wns %7.3f" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -violators
}

extract $build/5_2_route.odb $build/eco/routed
report_scene routed

# The reroute below fails in this session: in run r11 the detailed router
# took the first route's nets for new ones and ended its first pass with
# 662,551 violations. Until that is mended, a routed database without a
# setup violation at the slow corner passes unchanged, with its
# parasitics for the clock checks.
if {[worst_slack -max] >= 0} {
  puts "ECO: no setup violation on the routed database, nothing repaired"
  foreach corner {slow fast} {
    file copy -force $build/eco/routed/$corner.spef $build/eco/$corner.spef
  }
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  # A copy keeps its source's date, which would leave the stage out of date.
  file mtime $build/5_3_eco.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Placement of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The flow's slew limit of 0.75 ns (see place.tcl) holds here too.
set_max_transition 0.75 [current_design]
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

# The router refuses some wires of the first route on reading them back
# (DRT-1010, a non-orthogonal wire): in run r11 ten nets, nine at SRAM pins
# and one at a pad. Every net on an SRAM or pad pin therefore loses its
# wires and is routed again with the touched nets. Should the router still
# refuse a net, the nets that the session log names lose their wires and
# it runs again, five times at most.
set macro_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr macro_nets
    }
  }
}
puts "ECO: $macro_nets nets on SRAM and pad pins to route again"

set drc_report $reports/5_3_eco_drc.rpt
set refused  {}
set attempts 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  incr attempts
  set named {}
  if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
    set log_file [open $::env(ECO_LOG)]
    foreach {all net_name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} [read $log_file]] {
      if {$net_name ni $refused && $net_name ni $named} {
        lappend named $net_name
      }
    }
    close $log_file
  }
  if {![string match *DRT-1010* $message] || [llength $named] == 0 || $attempts > 5} {
    error $message
  }
  foreach net_name $named {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend refused $net_name
  }
  puts "ECO: DRT-1010 on [llength $named] nets, their wires removed: $named"
}
puts "ECO: [llength $refused] nets routed again after DRT-1010"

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

# The database is written ahead of its extraction. The clock checks read
# the parasitics with maximum RC at the slow corner and minimum RC at the
# fast one.
write_db $build/5_3_eco.odb
extract $build/5_3_eco.odb $build/eco/final
foreach corner {slow fast} {
  file copy -force $build/eco/final/$corner.spef $build/eco/$corner.spef
}
report_scene eco
report_design_area
