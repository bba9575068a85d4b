# ======================================================================
# handoff_read_lef.tcl    Chip abstract read back in OpenROAD
# ======================================================================

# openroad -exit with HANDOFF_LEF (the abstract) and HANDOFF_NOTCH (a
# file holding the notch box in um, x0 y0 x1 y1).

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster pearlite]
if {$master eq "NULL"} {
  puts "FAIL  no macro pearlite in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set signal 0
set supply 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply
  } else {
    incr signal
  }
}

# Obstructions by layer, and those that reach into the notch with their
# depth past its edge
set notch_file [open $::env(HANDOFF_NOTCH)]
lassign [read $notch_file] x0 y0 x1 y1
close $notch_file
set layers [dict create]
set in_notch 0
set reach 0.0
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
  set width  [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
  set height [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
  if {$width > 0 && $height > 0} {
    incr in_notch
    set reach [expr {max($reach, min($width, $height) / double($dbu))}]
    puts [format "NOTCH  %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

puts [format "LEF  macro %s  class %s  size %.3f %.3f  pins %d signal %d supply  obstructions %d on %d layers  %d in the notch reaching %.3f" \
  [$master getName] [$master getType] [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] $signal $supply \
  [llength [$master getObstructions]] [dict size $layers] $in_notch $reach]
