# ======================================================================
# scan_stitch.tcl    Scan chains stitched by clock tree and location
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl
read_db $::env(BUILD)/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   4
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

# The cell that drives a net, looking through buffers
proc driving_cell {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# tree root or a clock pad, and returns the tree and the active edge.
set tree_of_net [dict create]
proc clock_tree_of {iterm} {
  global tree_roots tree_of_net
  set start [$iterm getNet]
  if {[dict exists $tree_of_net $start]} {
    return [dict get $tree_of_net $start]
  }
  set result [trace_clock $start]
  dict set tree_of_net $start $result
  return $result
}

proc trace_clock {net} {
  global tree_roots
  set edge rise
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $tree_roots $inst]} {
      return [list [dict get $tree_roots $inst] $edge]
    }
    set master [$inst getMaster]
    if {[$master isPad]} {
      set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
      return [list [$port getName] $edge]
    }
    if {[string match sg13g2_inv_* [$master getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list unknown $edge]
}

proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $port
}

# The pad cell on a port's net
proc port_pad {block name} {
  set port [find_port $block $name]
  if {$port eq "NULL"} {
    utl::error FLW 10 "No port $name."
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 11 "No pad cell on port $name."
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Position along a Hilbert curve over the die, so that registers close on
# the curve are close on the die.
proc hilbert_index {x y} {
  global hilbert_step
  set x [expr {int($x / $hilbert_step)}]
  set y [expr {int($y / $hilbert_step)}]
  set index 0
  for {set s 2048} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set hilbert_step [expr {max([$die dx], [$die dy]) / 4096.0 + 1}]

# ----------------------------------------------------------------------
# Clock tree roots
# ----------------------------------------------------------------------

# Each tree is named after the SDC clock that drives it in the functional
# modes. Registers on a clock pad directly form a tree of that pad.
set clock_unit u_core.u_clock_unit
set tree_roots [dict create]
foreach {name tree} [list \
    $clock_unit.u_core_clock_mux.u_output_or clk_core \
    $clock_unit.u_rx_scan_mux.u_mux          rx_clk \
    $clock_unit.u_spi_scan_mux.u_mux         spi_sck \
    $clock_unit.u_tx_scan_mux.u_mux          tx_clk_div] {
  set root [$block findInst $name]
  if {$root eq "NULL"} {
    utl::error FLW 12 "No clock tree root $name."
  }
  dict set tree_roots $root $tree
}
set core_root [$block findInst $clock_unit.u_core_clock_mux.u_output_or]

# ----------------------------------------------------------------------
# Registers kept out of the chains
# ----------------------------------------------------------------------

# The enable registers of the glitch-free mux (both stages) launch into its
# gating cells in every mode and must keep their state through shifting.
set excluded {}
foreach or_input [$core_root getITerms] {
  if {![$or_input isInputSignal]} {
    continue
  }
  set gate [driving_cell [$or_input getNet]]
  foreach gate_input [$gate getITerms] {
    if {![$gate_input isInputSignal]} {
      continue
    }
    set register [driving_cell [$gate_input getNet]]
    if {$register eq "NULL" || ![is_register $register]} {
      continue
    }
    lappend excluded $register
    set first_stage [driving_cell [[$register findITerm D] getNet]]
    if {$first_stage ne "NULL" && [is_register $first_stage]} {
      lappend excluded $first_stage
    }
  }
}

# Registers on clk_beam (the beam side of the mux and its stopped clock
# detector) are not clocked in shift mode.
set chain_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getMaster] eq $lockup_master} {
    continue
  }
  lassign [clock_tree_of [$inst findITerm CLK]] tree edge
  if {$tree eq "unknown"} {
    utl::error FLW 13 "No clock tree found for [$inst getName]."
  }
  if {$tree eq "clk_beam" || $inst in $excluded} {
    if {$inst ni $excluded} {
      lappend excluded $inst
    }
    continue
  }
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    utl::error FLW 14 "[$inst getName] has no scan twin."
  }
  dict set register_tree $inst $tree
  dict set register_edge $inst $edge
  lappend chain_registers $inst
}

# The excluded registers go back to their plain cells.
foreach inst $excluded {
  set name   [$inst getName]
  set master [$inst getMaster]
  set plain  [$db findMaster [regsub {^sg13g2_sdf} [$master getName] sg13g2_df]]
  puts "Kept out of the scan chains: $name"
  if {$plain eq "NULL" || $plain eq $master} {
    continue
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set module   [$inst getModule]
  set pins     {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && $pin ni {SCD SCE}} {
      lappend pins $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain $name 0 $module]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
}

# ----------------------------------------------------------------------
# Shift units
# ----------------------------------------------------------------------

# A register whose output feeds only the D pin of another register of the
# same tree and edge is followed by it in the chain. Synchronizer stages
# then stay in order, and no chain ends on a first stage.
set successor [dict create]
set has_predecessor [dict create]
foreach inst $chain_registers {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $register_tree $next] || $next eq $inst} {
    continue
  }
  if {[dict get $register_tree $next] eq [dict get $register_tree $inst] &&
      [dict get $register_edge $next] eq [dict get $register_edge $inst]} {
    dict set successor $inst $next
    dict set has_predecessor $next 1
  }
}

set units [dict create]
set placed_in_unit [dict create]
proc add_unit {first} {
  global successor placed_in_unit units register_tree register_edge
  set unit {}
  set inst $first
  while {$inst ne "" && ![dict exists $placed_in_unit $inst]} {
    dict set placed_in_unit $inst 1
    lappend unit $inst
    set inst [expr {[dict exists $successor $inst] ? [dict get $successor $inst] : ""}]
  }
  lassign [centre $first] x y
  dict lappend units "[dict get $register_tree $first] [dict get $register_edge $first]" \
    [list [hilbert_index $x $y] $unit]
}
foreach inst $chain_registers {
  if {![dict exists $has_predecessor $inst]} {
    add_unit $inst
  }
}
foreach inst $chain_registers {
  if {![dict exists $placed_in_unit $inst]} {
    add_unit $inst
  }
}

# Units of each tree in curve order, rising edge first
proc tree_order {tree} {
  global units
  set order {}
  foreach edge {rise fall} {
    if {[dict exists $units "$tree $edge"]} {
      foreach entry [lsort -integer -index 0 [dict get $units "$tree $edge"]] {
        lappend order [lindex $entry 1]
      }
    }
  }
  return $order
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# ----------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------

set trees [lsort -unique [dict values $register_tree]]
set small_trees [lsearch -all -inline -not $trees clk_core]
if {[llength $small_trees] > $chain_count} {
  utl::error FLW 15 "More small clock trees than chains: $small_trees."
}
set core_units [tree_order clk_core]
set total [llength $chain_registers]

# A first cut of the clk_core order into equal parts gives each chain a
# region. Each small tree joins the chain with the nearest region, so that
# every chain crosses between trees at most once.
proc cut_units {units sizes} {
  set parts {}
  set part {}
  set index 0
  set target [lindex $sizes 0]
  foreach unit $units {
    if {[unit_size $part] >= $target && $index < [llength $sizes] - 1} {
      lappend parts $part
      set part {}
      incr index
      set target [lindex $sizes $index]
    }
    lappend part $unit
  }
  lappend parts $part
  return $parts
}

proc units_centre {units} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach unit $units {
    foreach inst $unit {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set equal_sizes [lrepeat $chain_count [expr {[unit_size $core_units] / $chain_count}]]
set regions {}
foreach part [cut_units $core_units $equal_sizes] {
  lappend regions [units_centre $part]
}

set small_by_size {}
foreach tree $small_trees {
  lappend small_by_size [list [unit_size [tree_order $tree]] $tree]
}
set chain_small [lrepeat $chain_count {}]
foreach entry [lsort -integer -decreasing -index 0 $small_by_size] {
  set tree [lindex $entry 1]
  lassign [units_centre [tree_order $tree]] tree_x tree_y
  set best -1
  for {set k 0} {$k < $chain_count} {incr k} {
    if {[lindex $chain_small $k] ne ""} {
      continue
    }
    lassign [lindex $regions $k] region_x region_y
    set distance [expr {abs($tree_x - $region_x) + abs($tree_y - $region_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  lset chain_small $best $tree
}

# Chains are balanced in register count, small trees included.
set core_sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count)}]
  set small [lindex $chain_small $k]
  lappend core_sizes [expr {$length - ($small eq "" ? 0 : [unit_size [tree_order $small]])}]
}
set core_parts [cut_units $core_units $core_sizes]

# A small tree goes ahead of its clk_core part, so that every chain ends on
# a rising-edge register of clk_core and scan_out has a whole shift cycle.
# A falling-edge register inside a chain only shortens its shift by one.
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set core_part [lindex $core_parts $k]
  set small [lindex $chain_small $k]
  if {$small eq ""} {
    set segments [list $core_part]
  } else {
    set segments [list [tree_order $small] $core_part]
  }
  set chain {}
  foreach segment $segments {
    foreach unit $segment {
      lappend chain {*}$unit
    }
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Lockup latches open while their clock is low, so the next tree sees the
# data half a shift cycle after the launching edge. RESET_B is tied high.
proc insert_lockup {block chain position previous next} {
  global lockup_master tie_master
  set name scan_lockup_${chain}_$position
  lassign [centre $previous] x1 y1
  lassign [centre $next] x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]

  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  [$latch findITerm D] connect [output_net $block $previous Q ${name}_d]
  [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  return $latch
}

set lockups {}
set chain_file [open $::env(BUILD)/scan_chains.txt w]
puts $chain_file "# chain position instance kind tree"
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]

  set in_pad [port_pad $block "scan_in\[$k\]"]
  set previous_net [output_net $block $in_pad p2c scan_chain_${k}_in]
  set previous NULL
  set position 0
  set wire 0
  set time -0.25
  foreach inst $chain {
    set tree [dict get $register_tree $inst]
    set edge [dict get $register_edge $inst]
    if {$previous ne "NULL"} {
      lassign [centre $previous] x1 y1
      lassign [centre $inst] x2 y2
      set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
      if {[dict get $register_tree $previous] ne $tree && [dict get $register_edge $previous] eq "rise"} {
        set latch [insert_lockup $block $k $position $previous $inst]
        lappend lockups [$latch getName]
        set previous_net [output_net $block $latch Q [$latch getName]_q]
        set time [expr {floor($time) + 0.5}]
        puts $chain_file "$k $position [$latch getName] lockup [dict get $register_tree $previous]"
        incr position
      }
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set previous_net [output_net $block $inst Q scan_chain_${k}_$position]
    set previous $inst

    # Shift time of the bit in units of the clock period
    if {$edge eq "rise"} {
      set time [expr {floor($time) + 1}]
    } else {
      set time [expr {floor($time + 0.5) + 0.5}]
    }
    puts $chain_file "$k $position [$inst getName] $edge $tree"
    incr position
  }

  # The output pad takes the last register from its constant driver.
  set out_pad [port_pad $block "scan_out\[$k\]"]
  set out_pin [$out_pad findITerm c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }

  set cycles [expr {int(floor($time)) + 1}]
  puts [format "Chain %d: %d registers, %d shift cycles, %.0f um between registers" \
    $k [llength $chain] $cycles [expr {double($wire) / $dbu}]]
  puts $chain_file "# chain $k registers [llength $chain] shift_cycles $cycles"
}
close $chain_file
puts "Lockup latches: [join $lockups {, }]"
puts "Registers kept out: [llength $excluded]"

# ----------------------------------------------------------------------
# Scan enable and electrical repair
# ----------------------------------------------------------------------

# Shift mode leaves scan_en free. Its net is built here as a balanced tree,
# because the resizer strung the 12,800 loads on one chain of buffers that
# took 20 ns at the slow corner and failed shift setup.
global_connect
read_sdc $::env(SDC_DIR)/shift.sdc
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# Loads of the pad output, looking through any buffers already on the net,
# which are removed.
set enable_pad  [port_pad $block scan_en]
set enable_net  [[$enable_pad findITerm p2c] getNet]
set enable_loads {}
set old_buffers  {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lassign [centre $inst] x y
      lappend enable_loads [list $iterm $x $y]
    }
  }
}
foreach item $enable_loads {
  [lindex $item 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}

# Splits items {iterm x y} into compact groups of at most size items and
# at most span in width plus height, cutting the longer side.
proc enable_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $items]
  if {$count <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set parts  [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut    [expr {min(max(1, round(double($count) * ($parts / 2) / $parts)), $count - 1)}]
  return [concat [enable_groups [lrange $sorted 0 $cut-1] $size $span] \
            [enable_groups [lrange $sorted $cut end] $size $span]]
}

# Eight loads a buffer (the kit's fanout limit), the lowest level within
# 150 um, the levels above at any distance. The buffers stand at the
# centres of their loads and are legalized below.
set tree_fanout 8
set level       0
set items       $enable_loads
set tree_count  0
while {[llength $items] > $tree_fanout} {
  set span   [expr {$level == 0 ? 150 * $dbu : 1 << 30}]
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  set next   {}
  foreach group [enable_groups $items $tree_fanout $span] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name   scan_enable_tree_${level}_$tree_count
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr tree_count
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $enable_net
}
puts "Scan enable tree: [llength $enable_loads] loads, $tree_count buffers in $level levels, [llength $old_buffers] old buffers removed"
detailed_placement

set_max_transition 0.75 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
check_placement -verbose
report_design_area

write_db $::env(BUILD)/4_1_scan.odb
