# ----------------------------------------------------------------------
# pearlite.toml    Sign-off configuration of the Pearlite-L0T chip,
#                  release 1.3's final database before ECO 2
# ----------------------------------------------------------------------

# Release 1.3 is built from the RTL with the low-power clock tree and
# route of flow/lowpower, which release 1.2 introduced. make signoff runs
# signoff/pearlite-eco2.toml, which judges the views after ECO 2 with the
# same limits and compares them with this configuration's database.

include = "signoff/pearlite.common.toml"

[vars]
build = "build/pearlite-1.3"

[files]
synth = "build/pearlite/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# Bench workload power at the typical corner in beam mode, 10% under
# release 1.1's 92.2 mW, with the clock network's share beside it
[[goal]]
figure = "power_mw"
max    = 83.0

[[goal]]
figure = "clock_power_mw"
