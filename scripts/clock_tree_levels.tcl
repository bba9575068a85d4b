# ======================================================================
# clock_tree_levels.tcl    Stage of every clk_core tree cell
# ======================================================================

# The stages are found again by the rules of flow/clock_trunk.tcl and
# flow/lowpower/clock_trunk.tcl. A trunk edge carries one repeater per
# started 400 um of Manhattan length between the ideal centres, and its
# repeaters take the stage of the node that they feed. The gated leaf
# buffers of release 1.2 are found by what drives them, and their names
# (clkbuf_gated_N) are only checked against that.

foreach name {TREE_DB TREE_FILE} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set repeater_gap [expr {400 * $dbu}]
set tile_levels  3
set node_stages  {square quarter node_281}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc fail {message} {
  puts "Error: $message"
  exit 1
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[plain_name $inst] drives no net"
}

proc load_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc has_clock_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc set_stage {inst stage} {
  set name [plain_name $inst]
  if {[info exists ::stage($name)]} {
    fail "$name is reached twice ($::stage($name), $stage)"
  }
  set ::stage($name) $stage
  set ::cell_master($name) [[$inst getMaster] getName]
}

proc repeater_count {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  expr {max(1, int(ceil(double($length) / $::repeater_gap))) - 1}
}

proc distance {inst x y} {
  lassign [$inst getLocation] cell_x cell_y
  expr {abs($cell_x - $x) + abs($cell_y - $y)}
}

# Follows the repeaters of one edge from its first cell and returns the
# cells that end it, with the repeaters passed on the way.
proc follow_edge {first count} {
  if {$count == 0} {
    return [list [list $first] {}]
  }
  set passed [list $first]
  set cell $first
  for {set step 1} {$step < $count} {incr step} {
    set loads [load_cells [output_net $cell]]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
      return {}
    }
    set cell [lindex $loads 0]
    lappend passed $cell
  }
  return [list [load_cells [output_net $cell]] $passed]
}

proc quarters {x0 y0 width height} {
  set half_width  [expr {$width / 2}]
  set half_height [expr {$height / 2}]
  set result {}
  foreach {column row} {0 0 0 1 1 0 1 1} {
    lappend result [list [expr {$x0 + $column * $half_width}] [expr {$y0 + $row * $half_height}] \
                      $half_width $half_height]
  }
  return $result
}

proc centre {rect} {
  lassign $rect x0 y0 width height
  list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]
}

# Matches each edge that leaves a node with the child rectangle whose
# centre lies nearest the node cell at its end.
proc match_edges {net from_x from_y rects level} {
  set taken {}
  foreach first [load_cells $net] {
    if {![is_buffer $first]} {
      fail "[plain_name $first] on [$net getName] is no buffer"
    }
    set best {}
    foreach rect $rects {
      lassign [centre $rect] x y
      set edge [follow_edge $first [repeater_count $from_x $from_y $x $y]]
      if {$edge eq "" || [llength [lindex $edge 0]] != 1} continue
      set node [lindex $edge 0 0]
      set gap [distance $node $x $y]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $rect $edge]
      }
    }
    if {$best eq ""} {
      fail "no child of level $level fits the edge from [plain_name $first]"
    }
    lassign $best gap rect edge
    if {$rect in $taken} {
      fail "two edges reach the same level $level rectangle ([plain_name $first])"
    }
    lappend taken $rect
    lassign $edge ends passed
    set node [lindex $ends 0]
    foreach cell [concat $passed [list $node]] {
      set_stage $cell [lindex $::node_stages $level]
    }
    build_level $node $rect [expr {$level + 1}]
  }
}

proc build_level {node rect level} {
  lassign [centre $rect] from_x from_y
  set net [output_net $node]
  if {$level < $::tile_levels} {
    match_edges $net $from_x $from_y [quarters {*}$rect] $level
    return
  }

  # Tile edges
  foreach first [load_cells $net] {
    set best {}
    foreach sub [quarters {*}$rect] {
      lassign [centre $sub] x y
      set edge [follow_edge $first [repeater_count $from_x $from_y $x $y]]
      if {$edge eq ""} continue
      set gap [distance [lindex $edge 0 0] $x $y]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $edge]
      }
    }
    if {$best eq ""} {
      fail "no tile fits the edge from [plain_name $first]"
    }
    lassign [lindex $best 1] ends passed
    foreach cell $passed {
      set_stage $cell tile
    }
    foreach tile $ends {
      if {![is_buffer $tile]} {
        fail "tile cell [plain_name $tile] is no buffer"
      }
      set_stage $tile tile
      build_branches $tile
    }
  }
}

proc is_gated_leaf_name {inst} {
  string match clkbuf_gated_* [plain_name $inst]
}

proc build_branches {tile} {
  foreach branch [load_cells [output_net $tile]] {
    if {![is_buffer $branch]} {
      fail "branch cell [plain_name $branch] is no buffer"
    }
    set_stage $branch branch
    foreach unit [load_cells [output_net $branch]] {
      set master [$unit getMaster]
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        set_stage $unit [expr {[regexp {_clone_[0-9]+$} [plain_name $unit]] ? "gate_clone" : "gate"}]
        build_gated $unit
        continue
      }
      if {![is_buffer $unit]} {
        fail "unit cell [plain_name $unit] is neither buffer nor clock gate"
      }
      if {[is_gated_leaf_name $unit]} {
        fail "gated leaf buffer [plain_name $unit] hangs under branch [plain_name $branch], not under a clock gate"
      }
      set kind leaf
      foreach sink [load_cells [output_net $unit]] {
        if {[[$sink getMaster] isBlock]} {
          set kind macro
        } elseif {![has_clock_pin $sink]} {
          fail "[plain_name $sink] behind [plain_name $unit] has no clock pin"
        }
      }
      set_stage $unit $kind
    }
  }
}

# A clock gate drives its registers (release 1.1) or gated leaf buffers
# that drive them (release 1.2).
proc build_gated {gate} {
  set loads [load_cells [output_net $gate]]
  if {[llength $loads] == 0} {
    fail "clock gate [plain_name $gate] drives no cell"
  }
  foreach load $loads {
    if {[has_clock_pin $load]} continue
    if {![is_buffer $load]} {
      fail "[plain_name $load] behind clock gate [plain_name $gate] is neither buffer nor register"
    }
    set sinks [load_cells [output_net $load]]
    if {[llength $sinks] == 0} {
      fail "gated leaf buffer [plain_name $load] drives no cell"
    }
    foreach sink $sinks {
      if {[[$sink getMaster] isBlock] || ![has_clock_pin $sink]} {
        fail "[plain_name $sink] behind gated leaf buffer [plain_name $load] is no register"
      }
    }
    set_stage $load gated_leaf
  }
}

# ----------------------------------------------------------------------
# Root to notch corner
# ----------------------------------------------------------------------

set mux_output [$block findInst u_core.u_clock_unit.u_core_clock_mux.u_output_or]
if {$mux_output eq "NULL"} {
  fail "no glitch-free mux output cell"
}
set root_loads [load_cells [output_net $mux_output]]
if {[llength $root_loads] != 1 || ![is_buffer [lindex $root_loads 0]]} {
  fail "the mux output does not drive one root buffer"
}
set root_buffer [lindex $root_loads 0]
set_stage $root_buffer root_trunk

if {[llength [$block getBlockages]] == 0} {
  fail "no notch blockage"
}
set core  [$block getCoreArea]
set notch [[lindex [$block getBlockages] 0] getBBox]
set corner_x [$notch xMin]
set corner_y [$notch yMin]

lassign [$root_buffer getLocation] root_x root_y
set first [load_cells [output_net $root_buffer]]
if {[llength $first] != 1} {
  fail "the root buffer drives [llength $first] cells"
}
set edge [follow_edge [lindex $first 0] [repeater_count $root_x $root_y $corner_x $corner_y]]
if {$edge eq "" || [llength [lindex $edge 0]] != 1} {
  fail "the trunk from the root does not end in one corner buffer"
}
lassign $edge ends passed
set corner_buffer [lindex $ends 0]
if {[distance $corner_buffer $corner_x $corner_y] > $repeater_gap / 2} {
  fail "corner buffer [plain_name $corner_buffer] lies far from the notch corner"
}
foreach cell [concat $passed [list $corner_buffer]] {
  set_stage $cell root_trunk
}

# ----------------------------------------------------------------------
# Squares and below
# ----------------------------------------------------------------------

set squares [list \
  [list [$core xMin] [$core yMin] [expr {$corner_x - [$core xMin]}] [expr {$corner_y - [$core yMin]}]] \
  [list [$core xMin] $corner_y [expr {$corner_x - [$core xMin]}] [expr {[$core yMax] - $corner_y}]] \
  [list $corner_x [$core yMin] [expr {[$core xMax] - $corner_x}] [expr {$corner_y - [$core yMin]}]]]
match_edges [output_net $corner_buffer] $corner_x $corner_y $squares 0

# Every cell named as a gated leaf buffer must have been reached below a
# clock gate, or its registers would be counted on the wrong clock.
foreach inst [$block getInsts] {
  if {![is_gated_leaf_name $inst]} continue
  set name [plain_name $inst]
  if {![info exists stage($name)]} {
    fail "gated leaf buffer $name hangs under no clock gate of the clk_core tree"
  }
  if {$stage($name) ne "gated_leaf"} {
    fail "gated leaf buffer $name is staged $stage($name)"
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set out [open $::env(TREE_FILE) w]
puts $out "# clk_core tree stages of $::env(TREE_DB), written by scripts/clock_tree_levels.tcl"
foreach name [lsort [array names stage]] {
  puts $out "STAGE $name $cell_master($name) $stage($name)"
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
# Pin directions for the netlist reader
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out "MTERM $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  }
}
close $out
puts "clock_tree_levels: [array size stage] clk_core tree cells staged"
