# ======================================================================
# macro_input_report.tcl    Slew and load margin at SRAM and pad inputs
# ======================================================================

# Usage: MACRO_DB=db MACRO_SPEF=slow.spef openroad -exit macro_input_report.tcl
# Beam mode at the slow corner with maximum RC. For each net into an SRAM
# or pad input, the worst slew on the net and the load at its driver.

set lib_dir  $::env(PLATFORM_DIR)/lib
set sram_dir $::env(SRAM_DIR)/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_slow_1p08V_125C.lib
}
read_db $::env(MACRO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/beam.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)

# Nets into SRAM and pad inputs
set nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "sram" : "pad"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $kind
    }
  }
}
if {[dict size $nets] == 0} {
  utl::error FLW 50 "No net reaches an SRAM or pad input."
}

# One verbose limit report a net, read back
set report_file [file join [file dirname $::env(MACRO_REPORT)] macro_input_checks.txt]
proc limit_checks {net_name report_file} {
  report_check_types -max_slew -max_capacitance -verbose -digits 4 \
    -net [get_nets $net_name] > $report_file
  set text [read [set handle [open $report_file]]]
  close $handle
  set checks {}
  foreach kind {slew capacitance} {
    if {![regexp "max $kind\\s*\\nPin (\\S+) \[^\\n\]*\\n\[^\\n\]*\\n\[^\\n\]*\\n-+\\nSlack\\s+(-?\[0-9.\]+)" \
            $text -> pin slack]} {
      # A tie cell or a port drives the net without a load limit.
      if {$kind eq "capacitance" && ![string match "*max capacitance*" $text]} {
        set pin   none
        set slack 1e9
      } else {
        utl::error FLW 51 "No max $kind check read for net $net_name in $report_file."
      }
    }
    lappend checks $pin $slack
  }
  return $checks
}

set worst [dict create]
foreach kind {sram pad} {
  dict set worst $kind [list 1e9 "" 1e9 ""]
}
set rows {}
dict for {net_name kind} $nets {
  lassign [limit_checks $net_name $report_file] slew_pin slew_slack cap_pin cap_slack
  lappend rows [list $slew_slack $kind $net_name $slew_pin $cap_pin $cap_slack]
  lassign [dict get $worst $kind] worst_slew worst_slew_pin worst_cap worst_cap_pin
  if {$slew_slack < $worst_slew} {
    set worst_slew $slew_slack
    set worst_slew_pin $slew_pin
  }
  if {$cap_slack < $worst_cap} {
    set worst_cap $cap_slack
    set worst_cap_pin $cap_pin
  }
  dict set worst $kind [list $worst_slew $worst_slew_pin $worst_cap $worst_cap_pin]
}

set output [open $::env(MACRO_REPORT) w]
puts $output "Nets into SRAM and pad inputs, beam mode, slow corner, maximum RC"
puts $output "Database $::env(MACRO_DB), parasitics $::env(MACRO_SPEF)"
puts $output ""
dict for {kind figures} $worst {
  lassign $figures worst_slew worst_slew_pin worst_cap worst_cap_pin
  set count 0
  dict for {net_name net_kind} $nets {
    if {$net_kind eq $kind} {
      incr count
    }
  }
  puts $output [format "%-4s %4d nets  worst slew margin %8.4f ns at %s" $kind $count $worst_slew $worst_slew_pin]
  puts $output [format "%-4s %4s       worst load margin %8.4f pF at %s" $kind "" $worst_cap $worst_cap_pin]
  set unlimited 0
  foreach row $rows {
    if {[lindex $row 1] eq $kind && [lindex $row 4] eq "none"} {
      incr unlimited
    }
  }
  puts $output [format "%-4s %4d nets driven by a tie cell or a port, without a load limit" $kind $unlimited]
}
puts $output ""
puts $output "Ten nets with the least slew margin"
puts $output [format "%10s  %-4s  %-40s  %s" margin_ns kind net worst_pin]
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  lassign $row slew_slack kind net_name slew_pin
  puts $output [format "%10.4f  %-4s  %-40s  %s" $slew_slack $kind $net_name $slew_pin]
}
close $output
puts [read [set handle [open $::env(MACRO_REPORT)]]]
close $handle
