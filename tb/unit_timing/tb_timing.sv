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
    import "DPI-C" function void tbt_accept(input int chain, input int low, input int high, input int freeze);
    import "DPI-C" function void tbt_restart(input int chain);
    import "DPI-C" function void tbt_realign();
    import "DPI-C" function void tbt_symbol(input int chain, input int on, input int mid, input int count);
    import "DPI-C" function void tbt_frequency(input int chain, input int frequency);
    import "DPI-C" function void tbt_hit(input int chain, input int count, input int metric);
    import "DPI-C" function void tbt_pair(input int on0, input int mid0, input int on1, input int mid1,
                                          input int index);
    import "DPI-C" function void tbt_drain(output int symbols_left, output int hits_left);
    import "DPI-C" function void tbt_skew(input int symbols);
    import "DPI-C" function int tbt_unpaired(input int count);
    import "DPI-C" function void tbt_progress(input longint cycle);
    import "DPI-C" function void tbt_check(input string what, input int ok);
    import "DPI-C" function int tbt_finish();

    localparam int KP = 2;
    localparam int KI = 12;
    localparam int THRESHOLD = 80;
    localparam int DRAIN = 400;

    // Chain 0 runs +skew symbols ahead of chain 1. The alignment pairs the
    // chains up to 184 symbols apart and never from 208 on.
    int skew = 0;
    int cycles = CYCLES;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #1 clk = ~clk;

    logic [1:0] in_valid, in_ready, restart, freeze;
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
            .freeze(freeze[j]),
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

    logic eq_valid, eq_frame_valid, aligned, disagree, unpaired;
    logic [1:0][31:0] eq_on, eq_mid;
    logic [11:0] eq_index;
    logic [1:0][11:0] hit_index;
    logic [1:0][15:0] overflow_count;
    logic [15:0] disagree_count, unpaired_count;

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
        .unpaired,
        .hit_index,
        .overflow_count,
        .disagree_count,
        .unpaired_count
    );

    // ADC words at 8 % above the nominal rate, queued as in the crossing FIFO
    real rate, credit [2];
    logic [47:0] queue [2][$];
    int deepest = 0;
    int stall_left [2];
    int pace_errors = 0;
    longint last_disagree = 0;
    int unpaired_pulses = 0;
    bit aligned_once = 1'b0;
    logic [7:0] recent_pops = '0;
    longint cycle = 0;

    // The loop integrator shows the update of a symbol this many clocks after
    // its sym_valid
    localparam int LOOP_UPDATE = 5;
    logic [1:0][LOOP_UPDATE:1] updated = '0;

    // Freeze windows of random length and start, binned by the clocks from the
    // last accepted word to the first and to the last frozen clock
    localparam int PHASES = 3;
    localparam int LENGTHS [7] = '{1, 2, 3, 4, 7, 40, 250};
    int freeze_left [2];
    bit freeze_before [2];
    int since_accept [2];
    int entry_phase [2][PHASES];
    int exit_phase [2][PHASES];
    int freeze_windows = 0;

    initial begin
        tbt_setup(SEED, 28.0, 500.0, 600.0, -450.0, KP, KI, THRESHOLD);
        void'($value$plusargs("skew=%d", skew));
        void'($value$plusargs("cycles=%d", cycles));
        if (skew != 0) tbt_skew(skew);
        rate = (SHORT_HOP ? 2.0 / 3.0 : 1.0 / 3.0) * 1.08;
        credit[0] = 0.0;
        credit[1] = 0.5;
        stall_left[0] = 0;
        stall_left[1] = 0;
        freeze_left[0] = 0;
        freeze_left[1] = 0;
        freeze_before[0] = 1'b0;
        freeze_before[1] = 1'b0;
        since_accept[0] = 0;
        since_accept[1] = 0;
        freeze = '0;
        for (int j = 0; j < 2; j++)
            for (int p = 0; p < PHASES; p++) begin
                entry_phase[j][p] = 0;
                exit_phase[j][p] = 0;
            end
        in_valid = '0;
        in_word = '0;
        restart = '0;
        realign = 1'b0;
        $display("variant %s, %0d cycles", SHORT_HOP ? "short-hop" : "long-hop", cycles);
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

        // Compare every symbol, then the loop integrator once it has taken the symbol
        for (int j = 0; j < 2; j++) begin
            if (updated[j][LOOP_UPDATE] && !restart[j]) tbt_frequency(j, 32'($signed(freq_offset[j])));
            updated[j] <= restart[j] ? '0 : {updated[j][LOOP_UPDATE-1:1], sym_valid[j]};
            if (sym_valid[j]) tbt_symbol(j, sym_on[j], sym_mid[j], 32'(sym_count[j]));
            if (hit_valid[j]) tbt_hit(j, 32'(hit_count[j]), 32'(hit_metric[j]));
        end
        if (unpaired) unpaired_pulses++;
        if (aligned) aligned_once = 1'b1;
        if (disagree) begin
            $display("  chains disagree: header at %0d and %0d, realign", hit_index[0], hit_index[1]);
            last_disagree = cycle;
        end

        // Bin the freeze edges, then hand accepted words to the model with the
        // freeze level of their clock
        for (int j = 0; j < 2; j++) begin
            automatic bit accepted = in_valid[j] && in_ready[j];
            automatic int phase = accepted ? 0 : (since_accept[j] < PHASES - 1 ? since_accept[j] : PHASES - 1);
            if (freeze[j] && !freeze_before[j]) entry_phase[j][phase]++;
            if (freeze[j] && freeze_left[j] == 0) exit_phase[j][phase]++;
            freeze_before[j] = freeze[j];
            since_accept[j] = accepted ? 1 : since_accept[j] + 1;
            if (accepted) begin
                tbt_accept(j, 32'(in_word[j][23:0]), 32'(in_word[j][47:24]), 32'(freeze[j]));
                void'(queue[j].pop_front());
            end
            credit[j] += rate;
            while (credit[j] >= 1.0) begin
                credit[j] -= 1.0;
                tbt_generate(j, low, high);
                queue[j].push_back({24'(high), 24'(low)});
            end
            if (queue[j].size() > deepest && cycle < cycles - DRAIN) deepest = queue[j].size();
        end

        // Random gaps, a long stall now and then, one restart and one realign.
        // The input stops before the end, so that every symbol and hit of the
        // model must have left the RTL by then. A run with skewed chains has no
        // long stalls, restart or realign, because they shift the chains
        // against each other at the alignment.
        for (int j = 0; j < 2; j++) begin
            if (stall_left[j] > 0)
                stall_left[j]--;
            else if ($urandom_range(0, 2999) == 0 && skew == 0)
                stall_left[j] = 150;
            in_valid[j] <= queue[j].size() > 0 && stall_left[j] == 0 && $urandom_range(0, 9) != 0
                           && cycle < cycles - DRAIN;
            in_word[j] <= queue[j].size() > 0 ? queue[j][0] : '0;
        end
        restart <= (cycle == cycles / 2 && skew == 0) ? 2'b10 : 2'b00;

        // Freeze each loop now and then, from one clock to a few hundred
        for (int j = 0; j < 2; j++) begin
            if (freeze_left[j] > 0) begin
                freeze_left[j]--;
            end else if (freeze[j]) begin
                freeze[j] <= 1'b0;
            end else if ($urandom_range(0, 299) == 0 && cycle < cycles - DRAIN) begin
                automatic int length = LENGTHS[$urandom_range(0, 6)];
                freeze[j] <= 1'b1;
                freeze_left[j] = length - 1;
                freeze_windows++;
            end
        end
        realign <= (cycle == cycles / 4 && skew == 0) || disagree;

        if (cycle % 10000 == 0) tbt_progress(cycle);
        if (cycle == cycles) begin
            tbt_drain(symbols_left, hits_left);
            tbt_check("every model symbol was produced", int'(symbols_left == 0));
            tbt_check("every model hit was produced", int'(hits_left == 0));
            tbt_check("input queue stays short", int'(deepest < 400));
            tbt_check("pacing rule", int'(pace_errors == 0));
            if (skew <= 184) begin
                tbt_check("aligned at the end", int'(aligned));
            end else if (skew >= 208) begin
                tbt_check("never aligned", int'(!aligned_once));
                tbt_check("unpaired header pairs reported", int'(unpaired_pulses > 0 && unpaired_count == 16'(unpaired_pulses)));
            end
            $display("%0d unpaired header pairs, model %0d", unpaired_count, tbt_unpaired(unpaired_pulses));
            tbt_check("no disagreement in the last quarter", int'(last_disagree < cycles * 3 / 4));
            tbt_check("no overflow", int'(overflow_count == '0));
            for (int j = 0; j < 2 && skew == 0; j++)
                for (int p = 0; p < PHASES; p++) begin
                    $display("chain %0d: %0d freeze entries and %0d exits %0d%s clocks after a word", j,
                             entry_phase[j][p], exit_phase[j][p], p, p == PHASES - 1 ? string'(" or more") : string'(""));
                    tbt_check("freeze edges at every phase of the words", int'(entry_phase[j][p] >= 3
                                                                              && exit_phase[j][p] >= 3));
                end
            $display("%0d freeze windows", freeze_windows);
            $display("deepest input queue %0d words, %0d symbols and %0d hits in flight", deepest, symbols_left,
                     hits_left);
            if (tbt_finish() != 0) $fatal(1, "timing testbench failed");
            $finish;
        end
    end

endmodule
