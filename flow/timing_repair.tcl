# ======================================================================
# timing_repair.tcl    Setup and hold repair in every mode and corner
# ======================================================================

set_thread_count 4

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Each session loads one mode at one corner, as sign-off times them. With
# both corners loaded, generated clocks mixed their latencies and the
# repair chased hold misses that no single corner has.
set mode   $::env(REPAIR_MODE)
set corner $::env(REPAIR_CORNER)

# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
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
foreach file $views($corner) {
  read_liberty $file
}

read_db $::env(BUILD)/$::env(REPAIR_INPUT)

# The SDC counts port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1 sg13g2_IOPad*}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The flow's own slew limit (see place.tcl) and a capacitance margin for
# routed wire, which in run r10 put four register outputs over 300 fF.
set_max_transition 0.75 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ----------------------------------------------------------------------
# Tester inputs
# ----------------------------------------------------------------------

# In shift mode the tester changes scan_en at the clk_local pad edge, and
# the tree clocks its thousands of loads some 2 ns later at the fast corner. Delay cells right behind the pad mend that hold once for the
# whole net, where repair at the loads would take thousands of cells.
set block       [ord::get_db_block]
set hold_margin 0.1
set core        [$block getCoreArea]

# Worst hold slack from a port, over every scene, in ns
proc port_hold_slack {port} {
  set worst 1e9
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay min \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e9)}]
  }
  return $worst
}

set tester_ports [expr {$mode eq "shift" && $corner eq "fast" ? {scan_en} : {}}]
foreach port $tester_ports {
  set pad NULL
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  set net [[$pad findITerm p2c] getNet]
  lassign [[$pad findITerm p2c] getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  set slack [port_hold_slack $port]
  set cells 0
  while {$slack < $hold_margin && $cells < 12} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
      -buffer_name ${port}_delay_$cells -net_name ${port}_delayed
    incr cells
    set slack [port_hold_slack $port]
  }
  puts [format "%s: %d delay cells behind the pad, hold slack %.3f ns" $port $cells $slack]
}

# Setup is repaired at the slow corner. Hold is repaired at both with a
# margin, because the SRAM inputs need about a nanosecond of hold and
# routing moves their arrivals.
# The margin covers the loss from placement to routed parasitics, which
# was 0.28 ns in run r10.
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100
}
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 20

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "%-18s %9s %11s %9s %11s" scene setup_wns setup_tns hold_wns hold_tns]
puts [format "%-18s %9.3f %11.3f %9.3f %11.3f" ${mode}_$corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_design_area

write_db $::env(BUILD)/$::env(REPAIR_OUTPUT)
