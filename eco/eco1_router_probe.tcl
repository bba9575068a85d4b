# ======================================================================
# eco1_router_probe.tcl    A detailed route started in a fresh session
# ======================================================================
#
# Not part of the flow. Probes whether the detailed router, started in a
# new session on a routed database, leaves the routing alone, which would
# let an ECO reroute only the nets that it changes. Run on ECO 1's database
# (run r22 in runs/runs.rst) it kept the routing of all but 95 of 87,141
# nets: it wrote the three redrawn nets in another order of statements,
# dropped the TAPER of 21 clock nets with a non-default rule and rerouted
# 71, and it ended with 193 Metal1 to Metal3 spacing violations that its
# later passes did not mend.
# ECO 1 is therefore drawn (eco1.py) and no router runs on it.
#
#   PROBE_DB=build/pearlite/7_eco1.odb PROBE_DIR=folder openroad -exit eco/eco1_router_probe.tcl
#
# writes PROBE_DIR/after_drt.odb, after_drt.def and drc.rpt.

set_thread_count 4
read_db $::env(PROBE_DB)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set start [clock seconds]
detailed_route -output_drc $::env(PROBE_DIR)/drc.rpt -verbose 1
puts "Detailed route in a fresh session: [expr {[clock seconds] - $start}] s"
write_db $::env(PROBE_DIR)/after_drt.odb
write_def $::env(PROBE_DIR)/after_drt.def
