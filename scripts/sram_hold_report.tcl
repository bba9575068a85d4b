# ======================================================================
# sram_hold_report.tcl    Hold slack at the SRAM inputs, every mode, fast
# ======================================================================

# A report for the design review (SRAM input hold): the worst hold slack
# at the inputs of each SRAM in each mode at the fast corner, with the
# routed parasitics, and the count of hold buffers in the database. It
# fails if a slack is negative, a mode reports no SRAM input, or the
# inputs are missing.
#
#   SRAM_DB=build/pearlite/6_final.odb SRAM_SPEF=build/pearlite/eco/fast.spef \
#     openroad -no_init -no_splash -exit scripts/sram_hold_report.tcl

set script   [file normalize [info script]]
set root_dir [file dirname [file dirname $script]]
set sdc_dir  [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$root_dir/sdc"}]
set lib_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach name {SRAM_DB SRAM_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL  $name names no file"
    exit 1
  }
}

# Without SRAM_MODE this session starts one session a mode, as sign-off
# times them, prints their tables and fails where one fails.
if {![info exists ::env(SRAM_MODE)]} {
  set failed 0
  foreach mode {beam standalone shift} {
    set ::env(SRAM_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit $script 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^(mode|beam|standalone|shift|Hold buffers|FAIL|SRAM HOLD)} $line]} {
        puts $line
      }
    }
  }
  puts [expr {$failed ? "SRAM HOLD FAIL" : "SRAM HOLD PASS"}]
  exit $failed
}
set mode $::env(SRAM_MODE)

# The SRAMs have no fast view at -40 C, so their -55 C view stands in, as
# in the flow's repair.
foreach file [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                   $sram_dir/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib] {
  read_liberty $file
}
read_db $::env(SRAM_DB)
read_spef $::env(SRAM_SPEF)

set block [ord::get_db_block]
set srams {}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
if {[llength $srams] == 0} {
  puts "FAIL  no SRAM in the database"
  exit 1
}

set failed 0
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
puts [format "%-11s %-40s %6s %9s" mode sram inputs hold_wns]
foreach sram [lsort $srams] {
  set worst ""
  set count 0
  foreach pin [get_pins -quiet -filter "direction == input" $sram/*] {
    if {[string match *CLK* [get_property $pin lib_pin_name]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$count == 0} {
    puts [format "%-11s %-40s %6d %9s FAIL no timed input" $mode $sram 0 -]
    set failed 1
    continue
  }
  if {$worst < 0} {
    set failed 1
  }
  puts [format "%-11s %-40s %6d %9.3f %s" $mode $sram $count $worst [expr {$worst < 0 ? "FAIL" : "pass"}]]
}
puts "Hold buffers in the database: $hold_buffers"
exit $failed
