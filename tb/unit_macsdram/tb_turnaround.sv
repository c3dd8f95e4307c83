// SDRAM bus turnaround test

`timescale 1ns / 1ps

module tb_turnaround;

    logic clk = 0, clk_shifted = 0, rst_n = 0;

    always #3.75 clk = !clk;

    // Memory clock 2.81 ns after the controller clock, as PLL B sets it
    always @(clk) fork
        automatic logic value = clk;
        #2.8125 clk_shifted = value;
    join_none

    logic        ready, request = 0, request_write = 0, request_accept;
    logic [23:0] request_address = 0;
    logic [3:0]  request_words = 0;
    logic        write_next, read_valid;
    logic [31:0] write_data, read_data;
    logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    sdram_ctrl #(.INIT_CYCLES(13_400)) dut (.*);

    // Board delays as in the capture test, 4.5 ns clock to pad and 0.5 ns of trace
    localparam real OUT_DELAY = 5.0;
    localparam real IN_DELAY  = 0.5;

    logic [24:0] pins, pins_board;
    logic        ck_board, cke_board, cs_board, ras_board, cas_board, we_board;
    logic [1:0]  ba_board;
    logic [12:0] a_board;
    logic [3:0]  dqm_board;
    wire  [31:0] dq_board;

    assign pins = {sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                   sdram_ba, sdram_a, sdram_dqm};
    always @(pins) fork
        automatic logic [24:0] value = pins;
        #(OUT_DELAY) pins_board = value;
    join_none
    assign {ck_board, cke_board, cs_board, ras_board, cas_board, we_board,
            ba_board, a_board, dqm_board} = pins_board;

    logic [31:0] fpga_value, memory_value;
    logic        fpga_drives, memory_drives;
    logic        fpga_drives_late, memory_drives_late;

    assign fpga_drives   = dut.drive_pad[0];
    assign memory_drives = |memory.drive_enable;

    always @(sdram_dq) fork
        automatic logic [31:0] value = sdram_dq;
        #(OUT_DELAY) fpga_value = value;
    join_none
    always @(fpga_drives) fork
        automatic logic value = fpga_drives;
        #(OUT_DELAY) fpga_drives_late = value;
    join_none
    always @(dq_board) fork
        automatic logic [31:0] value = dq_board;
        #(IN_DELAY) memory_value = value;
    join_none
    always @(memory_drives) fork
        automatic logic value = memory_drives;
        #(IN_DELAY) memory_drives_late = value;
    join_none

    assign dq_board = fpga_drives_late ? fpga_value : 32'bz;
    assign sdram_dq = memory_drives_late ? memory_value : 32'bz;

    sdram_model #(.T_INIT(100_000.0)) memory (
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

    // Read the turnaround counts that the interface budget assumes
    int read_to_enable = -1, enable_lead = -1, write_to_read = -1;

    initial begin
        string path, line;
        int    file, value;
        if (!$value$plusargs("budget=%s", path)) path = "syn/io_budget.toml";
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "tb_turnaround: cannot open %s", path);
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "read_to_enable_edges = %d", value) == 1) read_to_enable = value;
            if ($sscanf(line, "enable_lead_edges = %d", value) == 1)    enable_lead = value;
            if ($sscanf(line, "write_to_read_edges = %d", value) == 1)  write_to_read = value;
        end
        $fclose(file);
        if (read_to_enable < 0 || enable_lead < 0 || write_to_read < 0)
            $fatal(1, "tb_turnaround: %s lacks a turnaround count", path);
        $display("tb_turnaround: budget %s, read to enable %0d, enable lead %0d, write to read %0d edges",
                 path, read_to_enable, enable_lead, write_to_read);
    end

    // Count edges at the I/O registers, as the budget does
    localparam logic [3:0] CMD_READ  = 4'b0101;
    localparam logic [3:0] CMD_WRITE = 4'b0100;
    localparam int         CAS_LATENCY = 3;

    int edge_count = 0;
    int last_read = -1000, last_write = -1000, enable_rise = -1000, enable_fall = -1000;
    int shortest_read_to_enable = 1000, shortest_write_to_read = 1000, leads_seen = 0;
    bit was_on = 0;

    always @(posedge clk) edge_count <= edge_count + 1;

    always @(negedge clk) if (rst_n) begin
        automatic bit on = dut.drive_pad[0];
        check(dut.drive_pad == {32{on}}, "DQ enables differ between pins");

        // Check the first enable after a read
        if (on && !was_on) begin
            enable_rise = edge_count;
            check(edge_count - last_read >= read_to_enable,
                  $sformatf("DQ enabled %0d edges after READ", edge_count - last_read));
            if (edge_count - last_read < shortest_read_to_enable)
                shortest_read_to_enable = edge_count - last_read;
        end
        if (!on && was_on) enable_fall = edge_count;

        // Check the lead of a write that starts from a released bus
        if (dut.command_pad == CMD_WRITE) begin
            check(on, "WRITE without DQ enabled");
            if (enable_rise > last_write) begin
                check(edge_count - enable_rise == enable_lead,
                      $sformatf("DQ enabled %0d edges before WRITE", edge_count - enable_rise));
                leads_seen++;
            end
            last_write = edge_count;
        end

        // Check the release ahead of the memory's first beat
        if (dut.command_pad == CMD_READ) begin
            check(!on, "READ with DQ enabled");
            check(edge_count + CAS_LATENCY - 1 - enable_fall >= write_to_read,
                  $sformatf("memory drives %0d edges after DQ release",
                            edge_count + CAS_LATENCY - 1 - enable_fall));
            if (edge_count + CAS_LATENCY - 1 - enable_fall < shortest_write_to_read)
                shortest_write_to_read = edge_count + CAS_LATENCY - 1 - enable_fall;
            last_read = edge_count;
        end
        was_on = on;
    end

    // Words to write and words expected back, with a flag for words never written
    logic [31:0] write_queue [$];
    logic [31:0] read_queue [$];
    bit          read_known [$];
    logic [31:0] stored [logic [23:0]];
    int          words_read = 0;
    logic        take = 0;

    assign write_data = write_queue.size() != 0 ? write_queue[0] : 32'hDEAD_0000;

    // Pop a written word at the falling edge, after the controller has taken it
    always @(posedge clk) take <= write_next;
    always @(negedge clk) if (take && write_queue.size() != 0) void'(write_queue.pop_front());

    always @(posedge clk) begin
        if (read_valid) begin
            if (read_queue.size() == 0) begin
                check(0, "read word without a request");
            end else begin
                automatic logic [31:0] expected = read_queue.pop_front();
                automatic bit known = read_known.pop_front();
                check(!known || read_data == expected, $sformatf("read %h, expected %h", read_data, expected));
                words_read++;
            end
        end
    end

    // Request one burst and return at the edge that accepts it
    task automatic burst(input bit write, input logic [23:0] address, input int words);
        @(negedge clk);
        request = 1; request_write = write; request_address = address; request_words = 4'(words);
        if (write) begin
            for (int k = 0; k < words; k++) begin
                automatic logic [31:0] value = {address[15:0] + 16'(k), 16'($urandom)};
                write_queue.push_back(value);
                stored[address + 24'(k)] = value;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                automatic bit known = stored.exists(address + 24'(k));
                read_queue.push_back(known ? stored[address + 24'(k)] : '0);
                read_known.push_back(known);
            end
        end
        do @(negedge clk); while (!request_accept);
        @(posedge clk);
        #0.1 request = 0;
    endtask

    initial begin
        $display("tb_turnaround: reset release and SDRAM initialization");
        #50;
        rst_n = 1;
        wait (ready);
        repeat (4) @(posedge clk);

        $display("tb_turnaround: read, write and read again back to back in one row");
        burst(1, 24'h00_5000, 8);
        for (int n = 0; n < 40; n++) begin
            automatic logic [23:0] address = 24'h00_5000 + 24'(8 * (n % 16));
            automatic logic [23:0] next = 24'h00_5000 + 24'(8 * ((n + 1) % 16));
            burst(0, address, 8);
            burst(1, next, 1 + n % 8);
        end
        burst(0, 24'h00_5000, 8);
        repeat (40) @(posedge clk);

        $display("tb_turnaround: %0d words read back, shortest READ to enable %0d edges, shortest DQ release to read %0d edges, %0d write leads",
                 words_read, shortest_read_to_enable, shortest_write_to_read, leads_seen);
        check(shortest_read_to_enable == read_to_enable, "the shortest read-to-write turnaround was not reached");
        check(shortest_write_to_read == write_to_read, "the shortest write-to-read turnaround was not reached");
        check(leads_seen >= 40, "too few writes from a released bus");
        check(read_queue.size() == 0 && words_read == 41 * 8, "read words missing");
        check(memory.errors == 0, $sformatf("%0d SDRAM model errors", memory.errors));
        if (errors == 0) $display("tb_turnaround: 1 passed, 0 failed");
        else             $display("tb_turnaround: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("tb_turnaround: time-out");
        $display("tb_turnaround: 0 passed, 1 failed");
        $finish;
    end

endmodule
