# ----------------------------------------------------------------------
# pearlite.toml    Sign-off configuration of the Pearlite-L0T chip,
#                  release 1.3 after ECO 2 (make signoff)
# ----------------------------------------------------------------------

# Release 1.3 is built from the RTL with the low-power clock tree and
# route of flow/lowpower, which release 1.2 introduced. ECO 2 then redraws
# the wiring of the nets in eco/eco2_jumpers.txt on its final database: a
# metal-only change. This configuration judges the views after the ECO
# and compares them with the final database before it ([frozen]).

include = "signoff/pearlite.common.toml"

[vars]
build = "build/pearlite-1.3"

[files]
synth = "build/pearlite/1_synth.v"
odb   = "$build/7_eco2.odb"
gds   = "$build/7_eco2.gds"

# What must not change against release 1.3's final database: the logic,
# the ports and their pins and order, the outline, the clock tree, every
# base layer (the same cells in the same places), and the wires, vias and
# fill of the metal layers that the change leaves alone. The wiring of the
# redrawn nets alone differs, on Metal4, Via4 and Metal5.
[frozen]
start  = "$build/6_final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Bench workload power at the typical corner in beam mode, 10% under
# release 1.1's 92.2 mW, with the clock network's share beside it
[[goal]]
figure = "power_mw"
max    = 83.0

[[goal]]
figure = "clock_power_mw"

# Goals on the frozen figures: a metal-only change of the nets in the
# patch file and nothing else.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1
