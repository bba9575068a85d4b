// ======================================================================
// pearlite_tb.sv    Self-checking top-level testbench of Pearlite-L0T
// ======================================================================

`timescale 1ns / 1ps

module pearlite_tb;

    // ------------------------------------------------------------------
    // Sizes and timing
    // ------------------------------------------------------------------

    localparam int LINK_DEPTH    = 16384;
    localparam int CONTROL_DEPTH = 1024;
    localparam int EXPECT_DEPTH  = 4096;
    localparam int ERROR_PRINTS  = 25;

    localparam real RX_PHASE     = 3.0;
    localparam real RX_HALF      = 5.0;
    localparam real SPI_HALF     = 50.0;
    localparam real CS_HOLD      = 50.0;

    // Two rising edges of clk_local for the local reset synchronizer and two falling edges for
    // the local enable, so clk_core starts at the fourth. Two clk_core edges for the core reset
    // synchronizer, and the divider toggles at the next.
    localparam int  TX_START_EDGES = 6;

    // control opcodes, as written by the case generator
    localparam int OP_END             = 0;
    localparam int OP_SPI_WRITE       = 1;
    localparam int OP_SPI_READ        = 2;
    localparam int OP_RESET           = 3;
    localparam int OP_BEAM_CLOCK      = 4;
    localparam int OP_LOCAL_PERIOD    = 5;
    localparam int OP_TX_ACTIVITY     = 6;
    localparam int OP_BEAM_PERIOD     = 7;
    localparam int OP_PHASE           = 8;
    localparam int OP_WINDOW_SCAN     = 9;
    localparam int OP_SLOW_SWITCH     = 10;
    localparam int OP_FIGURE_ACCEPT   = 11;
    localparam int OP_FIGURE_INTERVAL = 12;
    localparam int OP_FIGURE_TIME     = 13;
    localparam int OP_SPI_PARTIAL     = 14;
    localparam int OP_TRAFFIC_WINDOW  = 15;
    localparam int OP_WATCHDOG        = 16;
    localparam int OP_READ_SUM        = 17;

    // ------------------------------------------------------------------
    // Chip ports
    // ------------------------------------------------------------------

    logic        rx_clk;
    logic        rx_valid;
    logic [23:0] rx_data;
    wire         tx_clk;
    wire         tx_valid;
    wire  [23:0] tx_data;
    logic        clk_beam;
    logic        clk_local;
    logic        rst_n;
    logic        spi_sck;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        scan_en;
    logic        scan_mode;
    logic [3:0]  scan_in;
    wire  [3:0]  scan_out;

    pearlite dut (
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .clk_beam  (clk_beam),
        .clk_local (clk_local),
        .rst_n     (rst_n),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------
    // Run selection and files
    // ------------------------------------------------------------------

    string test_name;
    string stem;
    int    seed;
    real   beam_period;
    real   beam_nominal;
    real   local_period;

    logic [31:0]  link_memory    [LINK_DEPTH];
    logic [127:0] control_memory [CONTROL_DEPTH];
    logic [47:0]  expect_memory  [EXPECT_DEPTH];
    int           expect_count;

    int  errors;
    int  checks;
    bit  monitors_on;
    bit  files_loaded;

    initial begin
        errors = 0;
        checks = 0;
        monitors_on = 1'b0;
        files_loaded = 1'b0;
        beam_period = 8.474;
        local_period = 10.0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            stem = $sformatf("%s_%0d", test_name, seed);
        else
            stem = test_name;
        void'($value$plusargs("period_ns=%f", beam_period));
        beam_nominal = beam_period;

        for (int index = 0; index < LINK_DEPTH; index++)
            link_memory[index] = 32'hFFFF_FFFF;
        for (int index = 0; index < CONTROL_DEPTH; index++)
            control_memory[index] = '0;
        for (int index = 0; index < EXPECT_DEPTH; index++)
            expect_memory[index] = '1;
        $readmemh({"tests/cases/", stem, ".link.hex"}, link_memory);
        $readmemh({"tests/cases/", stem, ".control.hex"}, control_memory);
        $readmemh({"tests/cases/", stem, ".expect.hex"}, expect_memory);
        expect_count = 0;
        while (expect_count < EXPECT_DEPTH && expect_memory[expect_count] != 48'hFFFF_FFFF_FFFF)
            expect_count++;
        $display("run %s: clk_beam %0.3f ns, %0d expected primitives", stem, beam_period, expect_count);
        if (control_memory[0] == '0) begin
            $display("FAIL no control file for run %s", stem);
            errors++;
        end
        files_loaded = 1'b1;
    end

    // ------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("%t FAIL %s", $realtime, message);
        else if (errors == ERROR_PRINTS + 1)
            $display("%t further failures are counted only", $realtime);
    endfunction

    function automatic void pass(string message);
        checks++;
        $display("%t check %s ok", $realtime, message);
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    bit beam_run;

    initial begin
        beam_run = 1'b1;
        clk_beam = 1'b0;
        forever begin
            if (beam_run) begin
                #(beam_period / 2.0) clk_beam = 1'b1;
                #(beam_period / 2.0) clk_beam = 1'b0;
            end else begin
                @(beam_run);
            end
        end
    end

    initial begin
        clk_local = 1'b0;
        forever begin
            #(local_period / 2.0) clk_local = 1'b1;
            #(local_period / 2.0) clk_local = 1'b0;
        end
    end

    real local_rise_time;

    initial local_rise_time = -1.0;

    always @(posedge clk_local)
        local_rise_time = $realtime;

    longint rx_edge;

    initial begin
        rx_clk = 1'b0;
        rx_edge = -1;
        #(RX_PHASE);
        forever begin
            rx_clk = 1'b1;
            rx_edge++;
            #(RX_HALF) rx_clk = 1'b0;
            #(RX_HALF);
        end
    end

    // ------------------------------------------------------------------
    // Link driver
    // ------------------------------------------------------------------

    // Entries: {delta, word}; delta 0 skips 254 cycles; delta FF starts a run of boundary words
    // {FF, delta, length} followed by the time of its first word. Words that the bench makes
    // itself wait in a queue and fill free cycles.
    longint      words_sent;
    logic [23:0] injected [$];

    initial begin : link_driver
        int          pointer;
        longint      previous;
        longint      next_cycle;
        logic [23:0] next_word;
        bit          done;
        int          run_left;
        int          run_index;
        logic [15:0] run_time;
        logic [31:0] entry;

        rx_valid = 1'b0;
        rx_data = '0;
        words_sent = 0;
        wait (files_loaded);
        pointer = 0;
        previous = -1;
        done = 1'b0;
        run_left = 0;
        run_index = 0;
        run_time = '0;
        next_cycle = -1;
        next_word = '0;

        forever begin
            // next word of the file
            if (next_cycle < 0 && run_left > 0) begin
                next_cycle = previous + 1;
                next_word = {(run_index % 2 == 0) ? 7'h6F : 7'h7F, 1'b1,
                             16'(run_time + 16'((run_index * 1024) / 100))};
                run_index++;
                run_left--;
            end
            while (!done && next_cycle < 0) begin
                entry = link_memory[pointer];
                if (entry == 32'hFFFF_FFFF) begin
                    done = 1'b1;
                end else if (entry[31:24] == 8'h00) begin
                    previous += 254;
                    pointer++;
                end else if (entry[31:24] == 8'hFF) begin
                    run_time = link_memory[pointer + 1][15:0];
                    run_left = int'(entry[15:0]) - 1;
                    run_index = 1;
                    next_cycle = previous + longint'(entry[23:16]);
                    next_word = {7'h6F, 1'b1, run_time};
                    pointer += 2;
                end else begin
                    next_cycle = previous + longint'(entry[31:24]);
                    next_word = entry[23:0];
                    pointer++;
                end
            end

            // word for the coming rising edge, set 1 ns after the one before
            @(posedge rx_clk);
            #1;
            if (next_cycle >= 0 && next_cycle == rx_edge + 1) begin
                rx_valid = 1'b1;
                rx_data = next_word;
                previous = next_cycle;
                next_cycle = -1;
                words_sent++;
            end else if (injected.size() > 0) begin
                rx_valid = 1'b1;
                rx_data = injected.pop_front();
                words_sent++;
            end else begin
                rx_valid = 1'b0;
                rx_data = 24'($urandom);
            end
            if (next_cycle >= 0 && next_cycle <= rx_edge)
                fail($sformatf("link word for rx_clk cycle %0d came too late", next_cycle));
        end
    end

    // ------------------------------------------------------------------
    // Transmit monitor and primitive scoreboard
    // ------------------------------------------------------------------

    int          head;
    int          matched;
    int          received;
    int          tx_edges;
    bit          capture;
    logic [23:0] captured [$];

    function automatic bit well_formed(logic [23:0] candidate);
        logic [3:0] present;
        int         number;
        bit         diagonal;
        present = candidate[3:0];
        number = $countones(present);
        diagonal = (present[0] && present[2]) || (present[1] && present[3]);
        return present != 4'd0 && candidate[4] == (number == 1) && candidate[5] == (number >= 2)
               && candidate[6] == diagonal;
    endfunction

    function automatic real deadline_of(int index);
        return real'(expect_memory[index][47:28]) * 64.0;
    endfunction

    function automatic void receive(logic [23:0] candidate);
        int search;
        received++;
        if (!well_formed(candidate))
            fail($sformatf("primitive %06h has flags that do not match its present mask", candidate));

        // next expected entry, optional entries may be passed over
        search = head;
        while (search < expect_count && expect_memory[search][23:0] != candidate
               && expect_memory[search][27:24] == 4'd1 && search < head + 64)
            search++;
        if (search < expect_count && expect_memory[search][23:0] == candidate) begin
            matched++;
            if (expect_memory[search][47:28] != 0 && $realtime > deadline_of(search))
                fail($sformatf("primitive %06h left at %0.0f ns, after its deadline %0.0f ns",
                               candidate, $realtime, deadline_of(search)));
            head = search + 1;
            return;
        end

        // a mandatory entry stands in the way: look a little further to tell loss from corruption
        search = head;
        while (search < expect_count && search < head + 8 && expect_memory[search][23:0] != candidate)
            search++;
        if (search < expect_count && expect_memory[search][23:0] == candidate) begin
            for (int index = head; index < search; index++)
                if (expect_memory[index][27:24] == 4'd0)
                    fail($sformatf("primitive %06h expected, not seen before %06h",
                                   expect_memory[index][23:0], candidate));
            matched++;
            head = search + 1;
        end else if (head < expect_count) begin
            fail($sformatf("primitive %06h received, %06h expected", candidate, expect_memory[head][23:0]));
        end else begin
            fail($sformatf("primitive %06h received after the last expected one", candidate));
        end
    endfunction

    initial begin
        capture = 1'b0;
        head = 0;
        matched = 0;
        received = 0;
        tx_edges = 0;
    end

    always @(posedge tx_clk) begin
        tx_edges <= tx_edges + 1;
    end

    // Sampled mid-cycle, which in a zero-delay simulation equals the board's
    // sample at the next rising edge and avoids a race with the launch edge
    always @(negedge tx_clk) begin
        if (monitors_on && tx_valid) begin
            if (capture)
                captured.push_back(tx_data);
            else
                receive(tx_data);
        end
    end

    // tx_valid and tx_data change after the rising edge of tx_clk, never while it is low
    int transmit_phase_faults;

    initial transmit_phase_faults = 0;

    always @(tx_valid or tx_data) begin
        if (monitors_on && rst_n && tx_clk === 1'b0) begin
            transmit_phase_faults++;
            if (transmit_phase_faults == 1)
                fail("tx_valid or tx_data changed while tx_clk is low");
        end
    end

    // deadlines of mandatory primitives
    initial begin
        wait (files_loaded);
        forever begin
            #200;
            for (int index = head; index < expect_count && index < head + 64; index++) begin
                if (expect_memory[index][27:24] == 4'd0) begin
                    if (expect_memory[index][47:28] != 0 && $realtime > deadline_of(index) + 100.0) begin
                        fail($sformatf("primitive %06h not seen by its deadline %0.0f ns",
                                       expect_memory[index][23:0], deadline_of(index)));
                        head = index + 1;
                    end
                    break;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // SPI master, mode 0, 32-bit frames
    // ------------------------------------------------------------------

    bit spi_busy;
    logic [15:0] stored [16];

    task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                             input int bits, output logic [15:0] read_data, output bit miso_fault);
        logic [31:0] frame;
        frame = {write, address, 8'h00, write ? data : 16'h0000};
        read_data = '0;
        miso_fault = 1'b0;
        spi_busy = 1'b1;
        spi_cs_n = 1'b0;
        spi_mosi = frame[31];
        for (int bit_index = 0; bit_index < bits; bit_index++) begin
            #(SPI_HALF) spi_sck = 1'b1;
            if (bit_index >= 16 && !write)
                read_data = {read_data[14:0], spi_miso};
            else if (spi_miso !== 1'b0)
                miso_fault = 1'b1;
            #(SPI_HALF) spi_sck = 1'b0;
            if (bit_index < 31)
                spi_mosi = frame[30 - bit_index];
        end
        #(CS_HOLD) spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_busy = 1'b0;
    endtask

    task automatic spi_command(input logic [127:0] entry);
        int          opcode;
        logic [7:0]  flags;
        logic [15:0] address;
        logic [15:0] b;
        logic [15:0] low;
        logic [15:0] high;
        logic [15:0] value;
        logic [15:0] mask;
        bit          miso_fault;
        opcode = int'(entry[79:72]);
        flags = entry[71:64];
        address = entry[63:48];
        b = entry[47:32];
        low = entry[31:16];
        high = entry[15:0];

        if (opcode == OP_SPI_WRITE) begin
            spi_frame(1'b1, address[6:0], b, 32, value, miso_fault);
        end else if (opcode == OP_SPI_PARTIAL) begin
            spi_frame(1'b1, address[6:0], b, int'(low), value, miso_fault);
            pass($sformatf("SPI write of %04h to %02h cut after %0d bits", b, address, low));
        end else begin
            spi_frame(1'b0, address[6:0], 16'h0000, 32, value, miso_fault);
            mask = (b == 16'h0000) ? 16'hFFFF : b;
            value = value & mask;
            if (flags[1])
                stored[flags[7:4]] = value;
            if (!flags[0]) begin
                if (value >= low && value <= high)
                    pass($sformatf("read %02h = %04h, expected %04h..%04h (mask %04h)", address, value, low,
                                   high, mask));
                else
                    fail($sformatf("read %02h = %04h, expected %04h..%04h (mask %04h)", address, value, low,
                                   high, mask));
            end else begin
                $display("%t read %02h = %04h", $realtime, address, value);
            end
        end
        if (miso_fault)
            fail($sformatf("spi_miso not low outside read data in a transaction to %02h", address));
    endtask

    // spi_miso must stay low while spi_cs_n is high, and during rst_n low
    initial begin
        wait (files_loaded);
        #50;
        forever begin
            @(posedge clk_local);
            if (spi_cs_n && spi_miso !== 1'b0)
                fail("spi_miso not low while spi_cs_n is high");
        end
    end

    // ------------------------------------------------------------------
    // Ring acceptance window
    // ------------------------------------------------------------------

    localparam logic [6:0] WINDOW_VERTICAL   = 7'h20;
    localparam logic [6:0] WINDOW_HORIZONTAL = 7'h33;
    localparam real        WINDOW_GRID       = 3200.0;

    // One crossing of quadrant 1 in slot base + k. Every trial starts with a pipeline reset on a
    // 3.2 us grid, so that all clocks and the sweep stand at the same place when the crossing
    // reaches the ring. Only the slew correction of the vertical hit (512 k) changes from trial to
    // trial, and it moves the crossing by k slots. Each trial takes the next slew entry, which the
    // address increment selects, and the time over threshold picks it as the bin.
    int window_entry;

    task automatic window_trial(input int k, input int base, input real settle, output bit seen,
                                output int late);
        logic [6:0]  vertical;
        logic [3:0]  bin_number;
        real         grid_time;
        logic [15:0] value;
        logic [15:0] time_base;
        logic [23:0] expected;
        bit          fault;
        grid_time = $ceil(($realtime - RX_PHASE) / WINDOW_GRID) * WINDOW_GRID + RX_PHASE;
        #(grid_time - $realtime);
        spi_frame(1'b1, 7'h03, 16'h0006, 32, value, fault);
        #(200.0);
        spi_frame(1'b1, 7'h11, 16'(512 * k), 32, value, fault);
        #(grid_time + 9000.0 - $realtime);
        vertical = WINDOW_VERTICAL + 7'(window_entry / 16);
        bin_number = 4'(window_entry % 16);
        window_entry++;

        captured.delete();
        capture = 1'b1;
        time_base = 16'(base << 8);
        injected.push_back({vertical, 1'b1, 16'(time_base + 16'd20)});
        injected.push_back({WINDOW_HORIZONTAL, 1'b1, 16'(time_base + 16'd30)});
        injected.push_back({vertical, 1'b0, 16'(time_base + 16'd22 + 16'(4 * bin_number))});
        injected.push_back({WINDOW_HORIZONTAL, 1'b0, 16'(time_base + 16'd70)});
        #(3000.0 + settle);
        spi_frame(1'b0, 7'h3C, 16'h0000, 32, value, fault);
        late = int'(value);
        #(200.0);
        capture = 1'b0;

        expected = {8'(base + k), 8'd25, 8'h12};
        seen = 1'b0;
        foreach (captured[index]) begin
            if (captured[index] == expected)
                seen = 1'b1;
            else
                fail($sformatf("window trial %0d: primitive %06h, only %06h may leave", k, captured[index],
                               expected));
        end
        $display("%t window trial %0d, slot %0d: %0s, LATE_Q1 %0d", $realtime, k, (base + k) % 256,
                 seen ? "accepted" : "dropped", late);
        if (seen == (late != 0) || late > 1)
            fail($sformatf("window trial %0d: primitive %s but LATE_Q1 %0d", k, seen ? "seen" : "not seen", late));
    endtask

    task automatic window_scan(input int width, input int base);
        int  guesses [6] = '{4, 8, 0, 12, -4, 16};
        int  accepted;
        int  dropped;
        int  middle;
        int  wrap_base;
        bit  found;
        bit  seen;
        int  late;
        logic [15:0] value;
        bit  fault;
        found = 1'b0;
        accepted = 0;
        window_entry = 0;
        spi_frame(1'b1, 7'h10, 16'h0200, 32, value, fault);
        #(200.0);
        foreach (guesses[index]) begin
            window_trial(guesses[index], base, 0.0, seen, late);
            if (seen) begin
                accepted = guesses[index];
                found = 1'b1;
                break;
            end
        end
        if (!found) begin
            fail("window scan found no accepted crossing");
            return;
        end

        // lower edge of the band, which is W - 3 slots wide
        dropped = accepted - (width - 3);
        while (accepted - dropped > 1) begin
            middle = dropped + (accepted - dropped) / 2;
            window_trial(middle, base, 0.0, seen, late);
            if (seen)
                accepted = middle;
            else
                dropped = middle;
        end
        $display("window scan: guard at trial %0d", accepted);

        // named distances, with the band centred on the frame wrap
        wrap_base = (512 - accepted - (width - 4) / 2) % 256;
        window_case("4 slots late (d = 252)", accepted - 8, wrap_base, 1'b0);
        window_case("1 slot late (d = 255)", accepted - 5, wrap_base, 1'b0);
        window_case("below the guard (d = 3)", accepted - 1, wrap_base, 1'b0);
        window_case("at the guard (d = 4)", accepted, wrap_base, 1'b1);
        window_case($sformatf("at W (d = %0d)", width), accepted + width - 4, wrap_base, 1'b1);
        window_case($sformatf("at W + 1 (d = %0d)", width + 1), accepted + width - 3, wrap_base, 1'b0);
    endtask

    // A dropped crossing must not reappear a frame later, so those trials wait a frame.
    task automatic window_case(input string name, input int k, input int base, input bit accept);
        bit    seen;
        int    late;
        string verdict;
        window_trial(k, base, accept ? 0.0 : 7000.0, seen, late);
        verdict = $sformatf("crossing %0s into slot %0d: %0s, LATE_Q1 %0d", name, (base + k) % 256,
                            seen ? "accepted" : "dropped", late);
        if (seen == accept && late == (accept ? 0 : 1))
            pass(verdict);
        else
            fail(verdict);
    endtask

    // ------------------------------------------------------------------
    // Control sequence
    // ------------------------------------------------------------------

    task automatic finish_run(input int drain_us);
        int missing;
        real limit;
        wait (!spi_busy);
        limit = $realtime + real'(drain_us) * 1000.0;
        while ($realtime < limit) begin
            missing = 0;
            for (int index = head; index < expect_count; index++)
                if (expect_memory[index][27:24] == 4'd0)
                    missing++;
            if (missing == 0)
                break;
            #1000;
        end
        for (int index = head; index < expect_count; index++)
            if (expect_memory[index][27:24] == 4'd0)
                fail($sformatf("primitive %06h never seen", expect_memory[index][23:0]));
        if (received == matched)
            pass($sformatf("primitives: %0d received, each one expected and in order", received));
        else
            fail($sformatf("primitives: %0d received, %0d of them expected", received, matched));
        $display("run %s: %0d words sent, %0d checks, %0d failures", stem, words_sent, checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic check_activity(input int minimum, input int window_ns, input bit stopped, input int maximum);
        int first;
        int count;
        first = tx_edges;
        #(real'(window_ns));
        count = tx_edges - first;
        if (stopped) begin
            if (count <= maximum)
                pass($sformatf("tx_clk stopped: %0d rising edges in %0d ns", count, window_ns));
            else
                fail($sformatf("tx_clk still runs: %0d rising edges in %0d ns", count, window_ns));
        end else if (count >= minimum) begin
            pass($sformatf("tx_clk runs: %0d rising edges in %0d ns", count, window_ns));
        end else begin
            fail($sformatf("tx_clk runs too little: %0d rising edges in %0d ns", count, window_ns));
        end
    endtask

    // tx_clk must be held low while the core reset is asserted
    task automatic reset_pulse(input int low_ns);
        real rise_time;
        real next_local;
        int  edges;
        rst_n = 1'b0;
        #(real'(low_ns) - 1.0);
        if (monitors_on) begin
            if (tx_clk === 1'b0)
                pass("tx_clk low at the end of rst_n low");
            else
                fail("tx_clk not low at the end of rst_n low");
        end
        #1;
        rst_n = 1'b1;
        monitors_on = 1'b1;
        capture = 1'b0;

        // Count clk_local edges up to the first rising edge of tx_clk. A release on a clk_local
        // edge would make the count depend on the order of events, so the case must avoid it.
        rise_time = $realtime;
        next_local = local_rise_time + local_period;
        if (rise_time - local_rise_time < 0.05 || next_local - rise_time < 0.05) begin
            fail("rst_n rose within 0.05 ns of a clk_local edge");
            return;
        end
        edges = 0;
        do begin
            @(posedge clk_local);
            edges++;
            #1;
        end while (tx_clk !== 1'b1 && edges < 4 * TX_START_EDGES && rst_n);
        if (!rst_n)
            return;
        if (edges == TX_START_EDGES)
            pass($sformatf("tx_clk starts at clk_local edge %0d after rst_n rises", edges));
        else if (tx_clk === 1'b1)
            fail($sformatf("tx_clk starts at clk_local edge %0d after rst_n rises, expected %0d", edges,
                           TX_START_EDGES));
        else
            fail($sformatf("tx_clk not started %0d clk_local edges after rst_n rises", edges));
    endtask

    // ------------------------------------------------------------------
    // Switch away from a slow clk_beam
    // ------------------------------------------------------------------

    // With clk_beam slowed to a rising edge every 14.3 cycles of clk_local, the stopped-clock
    // detector must stay quiet. The beam enable then turns off only at the second falling edge of
    // clk_beam after CLOCK_SELECT changes, and until then every rising edge of clk_beam is an
    // edge of clk_core, which tx_clk shows. The write is placed so that CLOCK_SELECT changes
    // 10 ns after a falling edge of clk_beam, which leaves the second falling edge almost two
    // periods later.
    localparam real SELECT_AFTER_FALL = 10.0;
    localparam real SELECT_EDGE       = SPI_HALF + 62.0 * SPI_HALF;

    bit  switch_watch;
    real switch_beam_rises [$];
    real switch_beam_falls [$];
    real switch_tx_changes [$];

    initial switch_watch = 1'b0;

    always @(posedge clk_beam)
        if (switch_watch)
            switch_beam_rises.push_back($realtime);

    always @(negedge clk_beam)
        if (switch_watch)
            switch_beam_falls.push_back($realtime);

    always @(tx_clk)
        if (switch_watch)
            switch_tx_changes.push_back($realtime);

    function automatic bit listed(real queue [$], real moment);
        foreach (queue[index])
            if (queue[index] > moment - 0.001 && queue[index] < moment + 0.001)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic slow_switch();
        real         period;
        real         delay;
        real         select_time;
        real         second_fall;
        real         last_old;
        real         first_new;
        int          falls;
        int          driven;
        int          missed;
        int          stray;
        logic [15:0] value;
        bit          fault;
        period = beam_period;
        @(negedge clk_beam);
        delay = SELECT_AFTER_FALL - SELECT_EDGE;
        delay = delay - period * $floor(delay / period);
        #(delay);
        select_time = $realtime + SELECT_EDGE;
        switch_beam_rises.delete();
        switch_beam_falls.delete();
        switch_tx_changes.delete();
        switch_watch = 1'b1;
        spi_frame(1'b1, 7'h02, 16'h0000, 32, value, fault);
        if (fault)
            fail("spi_miso not low outside read data in a transaction to 02");
        #(4.0 * period + 6.0 * local_period - ($realtime - select_time));
        switch_watch = 1'b0;

        // second falling edge of clk_beam after the change
        falls = 0;
        second_fall = -1.0;
        foreach (switch_beam_falls[index]) begin
            if (switch_beam_falls[index] > select_time) begin
                falls++;
                if (falls == 2) begin
                    second_fall = switch_beam_falls[index];
                    break;
                end
            end
        end
        if (second_fall < 0.0) begin
            fail("slow clk_beam: no second falling edge after the switch");
            return;
        end

        // edges of clk_core up to that falling edge come from clk_beam alone
        driven = 0;
        missed = 0;
        stray = 0;
        foreach (switch_beam_rises[index]) begin
            if (switch_beam_rises[index] > select_time && switch_beam_rises[index] < second_fall) begin
                if (listed(switch_tx_changes, switch_beam_rises[index]))
                    driven++;
                else
                    missed++;
            end
        end
        last_old = -1.0;
        first_new = -1.0;
        foreach (switch_tx_changes[index]) begin
            if (switch_tx_changes[index] < second_fall) begin
                last_old = switch_tx_changes[index];
                if (switch_tx_changes[index] > select_time
                    && !listed(switch_beam_rises, switch_tx_changes[index]))
                    stray++;
            end else if (first_new < 0.0) begin
                first_new = switch_tx_changes[index];
            end
        end
        if (missed == 0 && stray == 0 && driven > 0)
            pass($sformatf("slow clk_beam (%0.1f ns): %0d rising edges reach tx_clk %s", period, driven,
                           "up to its second falling edge after the switch"));
        else
            fail($sformatf("slow clk_beam (%0.1f ns): %0d rising edges missing on tx_clk and %0d other %s %s",
                           period, missed, stray, "tx_clk edges before its second falling edge",
                           "after the switch"));

        // stop of clk_core within three cycles of each clock
        if (last_old < 0.0 || first_new < 0.0)
            fail("slow clk_beam: tx_clk edges around the switch not seen");
        else if (first_new - last_old <= 3.0 * (period + local_period))
            pass($sformatf("switch from slow clk_beam: clk_core stops for %0.1f ns", first_new - last_old));
        else
            fail($sformatf("switch from slow clk_beam: clk_core stops for %0.1f ns, more than %0.1f ns",
                           first_new - last_old, 3.0 * (period + local_period)));
    endtask

    // ------------------------------------------------------------------
    // Traffic window
    // ------------------------------------------------------------------

    longint window_words;
    longint window_rx_edge;
    int     window_tx_edges;

    task automatic traffic_window(input bit closing);
        longint words;
        longint cycles;
        int     core_cycles;
        if (!closing) begin
            window_words = words_sent;
            window_rx_edge = rx_edge;
            window_tx_edges = tx_edges;
            return;
        end
        words = words_sent - window_words;
        cycles = rx_edge - window_rx_edge;
        core_cycles = 2 * (tx_edges - window_tx_edges);
        $display("traffic window: %0d words in %0d rx_clk cycles (%0.1f%% of link peak), %0d clk_core cycles",
                 words, cycles, 100.0 * real'(words) / real'(cycles), core_cycles);
    endtask

    real watchdog_limit;

    initial begin : control
        logic [127:0] entry;
        real          when;
        int           opcode;
        logic [7:0]   flags;
        logic [15:0]  a;
        logic [15:0]  b;
        logic [15:0]  c;
        logic [15:0]  d;

        rst_n = 1'b0;
        spi_sck = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_busy = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 4'h0;
        watchdog_limit = 5.0e6;
        wait (files_loaded);

        for (int index = 0; index < CONTROL_DEPTH; index++) begin
            entry = control_memory[index];
            when = real'(entry[127:80]) / 1000.0;
            opcode = int'(entry[79:72]);
            flags = entry[71:64];
            a = entry[63:48];
            b = entry[47:32];
            c = entry[31:16];
            d = entry[15:0];
            if (when > $realtime)
                #(when - $realtime);
            else if ($realtime - when > 0.5 && (opcode == OP_SPI_WRITE || opcode == OP_SPI_READ
                     || opcode == OP_RESET || opcode == OP_SPI_PARTIAL))
                fail($sformatf("command %0d due at %0.1f ns started late", index, when));

            case (opcode)
                OP_END: begin
                    finish_run(int'(a));
                    break;
                end
                OP_SPI_WRITE, OP_SPI_READ, OP_SPI_PARTIAL: begin
                    if (spi_busy)
                        fail($sformatf("command %0d: SPI transaction while another one runs", index));
                    fork
                        begin
                            automatic logic [127:0] command_entry = entry;
                            spi_command(command_entry);
                        end
                    join_none
                    #0;
                end
                OP_RESET: begin
                    fork
                        begin
                            automatic int low_ns = int'(a);
                            reset_pulse(low_ns);
                        end
                    join_none
                    #0;
                end
                OP_BEAM_CLOCK: begin
                    beam_run = a[0];
                    $display("%t clk_beam %s", $realtime, a[0] ? "starts" : "stops");
                end
                OP_LOCAL_PERIOD: begin
                    local_period = real'(a) / 1000.0;
                    $display("%t clk_local period %0.3f ns", $realtime, local_period);
                end
                OP_BEAM_PERIOD: begin
                    beam_period = ({a, b} == 32'd0) ? beam_nominal : real'({a, b}) / 1000.0;
                    $display("%t clk_beam period %0.3f ns", $realtime, beam_period);
                end
                OP_SLOW_SWITCH: begin
                    if (spi_busy)
                        fail($sformatf("command %0d: SPI transaction while another one runs", index));
                    slow_switch();
                end
                OP_TRAFFIC_WINDOW: begin
                    traffic_window(a[0]);
                end
                OP_TX_ACTIVITY: begin
                    fork
                        begin
                            automatic int minimum = int'(a);
                            automatic int window_ns = int'(b);
                            automatic bit stopped = flags[0];
                            automatic int maximum = int'(c);
                            check_activity(minimum, window_ns, stopped, maximum);
                        end
                    join_none
                    #0;
                end
                OP_PHASE: begin
                    $display("%t phase %0d", $realtime, a);
                end
                OP_WINDOW_SCAN: begin
                    window_scan(int'(a), int'(b));
                end
                OP_FIGURE_ACCEPT: begin
                    begin
                        longint sent;
                        int     taken;
                        real    percent;
                        sent = longint'({c, d});
                        taken = int'(16'(stored[b] - stored[a]));
                        percent = 100.0 * real'(taken) / real'(sent);
                        $display("FIGURE link_accept_pct %0.2f", percent);
                        if (percent >= 100.0)
                            pass($sformatf("link accepted %0d of %0d words at link peak", taken, sent));
                        else
                            fail($sformatf("link accepted %0d of %0d words at link peak", taken, sent));
                    end
                end
                OP_FIGURE_INTERVAL: begin
                    begin
                        int  crossings;
                        real interval;
                        // two hits handled per crossing
                        crossings = int'(16'(stored[b + 1] - stored[b]));
                        interval = (crossings > 0) ? real'(a) / real'(2 * crossings) : 999.0;
                        $display("crossing match of quadrant 0: %0d crossings in %0d core cycles of backlog",
                                 crossings, a);
                        $display("FIGURE crossing_interval_cycles %0.3f", interval);
                        if (interval <= 2.0)
                            pass($sformatf("crossing match handles a hit every %0.3f cycles", interval));
                        else
                            fail($sformatf("crossing match handles a hit every %0.3f cycles", interval));
                    end
                end
                OP_FIGURE_TIME: begin
                    if (a == 0)
                        $display("FIGURE workload_start_ns %0.0f", $realtime);
                    else
                        $display("FIGURE workload_end_ns %0.0f", $realtime);
                end
                OP_WATCHDOG: begin
                    if (a != 0)
                        watchdog_limit = real'(a) * 1000.0;
                end
                OP_READ_SUM: begin
                    begin
                        logic [15:0] total;
                        wait (!spi_busy);
                        total = stored[a] + stored[b];
                        if (total == c)
                            pass($sformatf("reads %0d and %0d add up to %04h", a, b, c));
                        else
                            fail($sformatf("reads %0d and %0d add up to %04h, expected %04h", a, b, total, c));
                    end
                end
                default: begin
                    fail($sformatf("command %0d has unknown opcode %0d", index, opcode));
                end
            endcase
        end
        if (opcode != OP_END) begin
            fail("control file has no end");
            finish_run(1);
        end
    end

    // ------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------

    initial begin
        wait (files_loaded);
        #1;
        while ($realtime < watchdog_limit)
            #(1000.0);
        $display("%t FAIL watchdog: run %s did not finish by %0.0f ns", $realtime, stem, watchdog_limit);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
