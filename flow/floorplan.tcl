# ======================================================================
# floorplan.tcl    Die, pad ring, L-shaped core and SRAM placement
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}

read_verilog $::env(BUILD)/1_synth.v
link_design pearlite

# ----------------------------------------------------------------------
# Mapper buffers
# ----------------------------------------------------------------------

# Every flop without a reset has its RESET_B tied high, and one tie cell
# drove some 11,000 pins. Each load gets its own tie cell, which placement
# puts beside it. This comes before buffer removal, as a tie may drive a
# buffer.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 0 [get_lib_pins */$tie]
}

# ABC leaves a buffer after most gates. They go before the core is sized,
# except the kit buffers that define and forward the transmit clock.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_buf*" {u_core.u_clock_unit.u_tx_*}]
remove_buffers

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set die_size    3200
set pad_depth   140
set corner_size 180
set slot_width  80
set halo        40

# Every flop counts at its scan twin's area, since all of them are
# replaced before the grid is built.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed: the L is three quarters of a square of side S,
# which the first synthesis set at 52% utilization (1,267,576 um2 of
# cells with scan and 783,838 um2 of macros). Later netlists only report
# their utilization against it.
set side 2293.5

foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set half_x [expr {round($side * $dbu / 2.0 / $site_width) * $site_width}]
set half_y [expr {round($side * $dbu / 2.0 / $row_height) * $row_height}]
set centre [expr {$die_size * $dbu / 2}]
set x0 [expr {round(double($centre - $half_x) / $site_width) * $site_width}]
set y0 [expr {round(double($centre - $half_y) / $row_height) * $row_height}]
set xm [expr {$x0 + $half_x}]
set ym [expr {$y0 + $half_y}]
set x1 [expr {$xm + $half_x}]
set y1 [expr {$ym + $half_y}]

set l_area [expr {3.0 * $half_x * $half_y / ($dbu * $dbu)}]
puts [format "Core bounding box %.2f x %.2f um, L area %.0f um2" \
  [expr {2.0 * $half_x / $dbu}] [expr {2.0 * $half_y / $dbu}] $l_area]
puts [format "Cells with scan %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# ----------------------------------------------------------------------
# Die and L-shaped core
# ----------------------------------------------------------------------

set outline {}
foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $ym $xm $ym $xm $y1 $x0 $y1] {
  lappend outline [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
initialize_floorplan \
  -die_area [list 0 0 $die_size 0 $die_size $die_size 0 $die_size] \
  -core_area $outline \
  -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $corner_size
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset $pad_depth

# A signal pad is the pad cell on its port's net, a supply pad is named.
# A bus split into bits has escaped port names.
set pad_rows   {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
set slot_start [expr {$pad_depth + $corner_size}]
set order_file [open $::env(FLOW_DIR)/pin_order.txt]
foreach line [split [read $order_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side slot name
  if {$name eq "filler"} {
    continue
  }
  set pad NULL
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$port ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
  } else {
    set pad [$block findInst u_pad_$name]
  }
  if {$pad eq "NULL"} {
    utl::error FLW 1 "No pad cell for $name in the pin order."
  }
  place_pad -row [dict get $pad_rows $side] \
    -location [expr {$slot_start + $slot * $slot_width}] [$pad getName]
}
close $order_file

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
                sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# ----------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------

# The routing blockage reaches out to the pad row, so that the core ring
# and the straps stop short of the monitor's whole corner.
set pad_inner [expr {($die_size - $slot_start) * $dbu}]
create_blockage -region [list [ord::dbu_to_microns $xm] [ord::dbu_to_microns $ym] \
                              [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $xm $ym $pad_inner $pad_inner
  }
}

# ----------------------------------------------------------------------
# SRAM placement
# ----------------------------------------------------------------------

# Rings stand along horizontal core edges and slew tables beside their
# ring or in their tile. Every pin edge faces the tile logic, with a band
# of logic between facing pin edges.
set pin_band 200

foreach inst [$block getInsts] {
  if {[regexp {u_quadrant_([0-3])[./]u_(ring|slew)[./]u_sram$} [$inst getName] -> quadrant kind]} {
    set sram($kind$quadrant) $inst
    set width($kind)  [[$inst getMaster] getWidth]
    set height($kind) [[$inst getMaster] getHeight]
  }
}
if {[array size sram] != 8} {
  utl::error FLW 2 "Found [array size sram] of the eight SRAMs."
}

set margin  [expr {$halo * $dbu}]
set band    [expr {$pin_band * $dbu}]
set slew_q0 [expr {$y1 - $height(ring) - 2 * $margin - $band - $height(slew)}]

set sram_place [list \
  ring0 R0 [expr {$xm - $width(ring)}]                            [expr {$y1 - $height(ring)}] \
  slew0 MX [expr {$xm - $width(slew)}]                            $slew_q0 \
  slew1 R0 [expr {$xm - $width(slew)}]                            [expr {$slew_q0 - 2 * $margin - $height(slew)}] \
  ring1 MX $x0                                                    $y0 \
  ring2 MX [expr {$xm + $margin}]                                 $y0 \
  slew2 R0 [expr {$xm + $margin}]                                 [expr {$y0 + $height(ring) + 2 * $margin + $band}] \
  ring3 R0 [expr {$x1 - $width(slew) - $margin - $width(ring)}]   [expr {$ym - $height(ring)}] \
  slew3 R0 [expr {$x1 - $width(slew)}]                            [expr {$ym - $height(slew)}]]

# Positions are rounded down onto the site and row grid.
foreach {key orient x y} $sram_place {
  set x [expr {$x / $site_width * $site_width}]
  set y [expr {$y / $row_height * $row_height}]
  place_macro -macro_name [$sram($key) getName] -orientation $orient -exact \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $sram($key) setPlacementStatus FIRM
}

cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(BUILD)/2_1_floorplan.odb
