# ======================================================================
# extract.tcl    Parasitic extraction of a routed database
# ======================================================================

# Run as a session of its own, because extract_parasitics drops the
# router's patch wires from the database it works on: a database written
# after it broke the minimum area rule 18,800 times (run r11). The
# parasitics are written at nominal RC, and scaled by 1.12 and 0.88 for
# the maximum and minimum RC of the slow and fast corners.
#
#   EXTRACT_DB=routed.odb EXTRACT_DIR=folder openroad -exit extract.tcl

set_thread_count [expr {[info exists ::env(EXTRACT_THREADS)] ? $::env(EXTRACT_THREADS) : 4}]
read_db $::env(EXTRACT_DB)

# The kit's extraction rules for OpenRCX
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file exists $rules]} {
  utl::error FLW 31 "No extraction rules at $rules."
}

# Cut resistances of the technology LEF (20 ohm for Via1 to Via4), as
# sign-off takes them
set cut_resistance [dict create]
set lef_file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set layer ""
set is_cut 0
while {[gets $lef_file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set is_cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set is_cut 1
  } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set is_cut 0
  }
}
close $lef_file
if {[dict size $cut_resistance] < 6} {
  utl::error FLW 32 "Cut resistances not found in the technology LEF: $cut_resistance"
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "Cut resistances from the technology LEF: $cut_resistance"

# A copy of a SPEF with its capacitance unit scaled
proc write_scaled_spef {raw spef scale} {
  set input  [open $raw]
  set output [open $spef w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  if {!$found} {
    utl::error FLW 33 "No capacitance unit in $raw."
  }
  fcopy $input $output
  close $input
  close $output
}

set folder $::env(EXTRACT_DIR)
file mkdir $folder
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $folder/nominal.spef
write_scaled_spef $folder/nominal.spef $folder/slow.spef 1.12
write_scaled_spef $folder/nominal.spef $folder/fast.spef 0.88
puts "Parasitics in $folder: nominal.spef, slow.spef (x1.12), fast.spef (x0.88)"
