# ======================================================================
# unit_size.tcl    Hierarchical synthesis for the cell count by unit
# ======================================================================

# Usage: UNIT_SIZE_DIR=dir yosys -c scripts/unit_size.tcl
# The steps follow the ORFS synthesis of flow/config.mk, except that the
# units are not flattened (UNIT_SIZE_FLAT=1 flattens them for comparison)
# and the typical library is mapped.

yosys -import

set root     [file normalize [file dirname [info script]]/..]
set out      $::env(UNIT_SIZE_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set srams    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
file mkdir $out

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Cells, pads and SRAMs as black boxes
proc read_cells {} {
  global liberty platform sram_dir srams
  read_liberty -overwrite -setattr liberty_cell -lib $liberty
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach sram $srams {
    read_liberty -overwrite -setattr liberty_cell -lib $sram_dir/${sram}_typ_1p20V_25C.lib
  }
}

# Generic synthesis, then registers and logic on the cells of the flow
proc map_cells {top args} {
  global liberty platform out
  synth -top $top {*}$args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  chformal -remove
  delete t:\$print
  opt -purge
  techmap -map $platform/cells_latch.v

  set dont_use {}
  foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*} {
    lappend dont_use -dont_use $cell
  }
  dfflibmap -liberty $liberty {*}$dont_use
  opt
  setundef -zero
  abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use \
    -constr $out/abc.constr -D 8474

  splitnets
  opt_clean -purge
  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
  check -assert -mapped
}

# ----------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------

set blackboxes {}
foreach sram $srams {
  lappend blackboxes --blackboxed-module $sram
}

read_cells
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --threads 2 --top pearlite {*}$blackboxes \
  {*}[lsort [glob $root/rtl/*.sv]] $platform/cells_clkgate.v
setattr -unset init
hierarchy -check -top pearlite

if {[info exists ::env(UNIT_SIZE_FLAT)] && $::env(UNIT_SIZE_FLAT)} {
  map_cells pearlite -flatten
} else {
  map_cells pearlite
}

tee -q -o $out/unit_size_stat.txt stat -liberty $liberty
write_json $out/unit_size.json
write_verilog -noattr $out/unit_size.v

# ----------------------------------------------------------------------
# Crossing match alone by depth
# ----------------------------------------------------------------------

foreach depth {6 8 12} {
  design -reset
  read_cells
  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top crossing_match \
    -G CROSS_DEPTH=$depth $root/rtl/crossing_match.sv $root/rtl/clock_gate.sv
  setattr -unset init
  hierarchy -check -top crossing_match
  map_cells crossing_match
  write_json $out/crossing_match_$depth.json
}
