# ======================================================================
# route_eco.tcl    Repair on the extracted route, partial reroute
# ======================================================================

# Sourced by route.tcl once 5_2_route.odb is written. Writes 5_3_eco.odb
# and its parasitics under eco/ (slow.spef and fast.spef).

set eco_dir $build/eco
file mkdir $eco_dir
set scenes {}
foreach mode {beam standalone shift} {
  foreach corner {slow fast} {
    lappend scenes ${mode}_$corner
  }
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# extract_parasitics drops the router's patch wires from the database it
# works on, which broke the minimum area rule 18,800 times (run r11), so
# the routed database is extracted in a session of its own. The slow
# scenes take maximum RC and the fast ones minimum RC, as sign-off does.
proc extract_routed {db folder scenes} {
  set ::env(EXTRACT_DB)  $db
  set ::env(EXTRACT_DIR) $folder
  if {[catch {exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/extract.tcl \
                >$folder.log 2>@1} message]} {
    utl::error FLW 40 "Extraction of $db failed, see $folder.log: $message"
  }
}

# Each mode and corner is timed in a session of its own (eco_timing.tcl),
# six at a time, as sign-off times them. Returns a dict of the results.
proc time_scenes {db spef_folder folder scenes} {
  file mkdir $folder
  set ::env(ECO_DB) $db
  set script ""
  foreach scene $scenes {
    lassign [split $scene _] mode corner
    file delete -force $folder/$scene.tcl
    append script "ECO_MODE=$mode ECO_CORNER=$corner ECO_SPEF=$spef_folder/$corner.spef" \
      " ECO_OUT=$folder/$scene.tcl openroad -no_init -no_splash -exit" \
      " $::env(FLOW_DIR)/eco_timing.tcl >$folder/$scene.log 2>&1 &\n"
  }
  append script "wait\n"
  exec bash -c $script
  set results [dict create]
  foreach scene $scenes {
    set file_name $folder/$scene.tcl
    if {![file exists $file_name]} {
      utl::error FLW 41 "Timing of $scene gave no result, see $folder/$scene.log."
    }
    set handle [open $file_name]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set worst [dict create]
    foreach line $lines {
      if {[lindex $line 0] eq "worst"} {
        dict set worst [lindex $line 1] [lindex $line 2]
      }
    }
    if {![dict exists $worst setup] || ![dict exists $worst hold]} {
      utl::error FLW 42 "Timing of $scene is incomplete, see $folder/$scene.log."
    }
    dict set results $scene $lines
  }
  return $results
}

proc report_scenes {label results report_file} {
  set output [open $report_file a]
  foreach channel [list stdout $output] {
    puts $channel [format "%-8s %-18s %9s %9s %8s %8s" $label scene setup_wns hold_wns setup_n hold_n]
  }
  dict for {scene lines} $results {
    set counts [dict create setup 0 hold 0]
    foreach line $lines {
      lassign $line kind
      if {$kind eq "worst"} {
        dict set worst [lindex $line 1] [lindex $line 2]
      } elseif {$kind in {setup hold} && [lindex $line 2] < 0} {
        dict incr counts $kind
      }
    }
    foreach channel [list stdout $output] {
      puts $channel [format "%-8s %-18s %9.3f %9.3f %8d %8d" $label $scene \
        [dict get $worst setup] [dict get $worst hold] [dict get $counts setup] [dict get $counts hold]]
    }
  }
  close $output
}

# ----------------------------------------------------------------------
# Timing of the route
# ----------------------------------------------------------------------

set hold_target  0.05
set setup_limit  1.0
set ::env(ECO_HOLD_LIMIT)  $hold_target
set ::env(ECO_SETUP_LIMIT) $setup_limit
set eco_report $reports/5_3_eco_timing.rpt
file delete -force $eco_report

extract_routed $build/5_2_route.odb $eco_dir/routed $scenes
set routed [time_scenes $build/5_2_route.odb $eco_dir/routed $eco_dir/routed_timing $scenes]
report_scenes routed $routed $eco_report

# Setup slack of each endpoint at the slow corner, over the modes, and the
# hold misses at either corner
set setup_slack [dict create]
set hold_slack  [dict create]
dict for {scene lines} $routed {
  foreach line $lines {
    lassign $line kind name slack where
    if {$kind eq "setup" && [string match *_slow $scene]} {
      if {![dict exists $setup_slack $name] || $slack < [dict get $setup_slack $name]} {
        dict set setup_slack $name $slack
      }
    } elseif {$kind eq "hold" && $where eq "pin"} {
      if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
        dict set hold_slack $name $slack
      }
    }
  }
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A slew or capacitance miss is mended by the next size of its net's
# driver. repair_design buffers every net over the fanout limit of 8 and
# counts the antenna diodes, where sign-off does not. In release 1.2's
# first routed trial it mended one SRAM input and split three clock-gate
# enables with sg13g2_buf_1 (beam setup -0.816 ns), and with every other
# net held it resized nothing.
proc upsize_miss_drivers {routed} {
  set db [ord::get_db]
  set drivers [dict create]
  dict for {scene lines} $routed {
    foreach line $lines {
      lassign $line kind count names
      if {$kind ne "electrical" || $count == 0} {
        continue
      }
      if {$count > [llength $names]} {
        utl::error FLW 45 "ECO: $scene has $count slew or capacitance misses, more than its list names."
      }
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {[llength $pin] != 1} {
          utl::error FLW 46 "ECO: miss pin $name not found."
        }
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
          }
        }
      }
    }
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
      utl::error FLW 47 "ECO: driver $name ($master) has no sizes."
    }
    set next ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [$db findMaster ${family}_$candidate] ne "NULL"} {
        set next ${family}_$candidate
        break
      }
    }
    if {$next eq ""} {
      utl::error FLW 48 "ECO: driver $name ($master) has no larger size."
    }
    $inst swapMaster [$db findMaster $next]
    puts "ECO: driver $name resized from $master to $next"
  }
}

# Misses at either corner, from the sessions of their own
set electrical 0
dict for {scene lines} $routed {
  foreach line $lines {
    if {[lindex $line 0] eq "electrical"} {
      incr electrical [lindex $line 1]
      if {[lindex $line 1] > 0} {
        puts "ECO: $scene has [lindex $line 1] slew or capacitance misses: [lindex $line 2]"
      }
    }
  }
}
global_route -start_incremental
if {$electrical > 0} {
  upsize_miss_drivers $routed
}

# Slew and capacitance at both corners come from the extracted
# parasitics, and cells that the repair adds take global-route parasitics.
# They are set after the resizing, because a cell changed under estimated
# parasitics stopped the next insert_buffer (EST-0104, run r28).
estimate_parasitics -global_routing
foreach scene $scenes {
  set corner [lindex [split $scene _] end]
  read_spef -corner $scene $eco_dir/routed/$corner.spef
}

# Hold below the target gets one delay cell ahead of the endpoint, where
# the endpoint's setup slack at the slow corner can pay for it. With all
# six scenes in this session, repair_timing -hold chases the mixed clock
# latencies, so the endpoints come from the sessions of their own.
set hold_cells 0
set hold_left  {}
dict for {name slack} $hold_slack {
  set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : $setup_limit}]
  if {$setup >= 0.9} {
    set cell sg13g2_dlygate4sd1_1
  } elseif {$setup >= 0.3} {
    set cell sg13g2_buf_1
  } else {
    lappend hold_left [list $name $slack $setup]
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    utl::error FLW 43 "Hold endpoint $name not found."
  }
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  incr hold_cells
}
puts "ECO: [dict size $hold_slack] hold endpoints under $hold_target ns, $hold_cells delay cells, [llength $hold_left] left for lack of setup slack: $hold_left"

# Setup below zero in any scene is repaired with the slow corner's view.
set setup_misses 0
dict for {name slack} $setup_slack {
  if {$slack < 0} {
    incr setup_misses
  }
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
}
puts "ECO: $setup_misses setup endpoints under 0 at the slow corner"

# Unchanged cells stay where they are, and new and resized cells are
# legalized into the free sites around them.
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

# Nets on every new, resized or moved cell lose their wires.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $state} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets touched, $unrouted wires removed"

global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# ----------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------

set eco_drc_report $reports/5_3_eco_drc.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $eco_drc_report -verbose 1
  set round 0
  while {[check_antennas] > 0 && $round < 2} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $eco_drc_report -verbose 1
    incr round
  }
  repair_antenna_margin $eco_drc_report
} else {
  file copy -force $drc_report $eco_drc_report
}
check_antennas -report_file $reports/5_3_antenna.rpt
puts "Routed DRC violations after the ECO: [count_drc $eco_drc_report]"
report_design_area
sram_antenna_models kit
write_db $build/5_3_eco.odb

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

# The parasitics of the final route serve the clock and SRAM checks.
extract_routed $build/5_3_eco.odb $eco_dir/final $scenes
foreach corner {slow fast} {
  file copy -force $eco_dir/final/$corner.spef $eco_dir/$corner.spef
}
set final [time_scenes $build/5_3_eco.odb $eco_dir/final $eco_dir/final_timing $scenes]
report_scenes eco $final $eco_report
