// ======================================================================
// register_file.sv    Configuration, status, counters and slew access
// ======================================================================

module register_file (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             read_request,
    input  logic             write_request,
    input  logic [6:0]       request_address,
    input  logic [15:0]      request_data,
    output logic [15:0]      read_data,

    input  logic             beam_active,
    input  logic             initializing,
    input  logic             reference_locked,

    output logic [3:0]       flag_enable,
    output logic [7:0]       multiplicity_threshold,
    output logic [6:0]       ring_window,
    output logic [6:0]       latency,
    output logic [15:0]      tot_max,
    output logic [3:0]       bin_shift,
    output logic [15:0]      pairing_timeout,
    output logic [15:0]      match_expiry,
    output logic [3:0][15:0] match_window,

    output logic             link_reset,
    output logic             clear,

    input  logic             word_event,
    input  logic [15:0]      lost_count,
    input  logic             primitive_event,
    input  logic             realign_event,
    input  logic [3:0]       hit_event,
    input  logic [3:0]       orphan_event,
    input  logic [3:0]       timeout_event,
    input  logic [3:0]       crossing_event,
    input  logic [3:0]       late_event,
    input  logic [3:0]       hit_overflow_event,

    output logic [3:0]       slew_request,
    output logic             slew_write,
    output logic [8:0]       slew_address,
    output logic [15:0]      slew_write_data,
    input  logic [3:0]       slew_done,
    input  logic [3:0][15:0] slew_read_data
);

    // ==================================================================
    // Register map
    // ==================================================================

    localparam logic [15:0] DEVICE_ID = 16'h4C30;

    localparam logic [6:0] ADDRESS_ID                     = 7'h00;
    localparam logic [6:0] ADDRESS_STATUS                 = 7'h01;
    localparam logic [6:0] ADDRESS_SOFT_RESET             = 7'h03;
    localparam logic [6:0] ADDRESS_FLAG_ENABLE            = 7'h04;
    localparam logic [6:0] ADDRESS_MULTIPLICITY_THRESHOLD = 7'h05;
    localparam logic [6:0] ADDRESS_RING_WINDOW            = 7'h06;
    localparam logic [6:0] ADDRESS_LATENCY                = 7'h07;
    localparam logic [6:0] ADDRESS_TOT_MAX                = 7'h08;
    localparam logic [6:0] ADDRESS_BIN_SHIFT              = 7'h09;
    localparam logic [6:0] ADDRESS_PAIRING_TIMEOUT        = 7'h0A;
    localparam logic [6:0] ADDRESS_MATCH_EXPIRY           = 7'h0B;
    localparam logic [6:0] ADDRESS_MATCH_WINDOW           = 7'h0C;
    localparam logic [6:0] ADDRESS_SLEW_ADDRESS           = 7'h10;
    localparam logic [6:0] ADDRESS_SLEW_DATA              = 7'h11;
    localparam logic [6:0] ADDRESS_LINK_COUNTERS          = 7'h20;
    localparam logic [6:0] ADDRESS_QUADRANT_COUNTERS      = 7'h30;

    localparam int LINK_COUNTERS     = 4;
    localparam int QUADRANT_COUNTERS = 6;

    logic                         access_read;
    logic                         access_write;
    logic [6:0]                   access_address;
    logic [15:0]                  access_data;

    logic [15:0]                  register_view [128];
    logic [15:0]                  read_value;

    logic [3:0]                   link_reset_cycles;
    logic [3:0]                   clear_cycles;
    logic                         counter_clear;

    logic [LINK_COUNTERS-1:0]     link_events;
    logic [15:0]                  link_lost_count;
    logic [QUADRANT_COUNTERS-1:0] quadrant_events [4];
    logic [15:0]                  link_counter [LINK_COUNTERS];
    logic [15:0]                  quadrant_counter [4][QUADRANT_COUNTERS];

    logic [10:0]                  slew_pointer;
    logic [1:0]                   slew_quadrant;
    logic                         slew_busy;
    logic                         slew_reading;
    logic                         slew_access;
    logic                         slew_finished;

    // ==================================================================
    // Request capture
    // ==================================================================

    // The SPI slave holds address and data while its request crosses, and
    // they are captured once, in the request cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read    <= 1'b0;
            access_write   <= 1'b0;
            access_address <= 7'd0;
            access_data    <= 16'd0;
        end else begin
            access_read  <= read_request;
            access_write <= write_request;
            if (read_request || write_request) begin
                access_address <= request_address;
                access_data    <= request_data;
            end
        end
    end

    // ==================================================================
    // Configuration registers
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_enable            <= 4'hF;
            multiplicity_threshold <= 8'h08;
            ring_window            <= 7'h64;
            latency                <= 7'h28;
            tot_max                <= 16'h0400;
            bin_shift              <= 4'h6;
            pairing_timeout        <= 16'h03E8;
            match_expiry           <= 16'h0800;
            match_window           <= {4{16'h0080}};
        end else if (access_write) begin
            case (access_address)
                ADDRESS_FLAG_ENABLE:            flag_enable            <= access_data[3:0];
                ADDRESS_MULTIPLICITY_THRESHOLD: multiplicity_threshold <= access_data[7:0];
                ADDRESS_RING_WINDOW:            ring_window            <= access_data[6:0];
                ADDRESS_LATENCY:                latency                <= access_data[6:0];
                ADDRESS_TOT_MAX:                tot_max                <= access_data;
                ADDRESS_BIN_SHIFT:              bin_shift              <= access_data[3:0];
                ADDRESS_PAIRING_TIMEOUT:        pairing_timeout        <= access_data;
                ADDRESS_MATCH_EXPIRY:           match_expiry           <= access_data;
                ADDRESS_MATCH_WINDOW + 7'd0:    match_window[0]        <= access_data;
                ADDRESS_MATCH_WINDOW + 7'd1:    match_window[1]        <= access_data;
                ADDRESS_MATCH_WINDOW + 7'd2:    match_window[2]        <= access_data;
                ADDRESS_MATCH_WINDOW + 7'd3:    match_window[3]        <= access_data;
                default: ;
            endcase
        end
    end

    // ==================================================================
    // Soft resets
    // ==================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset        <= 1'b0;
            link_reset_cycles <= 4'd0;
            clear             <= 1'b0;
            clear_cycles      <= 4'd0;
            counter_clear     <= 1'b0;
        end else begin
            counter_clear <= access_write && (access_address == ADDRESS_SOFT_RESET) && access_data[2];

            if (access_write && (access_address == ADDRESS_SOFT_RESET) && access_data[0]) begin
                link_reset        <= 1'b1;
                link_reset_cycles <= 4'd0;
            end else if (link_reset) begin
                link_reset_cycles <= link_reset_cycles + 4'd1;
                if (link_reset_cycles == 4'd15) begin
                    link_reset <= 1'b0;
                end
            end

            if (access_write && (access_address == ADDRESS_SOFT_RESET) && access_data[1]) begin
                clear        <= 1'b1;
                clear_cycles <= 4'd0;
            end else if (clear) begin
                clear_cycles <= clear_cycles + 4'd1;
                if (clear_cycles == 4'd15) begin
                    clear <= 1'b0;
                end
            end
        end
    end

    // ==================================================================
    // Event counters
    // ==================================================================

    // Events take one transport register, because they come from every tile.
    // The lost word report brings the number of losses seen in one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_events     <= '0;
            link_lost_count <= '0;
            for (int q = 0; q < 4; q++) begin
                quadrant_events[q] <= '0;
            end
        end else begin
            link_events     <= {realign_event, primitive_event, lost_count != 16'd0, word_event};
            link_lost_count <= lost_count;
            for (int q = 0; q < 4; q++) begin
                quadrant_events[q] <= {hit_overflow_event[q], late_event[q], crossing_event[q],
                                       timeout_event[q], orphan_event[q], hit_event[q]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < LINK_COUNTERS; index++) begin
                link_counter[index] <= 16'd0;
            end
            for (int q = 0; q < 4; q++) begin
                for (int index = 0; index < QUADRANT_COUNTERS; index++) begin
                    quadrant_counter[q][index] <= 16'd0;
                end
            end
        end else begin
            for (int index = 0; index < LINK_COUNTERS; index++) begin
                if (counter_clear) begin
                    link_counter[index] <= 16'd0;
                end else if (link_events[index] && (index == 1)) begin
                    link_counter[index] <= link_counter[index] + link_lost_count;
                end else if (link_events[index]) begin
                    link_counter[index] <= link_counter[index] + 16'd1;
                end
            end
            for (int q = 0; q < 4; q++) begin
                for (int index = 0; index < QUADRANT_COUNTERS; index++) begin
                    if (counter_clear) begin
                        quadrant_counter[q][index] <= 16'd0;
                    end else if (quadrant_events[q][index]) begin
                        quadrant_counter[q][index] <= quadrant_counter[q][index] + 16'd1;
                    end
                end
            end
        end
    end

    // ==================================================================
    // Slew table port
    // ==================================================================

    assign slew_quadrant = slew_pointer[10:9];
    assign slew_access   = (access_read || access_write) && (access_address == ADDRESS_SLEW_DATA);
    assign slew_finished = slew_busy && slew_done[slew_quadrant];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slew_pointer    <= 11'd0;
            slew_busy       <= 1'b0;
            slew_reading    <= 1'b0;
            slew_request    <= 4'd0;
            slew_write      <= 1'b0;
            slew_address    <= 9'd0;
            slew_write_data <= 16'd0;
        end else begin
            slew_request <= 4'd0;

            if (access_write && (access_address == ADDRESS_SLEW_ADDRESS)) begin
                slew_pointer <= access_data[10:0];
            end else if (slew_finished) begin
                slew_pointer[8:0] <= slew_pointer[8:0] + 9'd1;
            end

            if (slew_access && !slew_busy) begin
                slew_request[slew_quadrant] <= 1'b1;
                slew_write                  <= access_write;
                slew_address                <= slew_pointer[8:0];
                slew_write_data             <= access_data;
                slew_busy                   <= 1'b1;
                slew_reading                <= access_read;
            end else if (slew_finished) begin
                slew_busy <= 1'b0;
            end
        end
    end

    // ==================================================================
    // Read data
    // ==================================================================

    always_comb begin
        for (int index = 0; index < 128; index++) begin
            register_view[index] = 16'd0;
        end

        register_view[ADDRESS_ID]                     = DEVICE_ID;
        register_view[ADDRESS_STATUS]                 = {13'd0, reference_locked, initializing, beam_active};
        register_view[ADDRESS_FLAG_ENABLE]            = {12'd0, flag_enable};
        register_view[ADDRESS_MULTIPLICITY_THRESHOLD] = {8'd0, multiplicity_threshold};
        register_view[ADDRESS_RING_WINDOW]            = {9'd0, ring_window};
        register_view[ADDRESS_LATENCY]                = {9'd0, latency};
        register_view[ADDRESS_TOT_MAX]                = tot_max;
        register_view[ADDRESS_BIN_SHIFT]              = {12'd0, bin_shift};
        register_view[ADDRESS_PAIRING_TIMEOUT]        = pairing_timeout;
        register_view[ADDRESS_MATCH_EXPIRY]           = match_expiry;
        register_view[ADDRESS_SLEW_ADDRESS]           = {5'd0, slew_pointer};

        for (int q = 0; q < 4; q++) begin
            register_view[ADDRESS_MATCH_WINDOW + 7'(q)] = match_window[q];
        end

        for (int index = 0; index < LINK_COUNTERS; index++) begin
            register_view[ADDRESS_LINK_COUNTERS + 7'(index)] = link_counter[index];
        end

        for (int q = 0; q < 4; q++) begin
            for (int index = 0; index < QUADRANT_COUNTERS; index++) begin
                register_view[ADDRESS_QUADRANT_COUNTERS + 7'(8 * q + index)] = quadrant_counter[q][index];
            end
        end
    end

    assign read_value = register_view[access_address];

    // Table reads answer when the quadrant returns the entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else if (slew_finished && slew_reading) begin
            read_data <= slew_read_data[slew_quadrant];
        end else if (access_read && (access_address != ADDRESS_SLEW_DATA)) begin
            read_data <= read_value;
        end
    end

endmodule
