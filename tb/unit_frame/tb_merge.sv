// Link FIFO unit testbench

module tb_merge;

    localparam int DEPTH = 16;
    localparam int CLOCKS = 20000;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       write = 1'b0;
    logic [8:0] write_data = '0;
    logic       room;
    logic [1:0] read = '0;
    logic [1:0] head_valid;
    logic [8:0] head_data [2];

    merge_fifo #(.WIDTH(9), .DEPTH(DEPTH)) dut (.*);

    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        $display("  %s: %s", ok ? "pass" : "FAIL", what);
        if (ok) passed++;
        else failed++;
    endtask

    initial begin
        logic [8:0] stored [$];
        int room_wrong = 0;
        int data_wrong = 0;
        int reads = 0;
        int full_clocks = 0;
        logic [8:0] next_value = '0;

        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        $display("scenario 0: random writes and reads against a queue");
        for (int n = 0; n < CLOCKS; n++) begin
            int taken;

            // Compare the room flag and the head with the queue
            if (room !== (DEPTH - stored.size() >= 2)) begin
                if (room_wrong < 3) $display("    clock %0d: room %b with %0d entries", n, room, stored.size());
                room_wrong++;
            end
            if (stored.size() >= DEPTH - 1) full_clocks++;
            taken = 0;

            // Take one or two entries from the head
            if (head_valid[0] && (($urandom % 8) < (n < CLOCKS / 2 ? 2 : 6))) begin
                taken = (head_valid[1] && ($urandom % 2)) ? 2 : 1;
                for (int i = 0; i < taken; i++) begin
                    if (head_data[i] !== stored[i]) data_wrong++;
                end
            end

            // Fill faster than the reads drain in the first half, slower in the second
            read <= 2'(taken);
            write <= (stored.size() < DEPTH) && (($urandom % 8) < (n < CLOCKS / 2 ? 7 : 3));
            write_data <= next_value;
            @(posedge clk);
            for (int i = 0; i < taken; i++) void'(stored.pop_front());
            reads += taken;
            if (write) begin
                stored.push_back(write_data);
                next_value = next_value + 9'd1;
            end
            #1;
        end
        read <= '0;
        write <= 1'b0;

        check(room_wrong == 0, $sformatf("room follows a free count of two on every clock (%0d wrong)", room_wrong));
        check(data_wrong == 0 && reads > CLOCKS / 4,
              $sformatf("%0d entries read in order (%0d wrong)", reads, data_wrong));
        check(full_clocks > 100, $sformatf("the FIFO ran full or one short of full for %0d clocks", full_clocks));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "link FIFO test failed");
        $finish;
    end

endmodule
