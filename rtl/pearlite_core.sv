// ======================================================================
// pearlite_core.sv    Core of the quadrant coincidence trigger
// ======================================================================

module pearlite_core (
    input  logic        rx_clk,
    input  logic        rx_valid,
    input  logic [23:0] rx_data,

    output logic        tx_clk,
    output logic        tx_valid,
    output logic [23:0] tx_data,

    input  logic        clk_beam,
    input  logic        clk_local,
    input  logic        rst_n,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // ==================================================================
    // Nets
    // ==================================================================

    // Clocks and resets
    logic             clk_core;
    logic             core_rst_n;
    logic             beam_active;
    logic             rx_tree_clk;
    logic             rx_rst_n;
    logic             rx_count_rst_n;
    logic             spi_tree_clk;
    logic             tx_tree_clk;
    logic             clock_select;
    logic             link_reset;
    logic             clear;

    // Register requests
    logic             read_request;
    logic             write_request;
    logic [6:0]       request_address;
    logic [15:0]      request_data;
    logic [15:0]      read_data;

    // Configuration
    logic [3:0]       flag_enable;
    logic [7:0]       multiplicity_threshold;
    logic [6:0]       ring_window;
    logic [6:0]       latency;
    logic [15:0]      tot_max;
    logic [3:0]       bin_shift;
    logic [15:0]      pairing_timeout;
    logic [15:0]      match_expiry;
    logic [3:0][15:0] match_window;

    // Link words
    logic             accept_enable;
    logic             word_valid;
    logic [23:0]      word_data;
    logic             word_event;
    logic [15:0]      lost_count;

    // Steered edges
    logic [3:0]       edge_valid;
    logic [3:0][4:0]  edge_channel;
    logic [3:0]       edge_type;
    logic [3:0][15:0] edge_time;

    // Sweep
    logic [8:0]       sweep_slot;
    logic             sweep_read;
    logic             sweep_clear;
    logic [8:0]       sweep_address;
    logic [3:0][31:0] ring_data;
    logic             primitive_valid;
    logic [23:0]      primitive_data;
    logic             initializing;
    logic             reference_locked;
    logic             realign_event;

    // Slew table access
    logic [3:0]       slew_request;
    logic             slew_write;
    logic [8:0]       slew_address;
    logic [15:0]      slew_write_data;
    logic [3:0]       slew_done;
    logic [3:0][15:0] slew_read_data;

    // Quadrant events
    logic [3:0]       hit_event;
    logic [3:0]       orphan_event;
    logic [3:0]       timeout_event;
    logic [3:0]       crossing_event;
    logic [3:0]       late_event;
    logic [3:0]       hit_overflow_event;

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // ==================================================================
    // Clocks, resets and register port
    // ==================================================================

    clock_unit u_clock_unit (
        .clk_beam       (clk_beam),
        .clk_local      (clk_local),
        .rx_clk         (rx_clk),
        .spi_sck        (spi_sck),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .clock_select   (clock_select),
        .link_reset     (link_reset),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .beam_active    (beam_active),
        .rx_tree_clk    (rx_tree_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_count_rst_n (rx_count_rst_n),
        .spi_tree_clk   (spi_tree_clk),
        .tx_tree_clk    (tx_tree_clk),
        .tx_clk         (tx_clk)
    );

    spi_slave u_spi (
        .spi_clk         (spi_tree_clk),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .clock_select    (clock_select),
        .clk             (clk_core),
        .core_rst_n      (core_rst_n),
        .read_request    (read_request),
        .write_request   (write_request),
        .request_address (request_address),
        .request_data    (request_data),
        .read_data       (read_data)
    );

    register_file u_registers (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .read_request           (read_request),
        .write_request          (write_request),
        .request_address        (request_address),
        .request_data           (request_data),
        .read_data              (read_data),
        .beam_active            (beam_active),
        .initializing           (initializing),
        .reference_locked       (reference_locked),
        .flag_enable            (flag_enable),
        .multiplicity_threshold (multiplicity_threshold),
        .ring_window            (ring_window),
        .latency                (latency),
        .tot_max                (tot_max),
        .bin_shift              (bin_shift),
        .pairing_timeout        (pairing_timeout),
        .match_expiry           (match_expiry),
        .match_window           (match_window),
        .link_reset             (link_reset),
        .clear                  (clear),
        .word_event             (word_event),
        .lost_count             (lost_count),
        .primitive_event        (primitive_valid),
        .realign_event          (realign_event),
        .hit_event              (hit_event),
        .orphan_event           (orphan_event),
        .timeout_event          (timeout_event),
        .crossing_event         (crossing_event),
        .late_event             (late_event),
        .hit_overflow_event     (hit_overflow_event),
        .slew_request           (slew_request),
        .slew_write             (slew_write),
        .slew_address           (slew_address),
        .slew_write_data        (slew_write_data),
        .slew_done              (slew_done),
        .slew_read_data         (slew_read_data)
    );

    // ==================================================================
    // Link and steering
    // ==================================================================

    // The link reset also clears the read side of the link FIFO
    link_receiver u_link (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (link_reset),
        .rx_clk         (rx_tree_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_count_rst_n (rx_count_rst_n),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .accept_enable  (accept_enable),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_event     (word_event),
        .lost_count     (lost_count)
    );

    edge_steer u_steer (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .edge_valid_0   (edge_valid[0]),
        .edge_channel_0 (edge_channel[0]),
        .edge_type_0    (edge_type[0]),
        .edge_time_0    (edge_time[0]),
        .edge_valid_1   (edge_valid[1]),
        .edge_channel_1 (edge_channel[1]),
        .edge_type_1    (edge_type[1]),
        .edge_time_1    (edge_time[1]),
        .edge_valid_2   (edge_valid[2]),
        .edge_channel_2 (edge_channel[2]),
        .edge_type_2    (edge_type[2]),
        .edge_time_2    (edge_time[2]),
        .edge_valid_3   (edge_valid[3]),
        .edge_channel_3 (edge_channel[3]),
        .edge_type_3    (edge_type[3]),
        .edge_time_3    (edge_time[3])
    );

    // ==================================================================
    // Quadrants
    // ==================================================================

    quadrant u_quadrant_0 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .edge_valid         (edge_valid[0]),
        .edge_channel       (edge_channel[0]),
        .edge_type          (edge_type[0]),
        .edge_time          (edge_time[0]),
        .tot_max            (tot_max),
        .bin_shift          (bin_shift),
        .pairing_timeout    (pairing_timeout),
        .match_window       (match_window[0]),
        .match_expiry       (match_expiry),
        .ring_window        (ring_window),
        .sweep_slot         (sweep_slot),
        .sweep_read         (sweep_read),
        .sweep_clear        (sweep_clear),
        .sweep_address      (sweep_address),
        .ring_data          (ring_data[0]),
        .slew_request       (slew_request[0]),
        .slew_write         (slew_write),
        .slew_address       (slew_address),
        .slew_write_data    (slew_write_data),
        .slew_done          (slew_done[0]),
        .slew_read_data     (slew_read_data[0]),
        .hit_event          (hit_event[0]),
        .orphan_event       (orphan_event[0]),
        .timeout_event      (timeout_event[0]),
        .crossing_event     (crossing_event[0]),
        .late_event         (late_event[0]),
        .hit_overflow_event (hit_overflow_event[0])
    );

    quadrant u_quadrant_1 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .edge_valid         (edge_valid[1]),
        .edge_channel       (edge_channel[1]),
        .edge_type          (edge_type[1]),
        .edge_time          (edge_time[1]),
        .tot_max            (tot_max),
        .bin_shift          (bin_shift),
        .pairing_timeout    (pairing_timeout),
        .match_window       (match_window[1]),
        .match_expiry       (match_expiry),
        .ring_window        (ring_window),
        .sweep_slot         (sweep_slot),
        .sweep_read         (sweep_read),
        .sweep_clear        (sweep_clear),
        .sweep_address      (sweep_address),
        .ring_data          (ring_data[1]),
        .slew_request       (slew_request[1]),
        .slew_write         (slew_write),
        .slew_address       (slew_address),
        .slew_write_data    (slew_write_data),
        .slew_done          (slew_done[1]),
        .slew_read_data     (slew_read_data[1]),
        .hit_event          (hit_event[1]),
        .orphan_event       (orphan_event[1]),
        .timeout_event      (timeout_event[1]),
        .crossing_event     (crossing_event[1]),
        .late_event         (late_event[1]),
        .hit_overflow_event (hit_overflow_event[1])
    );

    quadrant u_quadrant_2 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .edge_valid         (edge_valid[2]),
        .edge_channel       (edge_channel[2]),
        .edge_type          (edge_type[2]),
        .edge_time          (edge_time[2]),
        .tot_max            (tot_max),
        .bin_shift          (bin_shift),
        .pairing_timeout    (pairing_timeout),
        .match_window       (match_window[2]),
        .match_expiry       (match_expiry),
        .ring_window        (ring_window),
        .sweep_slot         (sweep_slot),
        .sweep_read         (sweep_read),
        .sweep_clear        (sweep_clear),
        .sweep_address      (sweep_address),
        .ring_data          (ring_data[2]),
        .slew_request       (slew_request[2]),
        .slew_write         (slew_write),
        .slew_address       (slew_address),
        .slew_write_data    (slew_write_data),
        .slew_done          (slew_done[2]),
        .slew_read_data     (slew_read_data[2]),
        .hit_event          (hit_event[2]),
        .orphan_event       (orphan_event[2]),
        .timeout_event      (timeout_event[2]),
        .crossing_event     (crossing_event[2]),
        .late_event         (late_event[2]),
        .hit_overflow_event (hit_overflow_event[2])
    );

    quadrant u_quadrant_3 (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .edge_valid         (edge_valid[3]),
        .edge_channel       (edge_channel[3]),
        .edge_type          (edge_type[3]),
        .edge_time          (edge_time[3]),
        .tot_max            (tot_max),
        .bin_shift          (bin_shift),
        .pairing_timeout    (pairing_timeout),
        .match_window       (match_window[3]),
        .match_expiry       (match_expiry),
        .ring_window        (ring_window),
        .sweep_slot         (sweep_slot),
        .sweep_read         (sweep_read),
        .sweep_clear        (sweep_clear),
        .sweep_address      (sweep_address),
        .ring_data          (ring_data[3]),
        .slew_request       (slew_request[3]),
        .slew_write         (slew_write),
        .slew_address       (slew_address),
        .slew_write_data    (slew_write_data),
        .slew_done          (slew_done[3]),
        .slew_read_data     (slew_read_data[3]),
        .hit_event          (hit_event[3]),
        .orphan_event       (orphan_event[3]),
        .timeout_event      (timeout_event[3]),
        .crossing_event     (crossing_event[3]),
        .late_event         (late_event[3]),
        .hit_overflow_event (hit_overflow_event[3])
    );

    // ==================================================================
    // Coincidence and transmit
    // ==================================================================

    coincidence u_coincidence (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .clear                  (clear),
        .word_valid             (word_valid),
        .word_slot              (word_data[15:8]),
        .beam_active            (beam_active),
        .ring_window            (ring_window),
        .latency                (latency),
        .flag_enable            (flag_enable),
        .multiplicity_threshold (multiplicity_threshold),
        .sweep_slot             (sweep_slot),
        .sweep_read             (sweep_read),
        .sweep_clear            (sweep_clear),
        .sweep_address          (sweep_address),
        .ring_data_0            (ring_data[0]),
        .ring_data_1            (ring_data[1]),
        .ring_data_2            (ring_data[2]),
        .ring_data_3            (ring_data[3]),
        .primitive_valid        (primitive_valid),
        .primitive_data         (primitive_data),
        .accept_enable          (accept_enable),
        .initializing           (initializing),
        .reference_locked       (reference_locked),
        .realign_event          (realign_event)
    );

    tx_output u_tx (
        .clk             (clk_core),
        .tx_clk_div      (tx_tree_clk),
        .rst_n           (core_rst_n),
        .primitive_valid (primitive_valid),
        .primitive_data  (primitive_data),
        .tx_valid        (tx_valid),
        .tx_data         (tx_data)
    );

endmodule
