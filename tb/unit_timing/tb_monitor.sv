// Link monitor testbench

module tb_monitor #(
    parameter int CYCLES = 60000
);

    import "DPI-C" function chandle trm_monitor_create(input int stream);
    import "DPI-C" function void trm_monitor_axis(input chandle monitor, input int imag);
    import "DPI-C" function int trm_monitor_symbol(input chandle monitor, input int re, input int im,
                                                   input int decision_re, input int decision_im,
                                                   input int index, input int frame_valid,
                                                   input int hist_enable);
    import "DPI-C" function void trm_monitor_crc(input chandle monitor, input int ok);
    import "DPI-C" function void trm_monitor_phase(input chandle monitor, input int pd0, input int pd1);
    import "DPI-C" function void trm_monitor_snapshot(input chandle monitor);
    import "DPI-C" function void trm_monitor_read(input chandle monitor, output longint values [8]);
    import "DPI-C" function int trm_monitor_bin(input chandle monitor, input int bin);

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #1 clk = ~clk;

    logic sym_valid, sym_frame_valid, crc_valid, crc_ok, pd_valid;
    logic hist_enable, hist_imag, hist_clear, snapshot;
    logic [35:0] sym_value, sym_decision;
    logic [11:0] sym_index;
    logic [1:0][15:0] pd;
    logic [7:0] hist_addr;

    logic [1:0][17:0] hist_data;
    logic [1:0] hist_busy, frame_done;
    logic [1:0][15:0] pilot_errors, crc_pass, crc_fail;
    logic [1:0][31:0] mse_sum;
    logic [1:0][1:0][15:0] pd_mean;
    logic [1:0][1:0][31:0] pd_mean_square;

    chandle model [2];

    for (genvar i = 0; i < 2; i++) begin : stream
        mon_link #(
            .STREAM(i)
        ) dut (
            .clk,
            .rst_n,
            .sym_valid,
            .sym_value,
            .sym_decision,
            .sym_index,
            .sym_frame_valid,
            .crc_valid,
            .crc_ok,
            .pd_valid,
            .pd,
            .hist_enable,
            .hist_imag,
            .hist_clear,
            .hist_addr,
            .hist_data(hist_data[i]),
            .hist_busy(hist_busy[i]),
            .snapshot,
            .pilot_errors(pilot_errors[i]),
            .crc_pass(crc_pass[i]),
            .crc_fail(crc_fail[i]),
            .mse_sum(mse_sum[i]),
            .pd_mean(pd_mean[i]),
            .pd_mean_square(pd_mean_square[i]),
            .frame_done(frame_done[i])
        );
    end

    int passed = 0, failed = 0;

    function automatic void check(input string what, input int i, input longint expected, input longint got);
        if (expected == got) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20) $display("FAIL %s stream %0d: model %0d, RTL %0d", what, i, expected, got);
        end
    endfunction

    // 16-QAM decisions with noise, QPSK pilots with a few sign errors
    function automatic int level();
        return (2 * int'($urandom_range(0, 3)) - 3) * 8192;
    endfunction

    longint cycle = 0;
    int index = 0, frame = 0, pd_blocks = 0, pd_total = 0, pd_check_at = -1;
    int frames_checked [2] = '{0, 0};
    bit frame_on = 1'b1;
    logic [35:0] pending_value, pending_decision;
    longint values [8];

    initial begin
        for (int i = 0; i < 2; i++) begin
            model[i] = trm_monitor_create(i);
            trm_monitor_axis(model[i], 1);
        end
        {sym_valid, sym_frame_valid, crc_valid, crc_ok, pd_valid, hist_clear, snapshot} = '0;
        hist_enable = 1'b1;
        hist_imag = 1'b1;
        hist_addr = '0;
        sym_value = '0;
        sym_decision = '0;
        sym_index = '0;
        pd = '0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        $display("monitor testbench, %0d cycles", CYCLES);
    end

    always @(posedge clk) if (rst_n) begin
        cycle++;

        // Results of earlier cycles
        for (int i = 0; i < 2; i++) begin
            if (frame_done[i]) begin
                trm_monitor_read(model[i], values);
                check("mse sum", i, values[3], longint'(mse_sum[i]));
                frames_checked[i]++;
            end
            if (cycle == pd_check_at) begin
                trm_monitor_read(model[i], values);
                check("pd mean 0", i, values[4], longint'($signed(pd_mean[i][0])));
                check("pd mean 1", i, values[5], longint'($signed(pd_mean[i][1])));
                check("pd mean square 0", i, values[6], longint'(pd_mean_square[i][0]));
                check("pd mean square 1", i, values[7], longint'(pd_mean_square[i][1]));
            end
        end
        if (cycle > 1 && $past(snapshot))
            for (int i = 0; i < 2; i++) begin
                trm_monitor_read(model[i], values);
                check("pilot errors", i, values[0], longint'(pilot_errors[i]));
                check("crc pass", i, values[1], longint'(crc_pass[i]));
                check("crc fail", i, values[2], longint'(crc_fail[i]));
            end

        // Inputs of this cycle go to the model as the RTL samples them, snapshot first
        if (snapshot)
            for (int i = 0; i < 2; i++) trm_monitor_snapshot(model[i]);
        if (sym_valid)
            for (int i = 0; i < 2; i++)
                void'(trm_monitor_symbol(model[i], int'($signed(sym_value[17:0])), int'($signed(sym_value[35:18])),
                                         int'($signed(sym_decision[17:0])), int'($signed(sym_decision[35:18])),
                                         int'(sym_index), int'(sym_frame_valid), int'(hist_enable)));
        if (crc_valid)
            for (int i = 0; i < 2; i++) trm_monitor_crc(model[i], int'(crc_ok));
        if (pd_valid) begin
            for (int i = 0; i < 2; i++) trm_monitor_phase(model[i], int'($signed(pd[0])), int'($signed(pd[1])));
            pd_total++;
            if (pd_total % 4096 == 0) pd_check_at = int'(cycle) + 3;
        end

        // Next inputs
        sym_valid <= $urandom_range(0, 9) < 6;
        if (sym_valid) begin
            index = (index + 1) % 4096;
            if (index == 0) begin
                frame++;
                frame_on = frame != 3;
            end
        end
        begin
            int dre, dim, noise_re, noise_im;
            dre = level();
            dim = level();
            if (index >= 64 && index % 32 == 0) begin
                dre = $urandom_range(0, 1) ? 16384 : -16384;
                dim = $urandom_range(0, 1) ? 16384 : -16384;
            end
            noise_re = int'($urandom_range(0, 6000)) - 3000;
            noise_im = int'($urandom_range(0, 6000)) - 3000;
            if ($urandom_range(0, 999) == 0) noise_re = 40000;
            sym_value <= {18'(dim + noise_im), 18'(dre + noise_re)};
            sym_decision <= {18'(dim), 18'(dre)};
        end
        sym_index <= 12'(index);
        sym_frame_valid <= frame_on;
        crc_valid <= sym_valid && index == 4095;
        crc_ok <= $urandom_range(0, 3) != 0;
        pd_valid <= $urandom_range(0, 1) == 1;
        pd <= {16'(int'($urandom_range(0, 16000)) - 8000), 16'(int'($urandom_range(0, 4000)) - 1000)};
        snapshot <= cycle % 5000 == 0;

        // Stop the histogram, read every bin, then clear it
        hist_enable <= cycle < CYCLES - 1000;
        if (cycle >= CYCLES - 900 && cycle < CYCLES - 900 + 256) hist_addr <= 8'(cycle - (CYCLES - 900));
        if (cycle >= CYCLES - 897 && cycle < CYCLES - 897 + 256)
            for (int i = 0; i < 2; i++)
                check("histogram bin", i, longint'(trm_monitor_bin(model[i], int'(cycle - (CYCLES - 897)))),
                      longint'(hist_data[i]));
        hist_clear <= cycle == CYCLES - 500;
        if (cycle == CYCLES - 100)
            for (int i = 0; i < 2; i++) begin
                hist_addr <= 8'd100;
                check("histogram busy after clear", i, 0, longint'(hist_busy[i]));
            end
        if (cycle == CYCLES - 97)
            for (int i = 0; i < 2; i++) check("histogram cleared", i, 0, longint'(hist_data[i]));

        if (cycle % 10000 == 0) $display("cycle %0d: frame %0d, %0d passed, %0d failed", cycle, frame, passed, failed);
        if (cycle == CYCLES) begin
            check("frames with an MSE result", 0, 1, longint'(frames_checked[0] >= 3));
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0) $fatal(1, "monitor testbench failed");
            $finish;
        end
    end

endmodule
