# ----------------------------------------------------------------------
# pearlite-eco1.toml    Sign-off configuration of the Pearlite-L0T chip
#                       after ECO 1, release 1.1 (make signoff_1_1 at 7bdb0b8)
# ----------------------------------------------------------------------

# ECO 1 redraws the wiring of SRAM input nets on release 1.0's final
# database (eco/eco1_jumpers.txt): a metal-only change. Everything but the
# files that it judges and the frozen comparison is release 1.0's.

include = "signoff/pearlite.common.toml"

[vars]
build = "build/pearlite"

[files]
synth = "$build/1_synth.v"
odb   = "$build/7_eco1.odb"
gds   = "$build/7_eco1.gds"

# What must not change against release 1.0's final database: the logic,
# the ports and their pins and order, the outline, the clock tree, every
# base layer (the same cells in the same places), and the wires, vias and
# fill of the metal layers that the change leaves alone. The wiring of the
# redrawn nets alone differs, on Metal2 to Metal4 and Via2 and Via3.
[frozen]
start  = "$build/6_final.odb"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal1", "Via1", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
max    = 3
