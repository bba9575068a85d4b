# ======================================================================
# pdn.tcl    Core ring, straps and SRAM grids of the L-shaped core
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl
read_db $::env(BUILD)/2_2_scan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Grid sizes
# ----------------------------------------------------------------------

# Wide TopMetal2 lines must keep 5 um apart wherever they run side by side
# for over 50 um (TM2.bR), in the ring and the straps alike.
set ring_width    20.0
set ring_spacing  6.0
set ring_offset   10.0
set strap_pitch   151.2
set tm1_width     6.0
set tm2_width     8.0
set macro_width   2.0
set macro_pitch   20.0

set core [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# The notch is the north-east quarter of the core's bounding box. Its west
# and south edges carry a strap pair as wide as the ring, and the regular
# straps land half a line spacing away from it. Strap offsets are centres.
set pair_width   [expr {2 * $ring_width + $ring_spacing}]
set line_spacing [expr {$strap_pitch / 2}]
set edge_x [expr {$core_width / 2 - $ring_offset - $pair_width / 2}]
set edge_y [expr {$core_height / 2 - $ring_offset - $pair_width / 2}]
set tm1_offset [expr {fmod($edge_x - $line_spacing / 2, $line_spacing)}]
set tm2_offset [expr {fmod($edge_y - $line_spacing / 2, $line_spacing)}]
set edge_x [expr {$edge_x - ($ring_width + $ring_spacing) / 2}]
set edge_y [expr {$edge_y - ($ring_width + $ring_spacing) / 2}]

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width \
  -pitch $strap_pitch -spacing [expr {$line_spacing - $tm1_width}] -offset $tm1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_width \
  -pitch $core_width -spacing $ring_spacing -offset $edge_x -number_of_straps 1 \
  -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width \
  -pitch $strap_pitch -spacing [expr {$line_spacing - $tm2_width}] -offset $tm2_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $ring_width \
  -pitch $core_height -spacing $ring_spacing -offset $edge_y -number_of_straps 1 \
  -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# The SRAM supplies are upright Metal4 stripes, so horizontal Metal5
# straps cross them and rise to the TopMetal1 straps above. Each net
# crosses the short VDD! stripes at least twice.
define_pdn_grid -name sram -macro -cells $sram_macros -voltage_domains CORE \
  -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_width \
  -pitch $macro_pitch -spacing [expr {$macro_pitch / 2 - $macro_width}] \
  -offset [expr {$macro_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# Every pad carries the core supplies along the pad row. Their pins are
# unhooked while the grid is built, so that it stays off the pad ring.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    foreach pin {vdd vss} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
}

pdngen
global_connect

# ----------------------------------------------------------------------
# Core supply pad straps
# ----------------------------------------------------------------------

# Depth counts outward from the core edge, along runs with the pad row.
# The ring has VDD inside and VSS outside. A VDD pad reaches the inner
# ring from its TopMetal2 pin, dropping to TopMetal1 under the VSS ring
# where that runs on TopMetal2. A VSS pad comes from its TopMetal1 pin.
set tech [ord::get_db_tech]
set tm1  [$tech findLayer TopMetal1]
set tm2  [$tech findLayer TopMetal2]
set via2 [$tech findLayer TopVia2]
set x0   [$core xMin]
set y0   [$core yMin]
set x1   [$core xMax]
set y1   [$core yMax]

# 28 um keeps the straps under the kit's 30 um width for unslotted top
# metal (Slt.c.TM1, Slt.c.TM2), which the 40 um straps of run r10 broke.
set pad_strap_width 28.0
set narrowest_strap 20.0
set jog_length      20.0
set tm2_clearance   5.0

proc to_dbu {value} {
  return [expr {10 * round($value * [[ord::get_db_block] getDbUnitsPerMicron] / 10.0)}]
}

proc side_rect {side along_lo along_hi depth_lo depth_hi} {
  global x0 y0 x1 y1
  switch $side {
    south { return [list $along_lo [expr {$y0 - $depth_hi}] $along_hi [expr {$y0 - $depth_lo}]] }
    north { return [list $along_lo [expr {$y1 + $depth_lo}] $along_hi [expr {$y1 + $depth_hi}]] }
    west  { return [list [expr {$x0 - $depth_hi}] $along_lo [expr {$x0 - $depth_lo}] $along_hi] }
    east  { return [list [expr {$x1 + $depth_lo}] $along_lo [expr {$x1 + $depth_hi}] $along_hi] }
  }
}

# TopVia2 arrays at 0.9 um cuts on a 1.96 um pitch
proc pad_via {wire rect} {
  global tm1 tm2 via2
  set block [ord::get_db_block]
  lassign $rect xl yl xh yh
  set cut     900
  set space   1060
  set columns [expr {($xh - $xl - 1100 + $space) / ($cut + $space)}]
  set rows    [expr {($yh - $yl - 1100 + $space) / ($cut + $space)}]
  set name    "pad_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::new_dbViaParams]
    $params setBottomLayer $tm1
    $params setCutLayer $via2
    $params setTopLayer $tm2
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure 500
    $params setYBottomEnclosure 500
    $params setXTopEnclosure 550
    $params setYTopEnclosure 550
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  # Where the grid generator already joined the two layers under the strap,
  # a second array would overlap its cuts (TV2.a and TV2.b in run r10).
  foreach net_name {VDD VSS} {
    foreach other [[$block findNet $net_name] getSWires] {
      foreach sbox [$other getWires] {
        if {![$sbox isVia] || [$sbox xMax] <= $xl || [$sbox xMin] >= $xh ||
            [$sbox yMax] <= $yl || [$sbox yMin] >= $yh} {
          continue
        }
        set shape_via [$sbox getTechVia]
        if {$shape_via eq "NULL"} {
          set shape_via [$sbox getBlockVia]
        }
        if {[[$shape_via getTopLayer] getName] eq "TopMetal2"} {
          return
        }
      }
    }
  }
  odb::dbSBox_create $wire $via [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}] STRIPE
}

# Grid shapes that a pad strap must keep clear of
set grid_shapes {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend grid_shapes [list $net_name [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set inner_near [to_dbu $ring_offset]
set inner_far  [to_dbu [expr {$ring_offset + $ring_width}]]
set outer_near [to_dbu [expr {$ring_offset + $ring_width + $ring_spacing}]]
set outer_far  [to_dbu [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]]
set jog        [to_dbu $jog_length]
set jog_near   [expr {$outer_far + $jog / 2}]
set clearance  [to_dbu $tm2_clearance]

foreach {net_name master_name pin_layer} {VDD sg13g2_IOPadVdd TopMetal2 VSS sg13g2_IOPadVss TopMetal1} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0} {
      set side west
    } elseif {[$box xMin] >= $x1} {
      set side east
    } elseif {[$box yMax] <= $y0} {
      set side south
    } else {
      set side north
    }
    set along_axis [expr {$side in {west east} ? 1 : 0}]

    # Pin shape nearest the core
    set pin_depth 0
    foreach geometry [[$inst findITerm [string tolower $net_name]] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne $pin_layer} {
        continue
      }
      switch $side {
        west  { set far [expr {$x0 - [$rect xMin]}] }
        east  { set far [expr {[$rect xMax] - $x1}] }
        south { set far [expr {$y0 - [$rect yMin]}] }
        north { set far [expr {[$rect yMax] - $y1}] }
      }
      if {$pin_depth == 0 || $far < $pin_depth} {
        set pin_depth $far
        set pin_lo [expr {$along_axis ? [$rect yMin] : [$rect xMin]}]
        set pin_hi [expr {$along_axis ? [$rect yMax] : [$rect xMax]}]
      }
    }

    # Strap pieces as layer, near depth and far depth
    if {$net_name eq "VSS"} {
      set pieces [list [list TopMetal1 $outer_near $pin_depth]]
      set vias [expr {$side in {north south} ? [list [list $outer_near $outer_far]] : {}}]
    } elseif {$side in {west east}} {
      set pieces [list [list TopMetal2 $inner_near $pin_depth]]
      set vias [list [list $inner_near $inner_far]]
    } else {
      set pieces [list [list TopMetal2 $jog_near $pin_depth] \
                       [list TopMetal1 $inner_near [expr {$jog_near + $jog}]]]
      set vias [list [list $jog_near [expr {$jog_near + $jog}]] [list $inner_near $inner_far]]
    }

    # Along the row, other-net grid shapes in the strap's path are blocked
    set blocked {}
    foreach piece $pieces {
      lassign $piece layer depth_lo depth_hi
      lassign [side_rect $side $pin_lo $pin_hi $depth_lo $depth_hi] xl yl xh yh
      foreach shape $grid_shapes {
        lassign $shape net layer_name sxl syl sxh syh
        if {$net eq $net_name || $layer_name ne $layer} {
          continue
        }
        if {$sxh + $clearance <= $xl || $sxl - $clearance >= $xh || $syh + $clearance <= $yl || $syl - $clearance >= $yh} {
          continue
        }
        if {$along_axis} {
          lappend blocked [list [expr {$syl - $clearance}] [expr {$syh + $clearance}]]
        } else {
          lappend blocked [list [expr {$sxl - $clearance}] [expr {$sxh + $clearance}]]
        }
      }
    }
    set best_lo $pin_lo
    set best_hi $pin_lo
    set start $pin_lo
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $pin_hi $pin_hi]]] {
      lassign $span lo hi
      if {min($lo, $pin_hi) - $start > $best_hi - $best_lo} {
        set best_lo $start
        set best_hi [expr {min($lo, $pin_hi)}]
      }
      set start [expr {max($start, $hi)}]
    }
    set width [expr {min($best_hi - $best_lo, [to_dbu $pad_strap_width])}]
    if {$width < [to_dbu $narrowest_strap]} {
      utl::error FLW 4 "No room for a strap from [$inst getName] to the core ring."
    }
    set along_lo [expr {(($best_lo + $best_hi) / 2 - $width / 2) / 10 * 10}]
    set along_hi [expr {$along_lo + $width}]

    foreach piece $pieces {
      lassign $piece layer depth_lo depth_hi
      odb::dbSBox_create $wire [$tech findLayer $layer] \
        {*}[side_rect $side $along_lo $along_hi $depth_lo $depth_hi] STRIPE
    }
    foreach span $vias {
      pad_via $wire [side_rect $side $along_lo $along_hi {*}$span]
    }
  }
}

write_db $::env(BUILD)/2_3_pdn.odb
