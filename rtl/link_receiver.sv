// ======================================================================
// link_receiver.sv    Link input registers, FIFO and word events
// ======================================================================

module link_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        rx_count_rst_n,
    input  logic        rx_valid,
    input  logic [23:0] rx_data,

    input  logic        accept_enable,
    output logic        word_valid,
    output logic [23:0] word_data,
    output logic        word_event,
    output logic [15:0] lost_count
);

    logic        input_valid;
    logic [23:0] input_data;
    logic        fifo_full;
    logic        fifo_valid;
    logic [23:0] fifo_data;

    // Wide enough that a long stop of clk_core cannot wrap the count
    localparam int LOST_WIDTH = 16;

    logic [LOST_WIDTH-1:0] lost_binary;
    logic [LOST_WIDTH-1:0] lost_binary_next;
    logic [LOST_WIDTH-1:0] lost_gray;
    logic [LOST_WIDTH-1:0] lost_gray_synced;
    logic [LOST_WIDTH-1:0] lost_synced_binary;
    logic [LOST_WIDTH-1:0] lost_reported;
    logic [2:0]            accept_history;

    // ==================================================================
    // Receive side
    // ==================================================================

    // Input registers
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            input_valid <= 1'b0;
            input_data  <= '0;
        end else begin
            input_valid <= rx_valid;
            input_data  <= rx_data;
        end
    end

    // Lost word count. Only the chip reset clears it, so that it runs on in
    // Gray code through a link reset (the receive side loses nothing while
    // it is held in that reset).
    assign lost_binary_next = lost_binary + 1'b1;

    always_ff @(posedge rx_clk or negedge rx_count_rst_n) begin
        if (!rx_count_rst_n) begin
            lost_binary <= '0;
            lost_gray   <= '0;
        end else if (input_valid && fifo_full) begin
            lost_binary <= lost_binary_next;
            lost_gray   <= lost_binary_next ^ (lost_binary_next >> 1);
        end
    end

    link_fifo #(
        .WIDTH (24)
    ) u_fifo (
        .write_clk     (rx_clk),
        .write_rst_n   (rx_rst_n),
        .write_request (input_valid),
        .write_data    (input_data),
        .write_full    (fifo_full),
        .read_clk      (clk),
        .read_rst_n    (rst_n),
        .read_clear    (clear),
        .read_valid    (fifo_valid),
        .read_data     (fifo_data)
    );

    // ==================================================================
    // Core side
    // ==================================================================

    // Word output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data  <= '0;
        end else begin
            word_valid <= fifo_valid & accept_enable;
            if (fifo_valid) begin
                word_data <= fifo_data;
            end
        end
    end

    assign word_event = word_valid;

    // Lost word report
    for (genvar bit_index = 0; bit_index < LOST_WIDTH; bit_index++) begin : g_lost_count_sync
        synchronizer u_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .data_in  (lost_gray[bit_index]),
            .data_out (lost_gray_synced[bit_index])
        );
    end

    always_comb begin
        for (int bit_index = 0; bit_index < LOST_WIDTH; bit_index++) begin
            lost_synced_binary[bit_index] = ^(lost_gray_synced >> bit_index);
        end
    end

    // Each cycle passes every loss that the synchronized count shows beyond
    // those already passed, so a count that ran ahead while clk_core stood
    // still is passed in one cycle. A loss reaches this register two or
    // three cycles after it took place on the receive side, so it is passed
    // when the core accepted words two or three cycles before: a loss from
    // before a pipeline reset is counted, and one from inside the reset or
    // its initialization pass is not.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_history <= '0;
            lost_reported  <= '0;
            lost_count     <= '0;
        end else begin
            accept_history <= {accept_history[1:0], accept_enable};
            lost_reported  <= lost_synced_binary;
            if (accept_history[2] || accept_history[1]) begin
                lost_count <= lost_synced_binary - lost_reported;
            end else begin
                lost_count <= '0;
            end
        end
    end

endmodule
