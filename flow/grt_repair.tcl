# ======================================================================
# grt_repair.tcl    Electrical repair at global route
# ======================================================================

# Sourced by route.tcl between global_route -start_incremental and
# -end_incremental, with global-route parasitics.

# Slew and capacitance
# The placement estimate took 74 fF for the 430 um net into
# u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6], which routed at 136 fF with
# maximum RC and reached that pin at 0.620 ns against its own limit of
# 0.595 ns (run r12). The global route gives the real lengths and
# detours, and the margin covers coupling and the slow corner's RC.
set_max_transition 0.75 [current_design]
repair_design -slew_margin 25 -cap_margin 25
