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

# The kit's extraction rules for OpenRCX
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  utl::error FLW 31 "No extraction rules at $rules."
}

define_process_corner -ext_model_index 0 X
# The platform's estimate file sets 2 ohm vias; extraction takes the cut
# resistances of the technology LEF (20 ohm for Via1 to Via4), as sign-off
# does. With the estimate's vias, run r10 read -0.011 ns where sign-off
# read -0.494 ns.
set cut_resistance [dict create]
set lef_file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set is_cut 0
while {[gets $lef_file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set is_cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set is_cut 1
  } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set is_cut 0
  }
}
close $lef_file
if {[dict size $cut_resistance] < 6} {
  utl::error FLW 32 "Cut resistances not found in the technology LEF: $cut_resistance"
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "Cut resistances from the technology LEF: $cut_resistance"

# The slow corner is timed with maximum RC: the extracted capacitance
# scaled by 1.12 (0.88 for minimum RC at the fast corner), as sign-off
# times it. Without the scale, run r10 read -0.011 ns where sign-off read
# -0.494 ns. The scale goes into the SPEF's capacitance unit.
proc write_scaled_spef {raw spef scale} {
  set input  [open $raw]
  set output [open $spef w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 33 "No capacitance unit in $raw."
  }
  fcopy $input $output
  close $input
  close $output
}

proc extract {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::build/eco/$name.raw
  write_scaled_spef $::build/eco/$name.raw $::build/eco/$name.spef 1.12
  read_spef $::build/eco/$name.spef
}

proc report_scene {label} {
  puts [format "%-12s setup_wns %7.3f  setup_tns %9.3f  hold_wns %7.3f" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
  report_check_types -max_slew -max_capacitance -violators
}

extract before
report_scene routed

# The reroute below fails in this session: in run r11 the detailed router
# took the first route's nets for new ones and ended its first pass with
# 662,551 violations. Until that is mended, a routed database without a
# setup violation at the slow corner passes unchanged, with its
# parasitics for the clock checks.
if {[worst_slack -max] >= 0} {
  puts "ECO: no setup violation on the routed database, nothing repaired"
  file copy -force $build/eco/before.spef $build/eco/slow.spef
  write_scaled_spef $build/eco/before.raw $build/eco/fast.spef 0.88
  write_db $build/5_3_eco.odb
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

# The kit's extraction rules hold one process corner: the clock checks read
# it with maximum RC at the slow corner and minimum RC at the fast one.
extract slow
write_scaled_spef $build/eco/slow.raw $build/eco/fast.spef 0.88
report_scene eco
report_design_area

write_db $build/5_3_eco.odb
