# ----------------------------------------------------------------------
# pearlite.common.toml    Sign-off settings shared by every layout of the
#                         Pearlite-L0T chip
# ----------------------------------------------------------------------

# Included by pearlite.toml (release 1.3), which names the files that it
# judges. pearlite-eco1.toml (release 1.1) and pearlite-1.0.toml include it
# at the commits of those releases.

include = "signoff/pearlite.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# The pad cells take their I/O supply from the same corner.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "beam"
sdc  = ["sdc/beam.sdc"]

[[mode]]
name = "standalone"
sdc  = ["sdc/standalone.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# In scan mode the tester drives and samples the functional data ports
# against clk_local, as it does the scan ports. rst_n stays asynchronous.
[[timing.port]]
name     = ["rx_data*", "rx_valid", "spi_mosi", "spi_cs_n"]
modes    = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["tx_data*", "tx_valid"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# In functional use the scan inputs are bounded as crossings, and their
# input delay is 0.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["beam", "standalone"]
input_ns = [0.0, 0.0]

# spi_miso leaves a falling-edge register, and the tester strobes it late.
[[timing.port]]
name      = ["spi_miso"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# The glitch-free mux's own registers (enable synchronizers, activity
# detectors, reset synchronizers) run on the source clock pads ahead of
# the mux that they steer, so they are clocked some 1.3 ns before the
# registers behind the tree. In shift mode their one port path is scan_en
# into SCE, with about 24 ns of setup slack.
[[timing.offset]]
name   = ["u_core.u_clock_unit.u_core_clock_mux.*"]
reason = "glitch-free mux registers clocked from the source clock pads ahead of the mux, by design; their only port path in shift mode is scan_en into SCE"

[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_valid/pad", "u_pad_spi_miso/pad", "g_pad_tx_data*/pad", "g_pad_scan_out*/pad"]
reason = "the board load of 10 pF lies above the pad's 2.6 pF Liberty limit and within its delay tables"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The chain outputs are read in shift mode alone. In functional use the
# last register of each chain reaches its scan_out port across clocks.
[[crossing]]
scheme = "other"
from   = ["u_core.*"]
to     = ["scan_out*"]
modes  = ["beam", "standalone"]
reason = "scan chain outputs, read by the tester in shift mode only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_link.u_fifo.write_*", "u_core.u_link.u_fifo.read_*", "u_core.u_link.lost_*"]
reason = "link FIFO pointers and the lost word count cross in Gray code"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_link.u_fifo.storage*"]
reason = "a FIFO word is read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.read_toggle", "u_core.u_spi.write_toggle"]
reason = "SPI read and write requests are toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.request_address*", "u_core.u_spi.request_data*"]
reason = "address and write data are held while their request toggle crosses"

[[crossing]]
scheme = "other"
from   = ["u_core.u_registers.read_data*"]
to     = ["u_core.u_spi.output_shift*"]
reason = "read data settle within a few core cycles of the request at the 8th rising edge of spi_sck and are loaded at the 16th falling edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_unit.u_core_clock_mux.beam_running"]
to     = ["u_core.u_clock_unit.u_beam_active_sync.*"]
reason = "beam status for the STATUS register"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_clock_unit.u_core_clock_mux.beam_running", "u_core.u_clock_unit.u_core_clock_mux.local_enable"]
gated_by = ["u_core.u_spi.clock_select"]
reason   = "glitch-free mux handshake: each enable synchronizer takes the other side's enable, gated by CLOCK_SELECT"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core.u_spi.clock_select"]
gated_by = ["u_core.u_clock_unit.u_core_clock_mux.beam_running", "u_core.u_clock_unit.u_core_clock_mux.local_enable"]
reason   = "CLOCK_SELECT enters both sides of the glitch-free mux and the select synchronizers of the activity detectors"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clock_unit.u_core_clock_mux.beam_toggle", "u_core.u_clock_unit.u_core_clock_mux.local_toggle"]
reason = "activity toggles of the two clock sources"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clock_unit.u_core_clock_mux.beam_idle_cycles*", "u_core.u_clock_unit.u_core_clock_mux.local_idle_cycles*"]
reason = "a stopped source has its enable synchronizer cleared by the detector on the other side"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_registers.link_reset*"]
modes  = ["beam", "standalone"]
reason = "the soft link reset is released through the receive reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["beam", "standalone"]
reason = "spi_sck runs only inside a transaction, which starts at least 100 ns after rst_n rises, so the SPI slave takes rst_n unsynchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["beam", "standalone"]
reason = "the chip reset is released through a synchronizer in every free-running domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds rst_n steady while it shifts and captures"

# ----------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"
