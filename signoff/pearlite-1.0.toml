# ----------------------------------------------------------------------
# pearlite-1.0.toml    Sign-off configuration of the Pearlite-L0T chip,
#                      release 1.0's layout (make signoff_1_0 at d79a780)
# ----------------------------------------------------------------------

include = "signoff/pearlite.common.toml"

[vars]
build = "build/pearlite"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"
