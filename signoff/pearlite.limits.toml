# ----------------------------------------------------------------------
# pearlite.limits.toml    Sign-off limits of the Pearlite-L0T chip
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3

# Signals stay on Metal1 to Metal5, but the chip's ports are its bond
# pads on TopMetal2, which the routing item would count as signal wires.
# The signal layer target is therefore measured by the project's own
# layer check on the final database.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["beam"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["standalone"]
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
uncertainty_ns = [0.05, 0.30]
period_ns      = 40.0

[[timing.clock]]
name      = "clk_beam"
modes     = ["beam", "standalone"]
period_ns = 8.474

[[timing.clock]]
name      = "clk_core"
modes     = ["beam"]
period_ns = 8.474

[[timing.clock]]
name      = "clk_core"
modes     = ["standalone"]
period_ns = 10.0

[[timing.clock]]
name      = "clk_local"
modes     = ["beam", "standalone"]
period_ns = 10.0

[[timing.clock]]
name      = "clk_local"
modes     = ["shift"]
period_ns = 40.0

[[timing.clock]]
name      = "tx_clk_div"
modes     = ["beam"]
period_ns = 16.948

[[timing.clock]]
name      = "tx_clk_div"
modes     = ["standalone"]
period_ns = 20.0

[[timing.clock]]
name      = "tx_clk"
modes     = ["beam"]
period_ns = 16.948

[[timing.clock]]
name      = "tx_clk"
modes     = ["standalone"]
period_ns = 20.0

[[timing.clock]]
name      = "rx_clk"
modes     = ["beam", "standalone"]
period_ns = 10.0

[[timing.clock]]
name      = "spi_sck"
modes     = ["beam", "standalone"]
period_ns = 100.0

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# receive bus, against rx_clk at its pad
[[timing.port]]
name     = ["rx_data*", "rx_valid"]
modes    = ["beam", "standalone"]
input_ns = [1.0, 4.5]
against  = "pin"

# transmit bus, 45% of the tx_clk period, against tx_clk at its pad
[[timing.port]]
name      = ["tx_data*", "tx_valid"]
modes     = ["beam"]
output_ns = [0.8, 7.627]
against   = "pin"

[[timing.port]]
name      = ["tx_data*", "tx_valid"]
modes     = ["standalone"]
output_ns = [0.8, 9.0]
against   = "pin"

# SPI mode 0, half-cycle paths, against spi_sck at its pad
[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["beam", "standalone"]
input_ns = [0.0, 20.0]
against  = "pin"

[[timing.port]]
name      = ["spi_miso"]
modes     = ["beam", "standalone"]
output_ns = [0.0, 20.0]
against   = "pin"

# scan data and enable, against clk_local at its pad
[[timing.port]]
name     = ["scan_in*", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 10.0]
against  = "pin"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
against   = "pin"

# board drivers and loads
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_link_accept_pct"
min    = 100

[[goal]]
figure = "bench_crossing_interval_cycles"
max    = 2.0

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------

# pad-limited die, 3,200 um square
[[goal]]
figure = "die_area_um2"
max    = 10240000

# bounding box of the L-shaped core at 52% starting utilization, 2,293 um square
[[goal]]
figure = "core_area_um2"
max    = 5260000
