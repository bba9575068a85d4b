# ======================================================================
# clock_trunk.tcl    clk_core tree with gated leaf buffers
# ======================================================================

# Sourced by cts.tcl once $root_buffer, beside the glitch-free mux,
# drives every clk_core sink.

set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set clock_root [[$root_buffer findITerm X] getNet]
set built_nets [list [$clock_root getName]]

set trunk_cell   sg13g2_buf_16
set branch_cell  sg13g2_buf_8
set leaf_cell    sg13g2_buf_4
set macro_cell   sg13g2_buf_8
set repeater_gap [expr {400 * $dbu}]
set leaf_size    8
set leaf_span    [expr {120 * $dbu}]
# A clock gate (sg13g2_slgcp_1, the kit's only size) is too weak for a
# wire, so its gated leaf buffers stand beside it.
set gated_leaf_cell sg13g2_buf_4
set clone_leaves    2
set clone_span      [expr {200 * $dbu}]
set macro_halo   [expr {45 * $dbu}]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Splits items {object x y} into compact groups of at most size items
# and at most span in width plus height, cutting the longer side.
proc split_groups {items size span} {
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
  return [concat [split_groups [lrange $sorted 0 $cut-1] $size $span] \
            [split_groups [lrange $sorted $cut end] $size $span]]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Moves a point out of the macros with their halo and out of the notch.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
set keep_out [lmap box $keep_out {list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
                                    [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]}]

proc free_point {x y} {
  global block keep_out
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set core [$block getCoreArea]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] $x0 $y] }
      if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] $x1 $y] }
      if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x $y0] }
      if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x $y1] }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [$core xMin] + 5 * $::dbu), [$core xMax] - 5 * $::dbu)}]
  set y [expr {min(max($y, [$core yMin] + 5 * $::dbu), [$core yMax] - 5 * $::dbu)}]
  return [list $x $y]
}

# Places a clock buffer driven by net and returns its output net.
proc clock_buffer {master kind x y net} {
  global block db
  set index [incr ::clock_buffer_count($kind)]
  lassign [free_point $x $y] x y
  set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_${kind}_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_${kind}_$index]
  $output setSigType CLOCK
  lappend ::built_nets [$output getName]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Wire from a driver at (x0, y0) to a load at (x1, y1), with repeaters
# at even spacing along an L-shaped path that keeps out of the notch.
proc trunk_edge {net x0 y0 x1 y1} {
  global repeater_gap trunk_cell block
  set bend_x $x1
  set bend_y $y0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$bend_x > [$box xMin] && $bend_x < [$box xMax] && $bend_y > [$box yMin] && $bend_y < [$box yMax]} {
      set bend_x $x0
      set bend_y $y1
    }
  }
  set first  [expr {abs($bend_x - $x0) + abs($bend_y - $y0)}]
  set length [expr {$first + abs($x1 - $bend_x) + abs($y1 - $bend_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $repeater_gap)))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set at [expr {double($length) * $stage / $stages}]
    if {$at <= $first} {
      set fraction [expr {$first ? $at / $first : 0}]
      set x [expr {round($x0 + ($bend_x - $x0) * $fraction)}]
      set y [expr {round($y0 + ($bend_y - $y0) * $fraction)}]
    } else {
      set fraction [expr {($at - $first) / ($length - $first)}]
      set x [expr {round($bend_x + ($x1 - $bend_x) * $fraction)}]
      set y [expr {round($bend_y + ($y1 - $bend_y) * $fraction)}]
    }
    set net [clock_buffer $trunk_cell trunk $x $y $net]
  }
  return $net
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set registers  {}
set gates      {}
set macro_pins [dict create]
foreach iterm [$clock_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } else {
    lappend registers [list $iterm $x $y]
  }
}

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# The units that the trunk drives are leaf buffers, macro buffers and
# clock gates, each with up to eight sinks close around it.
set units {}

# Register leaves
foreach group [split_groups $registers $leaf_size $leaf_span] {
  lassign [centroid $group] x y
  set net [clock_buffer $leaf_cell leaf $x $y $clock_root]
  move_pins [lmap item $group {lindex $item 0}] $net
  lappend units [list [[$block findInst clkbuf_leaf_$clock_buffer_count(leaf)] findITerm A] $x $y]
}

# Each macro gets a buffer outside its halo on the side of its clock pins.
dict for {macro pins} $macro_pins {
  set box [$macro getBBox]
  set points [lmap pin $pins {concat $pin [lrange [$pin getAvgXY] 1 2]}]
  lassign [centroid $points] x y
  set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $macro_halo : [$box yMax] + $macro_halo}]
  set net [clock_buffer $macro_cell macro $x $y $clock_root]
  move_pins $pins $net
  lappend units [list [[$block findInst clkbuf_macro_$clock_buffer_count(macro)] findITerm A] $x $y]
}

# The registers behind a clock gate lie spread over their whole block.
# The gate is cloned once for each cluster of its registers, and each
# clone drives gated leaf buffers beside it, one for each group of eight
# registers in the cluster. Only the clones stand on the free-running
# tree, and the gated nets switch only while the enable is true.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  lappend built_nets [$gated_net getName]
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend flops [list $iterm $x $y]
    }
  }
  set clone_count 0
  foreach cluster [split_groups $flops [expr {$leaf_size * $clone_leaves}] $clone_span] {
    lassign [free_point {*}[centroid $cluster]] x y
    if {$clone_count == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$clone_count]
      foreach pin {GATE SCE CLK} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone_$clone_count]
      $net setSigType CLOCK
      lappend built_nets [$net getName]
      [$clone findITerm GCLK] connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
    foreach group [split_groups $cluster $leaf_size [expr {1 << 30}]] {
      set leaf_net [clock_buffer $gated_leaf_cell gated $x $y $net]
      move_pins [lmap item $group {lindex $item 0}] $leaf_net
    }
    lappend units [list [$clone findITerm CLK] $x $y]
  }
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The L is three squares that meet at the notch corner. Each square is
# split into quarters three times over, so that every tile centre lies at
# the same wire length from the notch corner. A tile buffer drives
# branches of up to eight units each.
set core     [$block getCoreArea]
set notch    [[lindex [$block getBlockages] 0] getBBox]
set corner_x [$notch xMin]
set corner_y [$notch yMin]
set tile_levels 3

proc build_node {net from_x from_y x0 y0 width height level units} {
  global trunk_cell branch_cell leaf_size tile_levels
  set center_x [expr {$x0 + $width / 2}]
  set center_y [expr {$y0 + $height / 2}]
  set input [trunk_edge $net $from_x $from_y $center_x $center_y]
  # Tile with its branches
  if {$level == $tile_levels} {
    foreach tile_units [split_groups $units [expr {$leaf_size * $leaf_size}] [expr {1 << 30}]] {
      set tile_net [clock_buffer $trunk_cell tile $center_x $center_y $input]
      foreach group [split_groups $tile_units $leaf_size [expr {1 << 30}]] {
        lassign [centroid $group] x y
        set branch_net [clock_buffer $branch_cell branch $x $y $tile_net]
        move_pins [lmap item $group {lindex $item 0}] $branch_net
      }
    }
    return
  }
  # Node and its quarters
  set node_net [clock_buffer $trunk_cell trunk $center_x $center_y $input]
  set half_width  [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  foreach {column row} {0 0 0 1 1 0 1 1} {
    set sub_x [expr {$x0 + $column * $half_width}]
    set sub_y [expr {$y0 + $row * $half_height}]
    set sub_units {}
    foreach unit $units {
      lassign $unit pin x y
      set unit_column [expr {$x >= $x0 + $half_width}]
      set unit_row    [expr {$y >= $y0 + $half_height}]
      if {$unit_column == $column && $unit_row == $row} { lappend sub_units $unit }
    }
    if {[llength $sub_units]} {
      build_node $node_net $center_x $center_y $sub_x $sub_y $half_width $half_height [expr {$level + 1}] $sub_units
    }
  }
}

# Root to notch corner
lassign [lrange [$root_buffer getLocation] 0 1] root_x root_y
set net [trunk_edge $clock_root $root_x $root_y $corner_x $corner_y]
set corner_net [clock_buffer $trunk_cell trunk $corner_x $corner_y $net]

# Squares
set squares [list \
  [list [$core xMin] [$core yMin] [expr {$corner_x - [$core xMin]}] [expr {$corner_y - [$core yMin]}]] \
  [list [$core xMin] $corner_y [expr {$corner_x - [$core xMin]}] [expr {[$core yMax] - $corner_y}]] \
  [list $corner_x [$core yMin] [expr {[$core xMax] - $corner_x}] [expr {$corner_y - [$core yMin]}]]]
set square_units [dict create]
foreach unit $units {
  lassign $unit pin x y
  dict lappend square_units [expr {$x >= $corner_x ? 2 : ($y >= $corner_y ? 1 : 0)}] $unit
}
dict for {square units} $square_units {
  build_node $corner_net $corner_x $corner_y {*}[lindex $squares $square] 0 $units
}

# Check
set root_loads [llength [lsearch -all [lmap iterm [$clock_root getITerms] {$iterm isInputSignal}] 1]]
if {$root_loads != 1} {
  utl::error FLW 22 "clk_core root still drives $root_loads loads."
}
detailed_placement
