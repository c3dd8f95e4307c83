// Frame path unit testbench

module tb_frame;

    import "DPI-C" function int tbf_begin(input int scenario, output int order, output int tolerance);
    import "DPI-C" function int tbf_symbol(output int y0_re, output int y0_im, output int y1_re,
                                           output int y1_im, output int index, output int frame,
                                           output int gap);
    import "DPI-C" function int tbf_ready();
    import "DPI-C" function void tbf_decision(input int stream, input int bits, input int re,
                                              input int im, input longint llr, input int low,
                                              input int index);
    import "DPI-C" function void tbf_header(input int stream, input int good, input int locked,
                                            input int counter, input int mismatch);
    import "DPI-C" function void tbf_crc(input int stream, input int ok);
    import "DPI-C" function void tbf_byte(input int value);
    import "DPI-C" function void tbf_end(input int dropped, input int transfers, input int pairs,
                                         input int withdrawn);
    import "DPI-C" function int tbf_summary();

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [3:0]  order = 4'd2;
    logic [5:0]  sync_tolerance = 6'd4;
    logic        in_valid = 1'b0;
    logic [35:0] in_y [2];
    logic [11:0] in_index = '0;
    logic        in_frame = 1'b0;
    logic        pay_ready = 1'b1;

    logic        pay_valid;
    logic [15:0] pay_data;
    logic        pay_pair;
    logic        pay_break;
    logic        dec_valid;
    logic [35:0] dec_y [2];
    logic [35:0] dec_point [2];
    logic [9:0]  dec_bits [2];
    logic [49:0] dec_llr [2];
    logic [1:0]  dec_low;
    logic [11:0] dec_index;
    logic        dec_frame;
    logic [1:0]  locked;
    logic [1:0]  lock_lost;
    logic [1:0]  header_done;
    logic [1:0]  header_good;
    logic [1:0]  header_mismatch;
    logic [3:0]  header_order;
    logic [3:0]  header_next_order;
    logic [15:0] frame_counter;
    logic [1:0]  crc_valid;
    logic [1:0]  crc_ok;
    logic        frame_accepted;
    logic        frame_refused;
    logic        frame_no_room;
    logic [1:0]  byte_dropped;

    dfm_link dut (
        .clk, .rst_n,
        .order, .sync_tolerance, .low_threshold(5'd2), .deliver(1'b1), .drop_lock(1'b0),
        .in_valid, .in_y, .in_index, .in_frame,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .dec_valid, .dec_y, .dec_point, .dec_bits, .dec_llr, .dec_low, .dec_index, .dec_frame,
        .locked, .lock_lost, .header_done, .header_good, .header_mismatch,
        .header_order, .header_next_order, .frame_counter,
        .crc_valid, .crc_ok, .frame_accepted, .frame_refused, .frame_no_room, .byte_dropped
    );

    always #5 clk = ~clk;

    // Report every output event to the model side
    int dropped;
    int transfers;
    int pairs;
    int withdrawn;

    // Count offers that change or vanish before pay_ready takes them
    logic        offer_waiting = 1'b0;
    logic [16:0] offer_held;

    task automatic offer_check();
        if (offer_waiting && (!pay_valid || {pay_pair, pay_data} != offer_held)) withdrawn++;
        offer_waiting = pay_valid && !pay_ready;
        offer_held    = {pay_pair, pay_data};
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (dec_valid) begin
                for (int i = 0; i < 2; i++)
                    tbf_decision(i, int'(dec_bits[i]), int'($signed(dec_point[i][17:0])),
                                 int'($signed(dec_point[i][35:18])), longint'(dec_llr[i]),
                                 int'(dec_low[i]), int'(dec_index));
            end
            for (int i = 0; i < 2; i++) begin
                if (header_done[i])
                    tbf_header(i, int'(header_good[i]), int'(locked[i]), int'(frame_counter),
                               int'(header_mismatch[i]));
                if (crc_valid[i]) tbf_crc(i, int'(crc_ok[i]));
            end
            if (pay_break) tbf_byte(-1);
            if (pay_valid && pay_ready) begin
                tbf_byte(int'(pay_data[7:0]));
                if (pay_pair) tbf_byte(int'(pay_data[15:8]));
                transfers++;
                if (pay_pair) pairs++;
            end
            offer_check();
            if (byte_dropped != 2'b00) dropped++;
        end
    end

    // Run each scenario from reset
    initial begin
        int scenario = 0;
        int k, tolerance;
        int y0_re, y0_im, y1_re, y1_im, index, frame, gap;

        while (tbf_begin(scenario, k, tolerance) != 0) begin
            order = 4'(k);
            sync_tolerance = 6'(tolerance);
            dropped = 0;
            transfers = 0;
            pairs = 0;
            withdrawn = 0;
            offer_waiting = 1'b0;
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            @(posedge clk);

            while (tbf_symbol(y0_re, y0_im, y1_re, y1_im, index, frame, gap) != 0) begin
                for (int c = 0; c < gap; c++) begin
                    in_valid  <= 1'b0;
                    pay_ready <= tbf_ready() != 0;
                    @(posedge clk);
                end
                in_valid  <= 1'b1;
                in_y[0]   <= {18'(y0_im), 18'(y0_re)};
                in_y[1]   <= {18'(y1_im), 18'(y1_re)};
                in_index  <= 12'(index);
                in_frame  <= frame != 0;
                pay_ready <= tbf_ready() != 0;
                @(posedge clk);
            end

            // Let the merge drain
            in_valid <= 1'b0;
            for (int c = 0; c < 20000; c++) begin
                pay_ready <= tbf_ready() != 0;
                @(posedge clk);
            end
            tbf_end(dropped, transfers, pairs, withdrawn);
            scenario++;
        end

        if (tbf_summary() != 0) $fatal(1, "unit_frame failed");
        $finish;
    end

endmodule
