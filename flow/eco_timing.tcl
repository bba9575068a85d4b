# ======================================================================
# eco_timing.tcl    Timing of one mode and corner for the ECO
# ======================================================================

# Run as a session of its own, one mode at one corner, as sign-off times
# them: with several corners in one session, generated clocks mix their
# latencies and the forwarded tx_clk read 1.3 to 4.8 ns of hold miss that
# no single corner has (run r14).
#
#   ECO_DB=db ECO_SPEF=spef ECO_MODE=beam ECO_CORNER=slow ECO_OUT=file \
#     openroad -exit eco_timing.tcl
#
# ECO_OUT receives Tcl lines: the worst setup and hold slack, every hold
# endpoint under ECO_HOLD_LIMIT and every setup endpoint under
# ECO_SETUP_LIMIT, in ns, and the slew and capacitance misses.

set_thread_count 2

set lib_dir  $::env(PLATFORM_DIR)/lib
set sram_dir $::env(SRAM_DIR)/lib
set corner   $::env(ECO_CORNER)
if {$corner eq "slow"} {
  set views [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set sram_view slow_1p08V_125C
} else {
  set views [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  set sram_view fast_1p32V_m55C
}
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  lappend views $sram_dir/${macro}_$sram_view.lib
}
foreach file $views {
  read_liberty $file
}

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set output [open $::env(ECO_OUT) w]
foreach {delay key} {max setup min hold} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e9)}]
  }
  puts $output [list worst $key $worst]
}

foreach {delay key limit} [list min hold $::env(ECO_HOLD_LIMIT) max setup $::env(ECO_SETUP_LIMIT)] {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set pin [$path_end pin]
    puts $output [list $key [get_full_name $pin] [expr {[$path_end slack] * 1e9}] \
      [expr {[sta::Pin_is_top_level_port $pin] ? "port" : "pin"}]]
  }
}
# Slew and capacitance misses, without the pad pins that face the board
# (their load lies above the pads' own limits, within their tables)
set checks_file [file rootname $::env(ECO_OUT)].checks
report_check_types -max_slew -max_capacitance -violators > $checks_file
set misses {}
set handle [open $checks_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin] &&
      ![string match */pad $pin] && [string first / $pin] >= 0} {
    lappend misses $pin
  }
}
close $handle
puts $output [list electrical [llength $misses] [lrange $misses 0 9]]
close $output
