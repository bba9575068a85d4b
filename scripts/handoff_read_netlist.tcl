# ======================================================================
# handoff_read_netlist.tcl    Netlist, parasitics and SDC read back
# ======================================================================

# openroad -exit with HANDOFF_NETLIST, linked against the kit's cell LEFs
# and slow Liberty. With HANDOFF_TIMING=1 the parasitics of every corner
# and the SDC of every mode in $HANDOFF are read onto it as well, with
# reports in HANDOFF_WORK.

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set sram_macros  {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $sram_macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design pearlite

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getType]
}
puts [format "NETLIST  instances %d  ports %d  nets %d  %s" [llength [$block getInsts]] \
  [llength [$block getBTerms]] [llength [$block getNets]] [lsort [dict keys $masters]]]

if {!([info exists ::env(HANDOFF_TIMING)] && $::env(HANDOFF_TIMING))} {
  exit
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A driver may go without parasitics only where it has no wire: an open
# output, or a port that the bond pad meets by abutment. Any other is a
# fault.
proc driver_kind {name} {
  if {[string first / $name] >= 0} {
    set driver [get_pins $name]
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver ""
    set net [get_nets $name]
  }
  if {$net in {"" NULL}} {
    return unloaded
  }
  set others {}
  foreach pin [get_pins -of_objects $net] {
    if {$driver eq "" || [get_full_name $pin] ne [get_full_name $driver]} {
      lappend others $pin
    }
  }
  if {[llength $others] == 0} {
    return unloaded
  }
  foreach pin $others {
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return wired
    }
  }
  return port
}

foreach corner {slow nominal fast} {
  puts "BEGIN spef $corner"
  read_spef -name $corner $::env(HANDOFF)/spef/$corner.spef
  set report $::env(HANDOFF_WORK)/annotation_$corner.txt
  report_parasitic_annotation -name $corner -report_unannotated > $report

  set section ""
  set counts [dict create unloaded 0 port 0 wired 0 partial 0]
  set report_file [open $report]
  foreach line [split [read $report_file] "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[string trim $line] ne "" && $section eq "partial"} {
      dict incr counts partial
    } elseif {[string trim $line] ne "" && $section eq "unannotated"} {
      set kind [driver_kind [string trim $line]]
      dict incr counts $kind
      if {$kind eq "wired"} {
        puts "WIRED  [string trim $line]"
      }
    }
  }
  close $report_file
  puts [format "SPEF  %s  unannotated drivers: %d without a cell load, %d input ports, %d wired  partial %d" \
    $corner [dict get $counts unloaded] [dict get $counts port] [dict get $counts wired] \
    [dict get $counts partial]]
  puts "END spef $corner"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
foreach mode {beam standalone shift} {
  puts "BEGIN sdc $mode"
  read_sdc -mode $mode $::env(HANDOFF)/sdc/$mode.sdc
  set_mode $mode
  puts "SDC  $mode  clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"
  puts "END sdc $mode"
}
