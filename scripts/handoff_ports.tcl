# ======================================================================
# handoff_ports.tcl    Port paths compared between model and layout
# ======================================================================

# Each entry: port, report_checks option, path type and label. The
# transmit bus has no arc in the model and is listed for the record.
set port_checks {
  rx_data[0] -from max setup
  rx_data[0] -from min hold
  spi_mosi   -from max setup
  spi_mosi   -from min hold
  spi_miso   -to   max output_max
  spi_miso   -to   min output_min
  tx_data[0] -to   max output_max
  tx_data[0] -to   min output_min
}

proc worst_slack {port option delay} {
  set paths [find_timing_paths $option [get_ports $port] -path_delay $delay]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_port_checks {source} {
  global port_checks
  foreach {port option delay label} $port_checks {
    puts [format "PORT  %-10s %-10s %-10s %s" $port $label $source [worst_slack $port $option $delay]]
  }
}
