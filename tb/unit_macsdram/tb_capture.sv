// Capture and read-back smoke test

`timescale 1ns / 1ps

module tb_capture;

    logic core_clk = 0, sdram_clk = 0, sdram_clk_shifted = 0, bus_clk = 0;
    logic core_rst_n = 0, sdram_rst_n = 0, bus_rst_n = 0;

    always #6.667 core_clk = !core_clk;
    always #3.75 sdram_clk = !sdram_clk;
    always #10 bus_clk = !bus_clk;

    // Memory clock 2.81 ns after the controller clock, as PLL B sets it
    always @(sdram_clk) fork
        automatic logic value = sdram_clk;
        #2.8125 sdram_clk_shifted = value;
    join_none

    logic        cap_valid = 0;
    logic [43:0] cap_record = 0;
    logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        xreg_wr = 0, xreg_rd = 0, xreg_ack, xreg_error;
    logic [6:0]  xreg_addr = 0;
    logic [31:0] xreg_wdata = 0, xreg_rdata;
    logic        breg_wr = 0, breg_rd = 0, breg_ack, breg_error;
    logic [31:0] breg_rdata;

    localparam int MEMORY_WORDS_LOG2 = 12;

    capture_top #(.MEMORY_WORDS_LOG2(MEMORY_WORDS_LOG2), .INIT_CYCLES(13_400)) dut (.*);

    // Board delays, an assumed 4.5 ns clock to pad and 0.5 ns of trace
    localparam real OUT_DELAY = 5.0;
    localparam real IN_DELAY  = 0.5;

    // Delay every pin as a transport delay, since an inertial delay longer
    // than half a clock period would swallow the memory clock.
    logic        ck_board, cke_board, cs_board, ras_board, cas_board, we_board;
    logic [1:0]  ba_board;
    logic [12:0] a_board;
    logic [3:0]  dqm_board;
    wire  [31:0] dq_board;

    always @(sdram_ck) fork
        automatic logic [$bits(sdram_ck)-1:0] value = sdram_ck;
        #(OUT_DELAY) ck_board = value;
    join_none
    always @(sdram_cke) fork
        automatic logic [$bits(sdram_cke)-1:0] value = sdram_cke;
        #(OUT_DELAY) cke_board = value;
    join_none
    always @(sdram_cs_n) fork
        automatic logic [$bits(sdram_cs_n)-1:0] value = sdram_cs_n;
        #(OUT_DELAY) cs_board = value;
    join_none
    always @(sdram_ras_n) fork
        automatic logic [$bits(sdram_ras_n)-1:0] value = sdram_ras_n;
        #(OUT_DELAY) ras_board = value;
    join_none
    always @(sdram_cas_n) fork
        automatic logic [$bits(sdram_cas_n)-1:0] value = sdram_cas_n;
        #(OUT_DELAY) cas_board = value;
    join_none
    always @(sdram_we_n) fork
        automatic logic [$bits(sdram_we_n)-1:0] value = sdram_we_n;
        #(OUT_DELAY) we_board = value;
    join_none
    always @(sdram_ba) fork
        automatic logic [$bits(sdram_ba)-1:0] value = sdram_ba;
        #(OUT_DELAY) ba_board = value;
    join_none
    always @(sdram_a) fork
        automatic logic [$bits(sdram_a)-1:0] value = sdram_a;
        #(OUT_DELAY) a_board = value;
    join_none
    always @(sdram_dqm) fork
        automatic logic [$bits(sdram_dqm)-1:0] value = sdram_dqm;
        #(OUT_DELAY) dqm_board = value;
    join_none

    // Carry the data bus each way with its own delay
    logic [31:0] fpga_value, memory_value;
    logic        fpga_drives, memory_drives;
    logic        fpga_drives_late, memory_drives_late;

    assign fpga_drives   = dut.controller.drive_pad[0];
    assign memory_drives = |memory.drive_enable;

    always @(sdram_dq) fork
        automatic logic [$bits(sdram_dq)-1:0] value = sdram_dq;
        #(OUT_DELAY) fpga_value = value;
    join_none
    always @(fpga_drives) fork
        automatic logic [$bits(fpga_drives)-1:0] value = fpga_drives;
        #(OUT_DELAY) fpga_drives_late = value;
    join_none
    always @(dq_board) fork
        automatic logic [$bits(dq_board)-1:0] value = dq_board;
        #(IN_DELAY) memory_value = value;
    join_none
    always @(memory_drives) fork
        automatic logic [$bits(memory_drives)-1:0] value = memory_drives;
        #(IN_DELAY) memory_drives_late = value;
    join_none

    assign dq_board = fpga_drives_late ? fpga_value : 32'bz;
    assign sdram_dq = memory_drives_late ? memory_value : 32'bz;

`ifdef SHORT_TRCD
    localparam real MODEL_TRCD = 40.0;
`else
    localparam real MODEL_TRCD = 20.0;
`endif

    sdram_model #(.T_INIT(100_000.0), .T_RCD(MODEL_TRCD)) memory (
        .clk(ck_board), .cke(cke_board), .cs_n(cs_board), .ras_n(ras_board), .cas_n(cas_board),
        .we_n(we_board), .ba(ba_board), .a(a_board), .dqm(dqm_board), .dq(dq_board)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL: %s at %0t", message, $realtime);
        end
    endtask

    task automatic register_write(input logic [6:0] address, input logic [31:0] value,
                                  output logic error);
        @(negedge sdram_clk);
        xreg_wr = 1; xreg_addr = address; xreg_wdata = value;
        @(negedge sdram_clk);
        xreg_wr = 0;
        while (!xreg_ack) @(negedge sdram_clk);
        error = xreg_error;
    endtask

    task automatic register_read(input logic [6:0] address, output logic [31:0] value);
        @(negedge sdram_clk);
        xreg_rd = 1; xreg_addr = address;
        @(negedge sdram_clk);
        xreg_rd = 0;
        while (!xreg_ack) @(negedge sdram_clk);
        value = xreg_rdata;
    endtask

    task automatic window_read(output logic [31:0] value, output logic error);
        @(negedge bus_clk);
        breg_rd = 1;
        @(negedge bus_clk);
        breg_rd = 0;
        while (!breg_ack) @(negedge bus_clk);
        value = breg_rdata;
        error = breg_error;
    endtask

    // Records: a counter in the low bits and a pattern above
    function automatic logic [43:0] record_value(input int n);
        return {12'(n * 5), 32'(n)};
    endfunction

    // Pack records as the specification lays them out
    logic [31:0] expected_words [$];

    task automatic pack_expected(input int count);
        logic [75:0] store = '0;
        int          bits = 0;
        expected_words.delete();
        for (int n = 0; n < count; n++) begin
            store |= 76'(record_value(n)) << bits;
            bits += 44;
            while (bits >= 32) begin
                expected_words.push_back(store[31:0]);
                store >>= 32;
                bits -= 32;
            end
        end
        if (bits > 0) expected_words.push_back(store[31:0]);
    endtask

    // Records from the core at three in four clocks
    int records_sent = 0;
    bit record_stream = 0;

    always @(negedge core_clk) begin
        if (record_stream && (records_sent % 4) != 3 || record_stream && $urandom_range(0, 1) == 0) begin
            cap_valid  = 1;
            cap_record = record_value(records_sent);
        end else begin
            cap_valid = 0;
        end
    end

    always @(posedge core_clk) if (cap_valid && dut.armed_at_core) records_sent <= records_sent + 1;

    // Catch a read-back word that finds its FIFO full, and keep the peak level
    int readback_peak = 0;

    always @(negedge sdram_clk) begin
        if (dut.readback_write_held && dut.readback_full) check(0, "read-back word dropped at a full FIFO");
        if (int'(dut.readback_level) > readback_peak) readback_peak = int'(dut.readback_level);
    end

    // Compare the flags formed a cycle ahead with the state they stand for
    int capture_state;

    always @(negedge sdram_clk) begin
        capture_state = int'(dut.capture_state);
        check(dut.pack_flush == (capture_state == 4), "flush flag out of step with the capture state");
        check(dut.record_offered == (dut.record_held_valid && dut.records_allowed
                                     && capture_state >= 1 && capture_state <= 3),
              "record offer out of step with the held record");
        check(dut.records_allowed == (dut.bits_left >= 30'd44), "memory room out of step with the bits left");
        check(!dut.write_next || dut.queue_count != 0, "word queue popped while empty");
        check(dut.prefetch_count <= 2'd2, "record prefetch holds more than two records");
    end

    // Let the flags behind the packer's take change only at an sdram_clk
    // edge, or in an SDRAM reset, because the packer and the capture counters
    // take no other reset
    realtime sdram_edge_time = 0;
    int      take_off_edge = 0;

    always @(posedge sdram_clk) sdram_edge_time = $realtime;

    always @(dut.record_offered or dut.record_held_valid or dut.prefetch_count or dut.record_empty) begin
        if (sdram_rst_n && $realtime != sdram_edge_time) begin
            take_off_edge++;
            if (take_off_edge == 1)
                $display("tb_capture: record flags changed %0.3f ns after the sdram_clk edge at %0.1f ns",
                         $realtime - sdram_edge_time, sdram_edge_time);
        end
    end

    logic [31:0] value;
    logic        error;
    int          records;

    initial begin
        $display("tb_capture: reset release and SDRAM initialization");
        #50;
        core_rst_n = 1; sdram_rst_n = 1; bus_rst_n = 1;
        do register_read(7'h01, value); while (!value[0]);

        $display("tb_capture: capture of a few thousand records");
        record_stream = 1;
        register_write(7'h00, 32'h1, error);
        check(!error, "arm refused");
        #20_000;
        register_write(7'h40, 32'h0, error);
        check(error, "read-back accepted during a capture");
        window_read(value, error);
        check(error, "data window read accepted during a capture");
        #20_000;
        register_write(7'h00, 32'h2, error);
        do register_read(7'h01, value); while (value[1]);
        record_stream = 0;
        register_read(7'h02, value);
        records = int'(value);
        $display("tb_capture: %0d records written, %0d offered while armed", records, records_sent);
        check(records > 2000, "too few records written");
        register_read(7'h04, value);
        check(value == 0, $sformatf("overflow count %0d", value));

        // Records taken by the core side after the stop was seen are not written
        pack_expected(records);
        register_read(7'h03, value);
        check(value == 32'(expected_words.size()),
              $sformatf("%0d words written, %0d expected", value, expected_words.size()));

        $display("tb_capture: read-back from word 3");
        register_write(7'h40, 32'd3, error);
        check(!error, "read-back start refused");
        #2_000;
        for (int i = 3; i < 400; i++) begin
            int tries = 0;
            do begin
                window_read(value, error);
                tries++;
            end while (error && tries < 100);
            check(!error && value == expected_words[i],
                  $sformatf("word %0d read %h, expected %h", i, value, expected_words[i]));
        end
        $display("tb_capture: read-back FIFO peaked at %0d words", readback_peak);
        check(readback_peak >= 496, "read-back FIFO never reached its request threshold");

        $display("tb_capture: core reset during a capture");
        record_stream = 1;
        register_write(7'h00, 32'h1, error);
        check(!error, "arm before the core reset refused");
        #10_001;
        core_rst_n = 0;
        #201;
        core_rst_n = 1;
        #10_000;
        register_write(7'h00, 32'h2, error);
        do register_read(7'h01, value); while (value[1]);
        record_stream = 0;
        register_read(7'h02, value);
        records = int'(value);
        $display("tb_capture: %0d records written across the core reset", records);
        check(records > 1000, "too few records written across the core reset");
        register_read(7'h04, value);
        check(value == 0, $sformatf("overflow count %0d after the core reset", value));
        check(take_off_edge == 0,
              $sformatf("record flags changed %0d times between sdram_clk edges", take_off_edge));

        $display("tb_capture: capture to the end of memory");
        record_stream = 1;
        register_write(7'h00, 32'h1, error);
        check(!error, "second arm refused");
        do register_read(7'h01, value); while (value[1]);
        record_stream = 0;
        check(value[3], "end of memory not flagged");
        register_read(7'h03, value);
        check(value == 32'(1 << MEMORY_WORDS_LOG2) || value == 32'((1 << MEMORY_WORDS_LOG2) - 1),
              $sformatf("%0d words written at the end of memory", value));
        register_read(7'h02, value);
        check(value == 32'(((1 << MEMORY_WORDS_LOG2) * 32) / 44),
              $sformatf("%0d records at the end of memory", value));

        $display("tb_capture: idle with refresh for 40 us");
        #40_000;

        $display("tb_capture: %0d model errors", memory.errors);
        check(memory.errors == 0, "SDRAM model errors");
        if (errors == 0) $display("tb_capture: 1 passed, 0 failed");
        else             $display("tb_capture: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("tb_capture: time-out");
        $display("tb_capture: 0 passed, 1 failed");
        $finish;
    end

endmodule
