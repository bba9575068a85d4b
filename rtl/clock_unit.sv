// ======================================================================
// clock_unit.sv    Core clock mux, tx divider, scan muxes, resets
// ======================================================================

module clock_unit (
    input  logic clk_beam,
    input  logic clk_local,
    input  logic rx_clk,
    input  logic spi_sck,
    input  logic rst_n,
    input  logic scan_mode,

    input  logic clock_select,
    input  logic link_reset,

    output logic clk_core,
    output logic core_rst_n,
    output logic beam_active,

    output logic rx_tree_clk,
    output logic rx_rst_n,
    output logic rx_count_rst_n,

    output logic spi_tree_clk,

    output logic tx_tree_clk,
    output logic tx_clk
);

    logic beam_running;
    logic rx_reset_request_n;
    logic tx_divider;
    logic tx_clk_div;

    // ==================================================================
    // Core clock
    // ==================================================================

    clock_mux_glitch_free u_core_clock_mux (
        .clk_beam     (clk_beam),
        .clk_local    (clk_local),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .select       (clock_select),
        .clk_core     (clk_core),
        .beam_running (beam_running)
    );

    reset_synchronizer u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (core_rst_n)
    );

    synchronizer u_beam_active_sync (
        .clk      (clk_core),
        .rst_n    (core_rst_n),
        .data_in  (beam_running),
        .data_out (beam_active)
    );

    // ==================================================================
    // Receive clock
    // ==================================================================

    clock_scan_mux u_rx_scan_mux (
        .clk_functional (rx_clk),
        .clk_scan       (clk_local),
        .scan_mode      (scan_mode),
        .clk_out        (rx_tree_clk)
    );

    // The soft link reset is held off in scan mode, so that shifting the core
    // registers cannot reset the receive side.
    assign rx_reset_request_n = rst_n & ~(link_reset & ~scan_mode);

    reset_synchronizer u_rx_reset_sync (
        .clk        (rx_tree_clk),
        .rst_n      (rx_reset_request_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (rx_rst_n)
    );

    // The lost word count takes the chip reset alone, so that it stays a
    // continuous Gray count across link resets.
    reset_synchronizer u_rx_count_reset_sync (
        .clk        (rx_tree_clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (rx_count_rst_n)
    );

    // ==================================================================
    // SPI clock
    // ==================================================================

    clock_scan_mux u_spi_scan_mux (
        .clk_functional (spi_sck),
        .clk_scan       (clk_local),
        .scan_mode      (scan_mode),
        .clk_out        (spi_tree_clk)
    );

    // ==================================================================
    // Transmit clock
    // ==================================================================

    // Held at zero in reset, so the forwarded tx_clk stays low
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_divider <= 1'b0;
        end else begin
            tx_divider <= ~tx_divider;
        end
    end

    sg13g2_buf_2 u_tx_div_buffer (
        .A (tx_divider),
        .X (tx_clk_div)
    );

    clock_scan_mux u_tx_scan_mux (
        .clk_functional (tx_clk_div),
        .clk_scan       (clk_local),
        .scan_mode      (scan_mode),
        .clk_out        (tx_tree_clk)
    );

    sg13g2_buf_2 u_tx_clock_buffer (
        .A (tx_tree_clk),
        .X (tx_clk)
    );

endmodule
