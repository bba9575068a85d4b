# ======================================================================
# handoff_read_liberty.tcl    Chip timing model read back in OpenSTA
# ======================================================================

# sta -no_init -exit with HANDOFF_LIBERTY (the model), HANDOFF_CORNER
# (slow, typ or fast), HANDOFF_WORK (a folder for the wrapper) and, to
# time the port paths, HANDOFF_PORTS=1. The model is instantiated in a
# wrapper and timed with the board conditions of beam mode.

source [file join [file dirname [info script]] handoff_ports.tcl]

set model $::env(HANDOFF_LIBERTY)
set work  $::env(HANDOFF_WORK)
file mkdir $work

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner($::env(HANDOFF_CORNER)).lib
read_liberty $model

set cells [get_lib_cells */pearlite]
if {[llength $cells] != 1} {
  puts "FAIL  [llength $cells] cells named pearlite in $model"
  exit 1
}

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------

set scalars {}
array set bus_range {}
foreach pin [get_lib_pins -of_objects $cells] {
  set name [get_full_name $pin]
  set name [string range $name [string last / $name]+1 end]
  set direction($name) [get_property $pin direction]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    lappend bus_range($bus) $bit
  } else {
    lappend scalars $name
  }
}

set lines {}
set connections {}
foreach name $scalars {
  if {[info exists bus_range($name)]} {
    set bits [lsort -integer $bus_range($name)]
    lappend lines "  $direction($name) \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } else {
    lappend lines "  $direction($name) $name;"
  }
  lappend connections ".$name\($name\)"
}
set wrapper [open $work/handoff_wrapper.v w]
puts $wrapper "module handoff_wrapper ([join $scalars {, }]);"
puts $wrapper [join $lines "\n"]
puts $wrapper "  pearlite u_chip ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_verilog $work/handoff_wrapper.v
link_design handoff_wrapper

set edges [concat {*}[get_timing_edges -of_objects [get_cells u_chip]]]
set bits [expr {[llength [array names direction]] - [array size bus_range]}]
puts [format "MODEL  ports %d  buses %d  arcs %d" $bits [array size bus_range] [llength $edges]]
if {[llength $edges] == 0} {
  puts "FAIL  no timing arc in $model"
  exit 1
}

# ----------------------------------------------------------------------
# Port paths in beam mode
# ----------------------------------------------------------------------

# The port constraints of sdc/functional.tcl and sdc/environment.tcl in
# beam mode. The clocks reach the model pins directly, whose arcs hold
# the latency inside the chip.
if {[info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS)} {
  create_clock -name clk_beam  -period 8.474 [get_ports clk_beam]
  create_clock -name clk_local -period 10.0  [get_ports clk_local]
  create_clock -name rx_clk    -period 10.0  [get_ports rx_clk]
  create_clock -name spi_sck   -period 100.0 [get_ports spi_sck]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.25 [all_clocks]
  set_clock_uncertainty -hold  0.05 [all_clocks]

  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 10.0 [all_outputs]

  set_input_delay -clock rx_clk -max 4.5 [get_ports {rx_valid rx_data[*]}]
  set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_valid rx_data[*]}]
  set_input_delay -clock spi_sck -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sck -clock_fall -min 0.0  [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]
  set_output_delay -clock spi_sck -min 0.0  [get_ports spi_miso]

  report_port_checks model
}
