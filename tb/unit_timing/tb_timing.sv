// Timing units testbench

module tb_timing #(
    parameter bit SHORT_HOP = 1'b0,
    parameter int CYCLES = 60000,
    parameter int SEED = 1
);

    import "DPI-C" function void tbt_setup(input int seed, input real snr_db, input real amplitude,
                                           input real ppm0, input real ppm1, input int kp, input int ki,
                                           input int threshold);
    import "DPI-C" function void tbt_generate(input int chain, output int low, output int high);
    import "DPI-C" function void tbt_accept(input int chain, input int low, input int high);
    import "DPI-C" function void tbt_restart(input int chain);
    import "DPI-C" function void tbt_realign();
    import "DPI-C" function void tbt_symbol(input int chain, input int on, input int mid, input int count);
    import "DPI-C" function void tbt_hit(input int chain, input int count, input int metric);
    import "DPI-C" function void tbt_pair(input int on0, input int mid0, input int on1, input int mid1,
                                          input int index);
    import "DPI-C" function void tbt_drain(output int symbols_left, output int hits_left);
    import "DPI-C" function void tbt_progress(input longint cycle);
    import "DPI-C" function void tbt_check(input string what, input int ok);
    import "DPI-C" function int tbt_finish();

    localparam int KP = 2;
    localparam int KI = 12;
    localparam int THRESHOLD = 80;
    localparam int DRAIN = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #1 clk = ~clk;

    logic [1:0] in_valid, in_ready, restart;
    logic [1:0][47:0] in_word;
    logic [1:0] sym_valid, hit_valid;
    logic [1:0][31:0] sym_on, sym_mid;
    logic [1:0][15:0] sym_count, hit_count, hit_metric;
    logic [1:0][21:0] freq_offset;
    logic realign;

    for (genvar j = 0; j < 2; j++) begin : chain
        tr_chain #(
            .SHORT_HOP(SHORT_HOP)
        ) dut (
            .clk,
            .rst_n,
            .in_valid(in_valid[j]),
            .in_word(in_word[j]),
            .in_ready(in_ready[j]),
            .restart(restart[j]),
            .freeze(1'b0),
            .kp_shift(5'(KP)),
            .ki_shift(5'(KI)),
            .hdr_threshold(8'(THRESHOLD)),
            .sym_valid(sym_valid[j]),
            .sym_on(sym_on[j]),
            .sym_mid(sym_mid[j]),
            .sym_count(sym_count[j]),
            .hit_valid(hit_valid[j]),
            .hit_count(hit_count[j]),
            .hit_metric(hit_metric[j]),
            .freq_offset(freq_offset[j])
        );
    end

    logic eq_valid, eq_frame_valid, aligned, disagree;
    logic [1:0][31:0] eq_on, eq_mid;
    logic [11:0] eq_index;
    logic [1:0][11:0] hit_index;
    logic [1:0][15:0] overflow_count;
    logic [15:0] disagree_count;

    align_pace #(
        .SHORT_HOP(SHORT_HOP)
    ) pacer (
        .clk,
        .rst_n,
        .sym_valid,
        .sym_on,
        .sym_mid,
        .sym_count,
        .hit_valid,
        .hit_count,
        .restart,
        .realign,
        .eq_valid,
        .eq_on,
        .eq_mid,
        .eq_index,
        .eq_frame_valid,
        .aligned,
        .disagree,
        .hit_index,
        .overflow_count,
        .disagree_count
    );

    // ADC words at 8 % above the nominal rate, queued as in the crossing FIFO
    real rate, credit [2];
    logic [47:0] queue [2][$];
    int deepest = 0;
    int stall_left [2];
    int pace_errors = 0;
    longint last_disagree = 0;
    logic [7:0] recent_pops = '0;
    longint cycle = 0;

    initial begin
        tbt_setup(SEED, 28.0, 500.0, 600.0, -450.0, KP, KI, THRESHOLD);
        rate = (SHORT_HOP ? 2.0 / 3.0 : 1.0 / 3.0) * 1.08;
        credit[0] = 0.0;
        credit[1] = 0.5;
        stall_left[0] = 0;
        stall_left[1] = 0;
        in_valid = '0;
        in_word = '0;
        restart = '0;
        realign = 1'b0;
        $display("variant %s, %0d cycles", SHORT_HOP ? "short-hop" : "long-hop", CYCLES);
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
    end

    always @(posedge clk) if (rst_n) begin
        int low, high, symbols_left, hits_left;
        cycle++;

        // Compare the paced pairs, then apply restarts, then the chain outputs
        if (eq_valid) begin
            tbt_pair(eq_on[0], eq_mid[0], eq_on[1], eq_mid[1], 32'(eq_index));
            if (!eq_frame_valid) tbt_check("frame timing valid with a pair", 0);
        end
        recent_pops = {recent_pops[6:0], eq_valid};
        if (SHORT_HOP ? $countones(recent_pops[3:0]) > 3
                      : ($countones(recent_pops) > 3 || (recent_pops[0] && recent_pops[1])))
            pace_errors++;

        if (restart[1]) tbt_restart(1);
        if (realign) tbt_realign();

        for (int j = 0; j < 2; j++) begin
            if (sym_valid[j]) tbt_symbol(j, sym_on[j], sym_mid[j], 32'(sym_count[j]));
            if (hit_valid[j]) tbt_hit(j, 32'(hit_count[j]), 32'(hit_metric[j]));
        end
        if (disagree) begin
            $display("  chains disagree: header at %0d and %0d, realign", hit_index[0], hit_index[1]);
            last_disagree = cycle;
        end

        // Hand accepted words to the model
        for (int j = 0; j < 2; j++) begin
            if (in_valid[j] && in_ready[j]) begin
                tbt_accept(j, 32'(in_word[j][23:0]), 32'(in_word[j][47:24]));
                void'(queue[j].pop_front());
            end
            credit[j] += rate;
            while (credit[j] >= 1.0) begin
                credit[j] -= 1.0;
                tbt_generate(j, low, high);
                queue[j].push_back({24'(high), 24'(low)});
            end
            if (queue[j].size() > deepest && cycle < CYCLES - DRAIN) deepest = queue[j].size();
        end

        // Random gaps, a long stall now and then, one restart and one realign.
        // The input stops before the end, so that every symbol and hit of the
        // model must have left the RTL by then.
        for (int j = 0; j < 2; j++) begin
            if (stall_left[j] > 0)
                stall_left[j]--;
            else if ($urandom_range(0, 2999) == 0)
                stall_left[j] = 150;
            in_valid[j] <= queue[j].size() > 0 && stall_left[j] == 0 && $urandom_range(0, 9) != 0
                           && cycle < CYCLES - DRAIN;
            in_word[j] <= queue[j].size() > 0 ? queue[j][0] : '0;
        end
        restart <= (cycle == CYCLES / 2) ? 2'b10 : 2'b00;
        realign <= cycle == CYCLES / 4 || disagree;

        if (cycle % 10000 == 0) tbt_progress(cycle);
        if (cycle == CYCLES) begin
            tbt_drain(symbols_left, hits_left);
            tbt_check("every model symbol was produced", int'(symbols_left == 0));
            tbt_check("every model hit was produced", int'(hits_left == 0));
            tbt_check("input queue stays short", int'(deepest < 400));
            tbt_check("pacing rule", int'(pace_errors == 0));
            tbt_check("aligned at the end", int'(aligned));
            tbt_check("no disagreement in the last quarter", int'(last_disagree < CYCLES * 3 / 4));
            tbt_check("no overflow", int'(overflow_count == '0));
            $display("deepest input queue %0d words, %0d symbols and %0d hits in flight", deepest, symbols_left,
                     hits_left);
            if (tbt_finish() != 0) $fatal(1, "timing testbench failed");
            $finish;
        end
    end

endmodule
