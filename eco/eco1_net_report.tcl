# ======================================================================
# eco1_net_report.tcl    Timing at the SRAM pins of the ECO's nets
# ======================================================================

# Usage: NET_DB=db NET_SPEF=slow.spef|fast.spef NET_MODE=beam NET_CORNER=slow \
#        NET_PATCH=eco/eco1_jumpers.txt openroad -exit eco/eco1_net_report.tcl
#
# One mode at one corner a session, as sign-off times them. For each SRAM
# input named in the patch file: the net's total capacitance, the worst
# slew at the pin, and the setup (slow corner) or hold (fast corner) slack
# at the pin. Prints one line a pin, starting with 'pin'.

set corner $::env(NET_CORNER)
set lib_dir  $::env(PLATFORM_DIR)/lib
set sram_dir $::env(SRAM_DIR)/lib
if {$corner eq "slow"} {
  read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_corner slow_1p08V_125C
  set path_delay max
} elseif {$corner eq "fast"} {
  read_liberty $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_corner fast_1p32V_m55C
  set path_delay min
} else {
  utl::error FLW 70 "NET_CORNER must be slow or fast, not $corner."
}
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}
read_db $::env(NET_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(NET_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(NET_SPEF)

set pins {}
set handle [open $::env(NET_PATCH)]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] eq "NET"} {
    lappend pins [list [lindex $line 1] [lindex $line 3]]
  }
}
close $handle
if {[llength $pins] == 0} {
  utl::error FLW 71 "No NET in $::env(NET_PATCH)."
}

foreach entry $pins {
  lassign $entry net_name pin_name
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    utl::error FLW 72 "No pin $pin_name."
  }
  set net [get_nets $net_name]
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.eE+-]+)} $text -> cap]} {
    utl::error FLW 73 "No total capacitance in report_net of $net_name."
  }
  set slew 0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value > $slew} {
      set slew $value
    }
  }
  set slack [get_property $pin [expr {$path_delay eq "max" ? "slack_max" : "slack_min"}]]
  puts [format "pin %-45s %-10s %-4s net %-10s cap %.4f pF slew %.4f ns %s slack %.4f ns" \
    $pin_name $::env(NET_MODE) $corner $net_name $cap $slew \
    [expr {$path_delay eq "max" ? "setup" : "hold"}] $slack]
}
