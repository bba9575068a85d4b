# ======================================================================
# place.tcl    Timing-driven placement and electrical repair
# ======================================================================

set_thread_count 4
source $::env(FLOW_DIR)/liberty.tcl
read_db $::env(BUILD)/2_3_pdn.odb
read_sdc [file join $::env(FLOW_DIR) .. sdc beam.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

# The beam constraints hold scan_en and scan_mode at 0, and the resizer
# leaves a constant net alone. Released here, the scan_mode loads get
# buffers. The scan enable stays held: the scan stage builds its tree.
unset_case_analysis [get_ports scan_mode]

# Signals stay on Metal1 to Metal5, and Metal1 carries only cell pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set place_density 0.60
global_placement -density $place_density -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

# The scan enable and wide-fanout control nets are buffered here, before
# the clock trees, with the beam constraints.
# The flow repairs to a slew of 0.75 ns, well inside the libraries' limits
# (2.5 ns at the slow corner): in run r10, single-strength cells driving
# 100 to 250 fF of routed wire at 1 to 1.7 ns slew made most of the
# 0.49 ns setup miss. This limit is the flow's and not the design's SDC.
set_max_transition 0.75 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(BUILD)/3_place.odb
