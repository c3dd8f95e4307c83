// Core register unit testbench

module tb_regs;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        creg_wr = 1'b0;
    logic        creg_rd = 1'b0;
    logic [7:0]  creg_addr = '0;
    logic [31:0] creg_wdata = '0;
    logic        creg_ack;
    logic [31:0] creg_rdata;
    logic [15:0] events = '0;
    logic [7:0]  irq_events = '0;
    logic [31:0] status = 32'h00A5_5A01;
    logic [31:0] view [32];
    logic [31:0] view_word;
    logic        irq;

    logic [3:0]  order;
    logic        train_force, capture_enable, acq_enable, acq_restart, snapshot, hist_clear;
    logic [4:0]  timing_kp_shift, timing_ki_shift, tracker_ki_shift, lms_shift, low_threshold;
    logic [3:0]  tracker_kp_shift;
    logic [2:0]  tracker_est_shift;
    logic [7:0]  hdr_threshold, timing_ticks, align_ticks, train_frames, lock_ticks, hist_addr;
    logic [5:0]  sync_tolerance;
    logic        tap_write, hist_enable, hist_imag;
    logic [3:0]  tap_select;
    logic [35:0] tap_value;

    core_regs #(.SHORT_HOP(1)) dut (.*);

    always #5 clk = ~clk;

    // Select the view word a clock ahead, as the core does
    always @(posedge clk) view_word <= view[creg_addr[4:0]];

    int passed = 0;
    int failed = 0;

    // Record every tap write that reaches the equalizer
    logic [39:0] tap_writes [$];

    always @(posedge clk) if (rst_n && tap_write) tap_writes.push_back({tap_select, tap_value});

    // On-time tap of the orthogonal channel inverse, computed from its definition
    function automatic logic [17:0] expected_tap(input int k);
        int ki = (k + 1) / 2;
        int kq = k / 2;
        real a = 2.0 ** (15 - ki);
        real li = 2.0 ** ki;
        real lq = 2.0 ** kq;
        real rms = a * $sqrt((li * li - 1.0 + lq * lq - 1.0) / 3.0);
        return 18'($rtoi(rms / ($sqrt(2.0) * 8.0 * 505.0) * 16384.0 + 0.5));
    endfunction

    // The four default taps of order k, in path order
    task automatic check_default_taps(input int k, input string when);
        int wrong = 0;
        logic [17:0] c = expected_tap(k);
        repeat (8) @(posedge clk);
        if (tap_writes.size() != 4) wrong++;
        foreach (tap_writes[n]) begin
            logic [39:0] expected;
            if (n == 1 || n == 2) expected = {2'(n), 2'd1, 18'(-c), 18'd0};
            else expected = {2'(n), 2'd1, 18'd0, c};
            if (tap_writes[n] != expected) wrong++;
        end
        check(wrong == 0, $sformatf("%s: %0d default tap writes of order %0d, c = %0d, %0d wrong",
                                    when, tap_writes.size(), k, c, wrong));
        tap_writes.delete();
    endtask

    task automatic check(input bit ok, input string what);
        $display("  %s: %s", ok ? "pass" : "FAIL", what);
        if (ok) passed++;
        else failed++;
    endtask

    // Run one access and return the read data and the cycles to the answer
    task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] value, output int cycles);
        @(posedge clk);
        creg_wr    <= write;
        creg_rd    <= !write;
        creg_addr  <= addr;
        creg_wdata <= data;
        @(posedge clk);
        creg_wr <= 1'b0;
        creg_rd <= 1'b0;
        cycles = 1;
        while (!creg_ack && cycles < 8) begin
            @(posedge clk);
            cycles++;
        end
        value = creg_rdata;
        #1;
    endtask

    // Clocks from an event strobe until its counter shows it
    localparam int COUNT_LAG = 18;

    // Events given since the last clear, per counter
    int expected [16];

    // Count random events on every counter and compare all sixteen words
    task automatic check_counter_load(input int clocks, input int density, input string what);
        int wrong = 0;
        logic [31:0] value;
        int cycles;
        for (int n = 0; n < clocks; n++) begin
            logic [15:0] pattern;
            pattern = (n % 97 < 40) ? 16'hFFFF : 16'($urandom);
            for (int i = 0; i < density; i++) pattern &= 16'($urandom) | 16'($urandom);
            @(posedge clk);
            events <= pattern;
            for (int i = 0; i < 16; i++) expected[i] += int'(pattern[i]);
        end
        @(posedge clk);
        events <= '0;
        repeat (COUNT_LAG) @(posedge clk);
        for (int i = 0; i < 16; i++) begin
            access(1'b0, 8'h10 + 8'(i), '0, value, cycles);
            if (value != 32'(expected[i])) begin
                if (wrong < 3) $display("    counter 0x%03x reads %0d, %0d events", 12'h110 + i, value, expected[i]);
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: %0d of 16 counters wrong", what, wrong));
    endtask

    localparam logic [7:0] ADDRESSES [14] = '{8'h00, 8'h01, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B,
                                              8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10, 8'h40};

    function automatic logic [31:0] expected_reset(input logic [7:0] addr, input bit plant);
        case (addr)
            8'h00:   return {8'(rx_params_pkg::fast_delay(1'b1)), 8'(rx_params_pkg::lms_delay(1'b1)),
                                 8'(rx_params_pkg::track_delay(1'b1)), 8'h01};
            8'h01:   return plant ? 32'h0000_0043 : 32'h0000_0042;
            8'h08:   return 32'h0060_0E02;
            8'h09:   return 32'h0001_0D04;
            8'h0A:   return 32'h0000_0000;
            8'h0B:   return 32'h0000_0204;
            8'h0C:   return 32'h3704_2512;
            default: return 32'h0;
        endcase
    endfunction

    initial begin
        logic [31:0] value;
        int cycles;
        int slowest = 0;
        bit plant = $test$plusargs("plant");

        for (int n = 0; n < 32; n++) view[n] = 32'h1000_0000 + n;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        $display("scenario 0: reset values of the register tables");
        foreach (ADDRESSES[a]) begin
            access(1'b0, ADDRESSES[a], '0, value, cycles);
            if (cycles > slowest) slowest = cycles;
            check(value == expected_reset(ADDRESSES[a], plant),
                  $sformatf("0x%03x reads 0x%08x after reset", 12'h100 + ADDRESSES[a], value));
        end

        $display("scenario 1: first access after reset and answer time");
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        rst_n      = 1'b1;
        creg_wr    = 1'b1;
        creg_addr  = 8'h01;
        creg_wdata = 32'h0000_0045;
        @(posedge clk);
        #1 creg_wr = 1'b0;
        cycles = 1;
        while (!creg_ack && cycles < 8) begin
            @(posedge clk);
            #1 cycles++;
        end
        check(cycles <= 4 && order == 4'd5, "write in the first cycle after reset is answered and taken");
        access(1'b0, 8'h03, '0, value, cycles);
        check(value == status, "STATUS reads the status inputs");
        check(slowest <= 4 && cycles <= 4, $sformatf("every answer within 4 cycles (slowest %0d)", slowest));

        $display("scenario 2: order clamped to the image");
        access(1'b1, 8'h01, 32'h0000_000A, value, cycles);
        access(1'b0, 8'h01, '0, value, cycles);
        check(value[3:0] == 4'd8, "order 10 is stored as 8 in the short-hop image");
        access(1'b1, 8'h01, 32'h0000_0001, value, cycles);
        check(order == 4'd2, "order 1 is stored as 2");

        $display("scenario 3: counters and views");
        @(posedge clk);
        events <= 16'h0022;
        @(posedge clk);
        @(posedge clk);
        events <= 16'h0000;
        repeat (COUNT_LAG) @(posedge clk);
        access(1'b0, 8'h11, '0, value, cycles);
        check(value == 32'd2, "counter 0x111 counted two events");
        access(1'b0, 8'h15, '0, value, cycles);
        check(value == 32'd2, "counter 0x115 counted two events");
        access(1'b1, 8'h02, 32'h0000_0002, value, cycles);
        access(1'b0, 8'h11, '0, value, cycles);
        check(value == 32'd0, "COMMAND bit 1 clears the counters");
        access(1'b0, 8'h2B, '0, value, cycles);
        check(value == 32'h1000_000B, "0x12B reads view word 11");

        $display("scenario 4: interrupt flags");
        access(1'b1, 8'h05, 32'h0000_0004, value, cycles);
        @(posedge clk);
        irq_events <= 8'h06;
        @(posedge clk);
        irq_events <= 8'h00;
        repeat (2) @(posedge clk);
        check(irq == 1'b1, "an enabled cause raises irq");
        access(1'b1, 8'h04, 32'h0000_0004, value, cycles);
        access(1'b0, 8'h04, '0, value, cycles);
        check(value == 32'h0000_0002, "a written one clears only its flag");
        @(posedge clk);
        #1;
        check(irq == 1'b0, "irq falls with its flag");

        $display("scenario 5: initial tap write");
        access(1'b1, 8'h0E, 32'h0000_4000, value, cycles);
        fork
            access(1'b1, 8'h0F, 32'h0600_0123, value, cycles);
            begin
                @(posedge tap_write);
                check(tap_select == 4'd6 && tap_value == {18'h00123, 18'h04000}, "TAP_WRITE stores the tap");
            end
        join

        $display("scenario 6: default taps");
        rst_n = 1'b0;
        tap_writes.delete();
        @(posedge clk);
        #1 rst_n = 1'b1;
        check_default_taps(2, "after reset");
        access(1'b1, 8'h01, 32'h0000_0046, value, cycles);
        check_default_taps(6, "after the order is written");
        access(1'b1, 8'h01, 32'h0000_0049, value, cycles);
        check_default_taps(8, "after order 9 is clamped");
        access(1'b1, 8'h0F, 32'h0500_0000, value, cycles);
        access(1'b1, 8'h01, 32'h0000_0044, value, cycles);
        repeat (8) @(posedge clk);
        check(tap_writes.size() == 1 && tap_writes[0][39:36] == 4'd5,
              $sformatf("a host tap write stops the defaults (%0d writes)", tap_writes.size()));

        $display("scenario 7: counters under dense events");
        access(1'b1, 8'h02, 32'h0000_0002, value, cycles);
        foreach (expected[i]) expected[i] = 0;
        check_counter_load(3000, 0, "bursts of events on every counter");
        check_counter_load(2000, 1, "sparse events added to the first run");
        access(1'b1, 8'h02, 32'h0000_0002, value, cycles);
        foreach (expected[i]) expected[i] = 0;
        check_counter_load(500, 0, "events after a clear");
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        foreach (expected[i]) expected[i] = 0;
        check_counter_load(300, 2, "events after a reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "core register test failed");
        $finish;
    end

endmodule
