// I/Q correction update testbench
`timescale 1ps / 1ps

module tb_iq #(
    parameter int UPDATES = 48,
    parameter int SEED = 1
);
    import shell_pkg::*;

    localparam longint BUS_PERIOD = 20_000;
    localparam longint CORE_PERIOD = 13_334;

    // A host transaction on the QSPI port takes at least 20 SCK cycles at
    // 50 MHz, so no two register accesses start closer than this
    localparam longint ACCESS_SPACING = 400_000;

    // Words that the correction takes from this many core clock edges after
    // the commit must use the new set
    localparam int COMMIT_EDGES = 5;

    logic bus_clk = 1'b0, core_clk = 1'b0, eth_clk = 1'b0, sdram_clk = 1'b0;
    logic [1:0] adc_clk = 2'b00;
    logic bus_rst_n = 1'b0, core_rst_n = 1'b0;
    logic [1:0] adc_rst_n = 2'b00;

    always #(BUS_PERIOD / 2) bus_clk = ~bus_clk;
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #4_000 eth_clk = ~eth_clk;
    always #3_750 sdram_clk = ~sdram_clk;

    // ADC 0 at 50 MHz and ADC 1 at 100 MHz, each with its own phase
    initial begin
        #3_300;
        forever #10_000 adc_clk[0] = ~adc_clk[0];
    end

    initial begin
        #1_700;
        forever #5_000 adc_clk[1] = ~adc_clk[1];
    end

    // Register bus
    logic        host_start = 1'b0, host_write = 1'b0;
    logic [15:0] host_addr = '0;
    logic [31:0] host_wdata = '0;
    logic        host_done, host_error;
    logic [31:0] host_rdata;
    iq_coeffs_t  iq_coeffs [2];
    logic        iq_update_toggle;

    /* verilator lint_off PINCONNECTEMPTY */
    shell_regs registers (
        .bus_clk, .bus_rst_n,
        .host_start, .host_write, .host_addr, .host_wdata, .host_done, .host_error, .host_rdata,
        .core_clk, .core_rst_n,
        .creg_wr(), .creg_rd(), .creg_addr(), .creg_wdata(), .creg_ack(1'b0), .creg_rdata('0),
        .core_status('0), .core_irq(1'b0),
        .eth_clk, .eth_rst_n(1'b0),
        .ereg_wr(), .ereg_rd(), .ereg_addr(), .ereg_wdata(), .ereg_ack(1'b0), .ereg_error(1'b0), .ereg_rdata('0),
        .sdram_clk, .sdram_rst_n(1'b0),
        .sreg_wr(), .sreg_rd(), .sreg_addr(), .sreg_wdata(), .sreg_ack(1'b0), .sreg_error(1'b0), .sreg_rdata('0),
        .breg_wr(), .breg_rd(), .breg_ack(1'b0), .breg_error(1'b0), .breg_rdata('0),
        .soft_reset(), .bus_reset_request(), .flag_clear(), .flag_clear_toggle(),
        .flags_ref('0), .pll_locked_ref(2'b11), .adc_rst_n, .adc_running(2'b11), .adc_hold(2'b00),
        .adc_overflow(2'b00), .chain_in_reset(2'b00), .adc_rate('{16'd0, 16'd0}),
        .stop_cycles(), .stable_cycles(), .iq_coeffs, .iq_update_toggle,
        .adc_sclk(), .adc_cs_n(), .adc_pdwn(), .adc_sdio_out(), .adc_sdio_oe(), .adc_sdio_in(2'b00),
        .led(), .host_irq_n()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Both chains with random samples on their pins
    logic [1:0][11:0] adc_data;
    logic [1:0]       chain_valid, chain_ready = 2'b00, chain_fault, in_reset, overflow;
    logic [1:0][47:0] chain_word;

    for (genvar j = 0; j < 2; j++) begin : chain
        adc_chain adc (
            .adc_clk(adc_clk[j]), .adc_rst_n(adc_rst_n[j]), .adc_data(adc_data[j]),
            .core_clk, .core_rst_n, .bus_rst_n,
            .coeffs(iq_coeffs[j]), .coeffs_toggle(iq_update_toggle),
            .chain_valid(chain_valid[j]), .chain_word(chain_word[j]), .chain_ready(chain_ready[j]),
            .chain_fault(chain_fault[j]), .in_reset(in_reset[j]), .overflow(overflow[j])
        );

        // Odd bits ahead of the rising edge, even bits ahead of the falling edge
        logic [11:0] sample_i, sample_q;

        always @(posedge adc_clk[j]) begin
            sample_i = 12'($urandom);
            sample_q = 12'($urandom);
        end

        always @(adc_clk[j]) begin
            #(j == 0 ? 5_000 : 2_500);
            for (int p = 0; p < 6; p++) begin
                adc_data[j][p]     = adc_clk[j] ? sample_i[2*p]     : sample_i[2*p + 1];
                adc_data[j][p + 6] = adc_clk[j] ? sample_q[2*p]     : sample_q[2*p + 1];
            end
        end
    end

    // Reference correction, written from the shell specification
    function automatic logic [11:0] sat12(input longint value);
        if (value > 2047) return 12'h7FF;
        if (value < -2048) return 12'h800;
        return 12'(value);
    endfunction

    function automatic logic [47:0] correct(input logic [47:0] raw, input iq_coeffs_t c);
        logic [47:0] out;
        for (int s = 0; s < 2; s++) begin
            longint i = longint'($signed(raw[24*s +: 12]));
            longint q = longint'($signed(raw[24*s + 12 +: 12]));
            longint di = i - longint'(c.dc_i);
            longint dq = q - longint'(c.dc_q);
            out[24*s +: 12] = sat12(di);
            out[24*s + 12 +: 12] = sat12((longint'(c.gain_q) * dq + longint'(c.phase_q) * di + 8192) >>> 14);
        end
        return out;
    endfunction

    // Committed sets of each chain and what the bench has written but not committed
    iq_coeffs_t committed [2][$];
    longint     commit_edge [2][$];
    iq_coeffs_t written [2];
    int         current [2];

    // Raw words as the capture writes them into the FIFO, and the core clock
    // edge at which the correction takes each word
    logic [47:0] raw_words [2][$];
    longint      entry_time [2][$];

    int words_checked [2] = '{0, 0};
    int mixed_words = 0, early_words = 0, late_words = 0, readback_errors = 0;
    int switches [2] = '{0, 0};
    int passed = 0, failed = 0;

    function automatic void check(input string what, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s %s", what, detail);
        end else begin
            failed++;
            $display("FAIL %s %s", what, detail);
        end
    endfunction

    for (genvar j = 0; j < 2; j++) begin : observe
        always @(negedge adc_clk[j])
            if (chain[j].adc.word_valid && !chain[j].adc.fifo_full) raw_words[j].push_back(chain[j].adc.word);
    end

    // Let the read side of each chain change only at core clock edges while
    // the core runs, since the core logic behind it takes no other reset
    longint core_edge_time = 0;
    int     read_off_edge = 0;

    always @(posedge core_clk) core_edge_time = $time;

    for (genvar j = 0; j < 2; j++) begin : edges
        always @(chain[j].adc.loaded or chain[j].adc.fifo_empty or chain_valid[j]) begin
            if (core_rst_n && $time != core_edge_time) begin
                read_off_edge++;
                if (read_off_edge == 1)
                    $display("chain %0d read side changed %0d ps after the core clock edge at %0d ps",
                             j, $time - core_edge_time, core_edge_time);
            end
        end
    end

    // Stall the outputs at random, record each word the correction takes at the
    // next edge, and check each word that leaves
    bit words_checking = 1'b1;

    always @(negedge core_clk) begin
        chain_ready = core_rst_n ? {$urandom_range(0, 3) != 0, $urandom_range(0, 3) != 0} : 2'b00;
        for (int j = 0; j < 2; j++) begin
            automatic logic advance = !chain_valid[j] || chain_ready[j];
            automatic logic waiting = j == 0 ? chain[0].adc.loaded && !chain[0].adc.fifo_empty
                                             : chain[1].adc.loaded && !chain[1].adc.fifo_empty;
            if (advance && waiting) entry_time[j].push_back($time + CORE_PERIOD / 2);
            if (chain_valid[j] && chain_ready[j] && words_checking) check_word(j, chain_word[j]);
        end
    end

    task automatic check_word(input int j, input logic [47:0] word);
        logic [47:0] raw;
        longint entered;
        int used = -1;
        if (raw_words[j].size() == 0 || entry_time[j].size() == 0) begin
            check("word_source", 1'b0, $sformatf("chain %0d delivered a word that was never captured", j));
            return;
        end
        raw = raw_words[j].pop_front();
        entered = entry_time[j].pop_front();
        words_checked[j]++;

        // The word must equal the raw word corrected with one whole committed set
        for (int k = current[j]; k < committed[j].size() && used < 0; k++)
            if (correct(raw, committed[j][k]) == word) used = k;
        if (used < 0) begin
            mixed_words++;
            if (mixed_words <= 5)
                $display("chain %0d word %0d: %012x from raw %012x fits no committed set from set %0d on",
                         j, words_checked[j], word, raw, current[j]);
            return;
        end

        // A set applies from its commit, and to every word taken COMMIT_EDGES later
        if (used > current[j]) switches[j]++;
        current[j] = used;
        if (entered < commit_edge[j][used]) begin
            early_words++;
            if (early_words <= 5) $display("chain %0d took a word at %0d ps with set %0d, committed at %0d ps",
                                           j, entered, used, commit_edge[j][used]);
        end
        if (used + 1 < committed[j].size() && entered >= commit_edge[j][used + 1] + COMMIT_EDGES * CORE_PERIOD
            && correct(raw, committed[j][used + 1]) != word) begin
            late_words++;
            if (late_words <= 5) $display("chain %0d took a word at %0d ps with set %0d, set %0d committed at %0d ps",
                                          j, entered, used, used + 1, commit_edge[j][used + 1]);
        end
    endtask

    // One register access, no sooner than a host transaction allows
    longint last_access = 0;

    task automatic bus_access(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] rdata, output longint taken);
        if ($time < last_access + ACCESS_SPACING) #(last_access + ACCESS_SPACING - $time);
        @(negedge bus_clk);
        last_access = $time;
        host_start = 1'b1;
        host_write = write;
        host_addr = 16'(address);
        host_wdata = data;
        taken = $time + BUS_PERIOD / 2;
        @(negedge bus_clk);
        host_start = 1'b0;
        while (!host_done) @(negedge bus_clk);
        rdata = host_rdata;
    endtask

    task automatic write_set(input int j, input iq_coeffs_t c);
        logic [31:0] ignored;
        longint taken;
        bus_access(1'b1, 'h20 + 4 * j, 32'($signed(c.dc_i)), ignored, taken);
        bus_access(1'b1, 'h21 + 4 * j, 32'($signed(c.dc_q)), ignored, taken);
        bus_access(1'b1, 'h22 + 4 * j, 32'($signed(c.gain_q)), ignored, taken);
        bus_access(1'b1, 'h23 + 4 * j, 32'($signed(c.phase_q)), ignored, taken);
        written[j] = c;
    endtask

    task automatic commit(input logic [1:0] chains);
        logic [31:0] ignored;
        longint taken;
        bus_access(1'b1, 'h28, 32'(chains), ignored, taken);
        for (int j = 0; j < 2; j++)
            if (chains[j]) begin
                committed[j].push_back(written[j]);
                commit_edge[j].push_back(taken);
            end
    endtask

    function automatic iq_coeffs_t random_set();
        iq_coeffs_t c;
        c.dc_i = 12'($signed($urandom_range(0, 400)) - 200);
        c.dc_q = 12'($signed($urandom_range(0, 400)) - 200);
        c.gain_q = 16'($signed($urandom_range(0, 8000)) + 12384);
        c.phase_q = 16'($signed($urandom_range(0, 6000)) - 3000);
        return c;
    endfunction

    initial begin
        logic [31:0] value;
        longint taken;
        logic [1:0] chains;
        int j;
        void'($urandom(SEED));
        for (int j = 0; j < 2; j++) begin
            committed[j].push_back(IQ_COEFFS_DEFAULT);
            commit_edge[j].push_back(0);
            written[j] = IQ_COEFFS_DEFAULT;
            current[j] = 0;
        end
        $display("I/Q correction update testbench, %0d updates", UPDATES);
        #200_000;
        bus_rst_n = 1'b1;
        core_rst_n = 1'b1;
        adc_rst_n = 2'b11;
        #2_000_000;

        for (int update = 0; update < UPDATES; update++) begin
            chains = 2'($urandom_range(1, 3));
            j = chains == 2'b10 ? 1 : 0;

            // Write new values for one or both chains, and sometimes for a
            // chain that the commit leaves out, then let words flow before
            // the commit to show that written values wait for it
            for (int c = 0; c < 2; c++)
                if (chains[c] || $urandom_range(0, 3) == 0) write_set(c, random_set());
            bus_access(1'b0, 'h22 + 4 * j, '0, value, taken);
            if (value != 32'($signed(written[j].gain_q))) readback_errors++;
            #($urandom_range(0, 2_000) * 1_000);
            commit(chains);
            #($urandom_range(500, 3_000) * 1_000);
            if (update % 8 == 7)
                $display("update %0d: %0d and %0d words checked, %0d and %0d set changes seen", update + 1,
                         words_checked[0], words_checked[1], switches[0], switches[1]);
        end
        #5_000_000;

        check("every_word_one_set", mixed_words == 0 && words_checked[0] > 4_000 && words_checked[1] > 8_000,
              $sformatf("%0d and %0d words checked, %0d fit no committed set", words_checked[0], words_checked[1],
                        mixed_words));
        check("set_from_commit", early_words == 0 && late_words == 0,
              $sformatf("%0d words with a set before its commit, %0d with the old set %0d core clocks after",
                        early_words, late_words, COMMIT_EDGES));
        check("every_set_used", switches[0] == committed[0].size() - 1 && switches[1] == committed[1].size() - 1,
              $sformatf("chain 0 used %0d of %0d new sets, chain 1 %0d of %0d", switches[0],
                        committed[0].size() - 1, switches[1], committed[1].size() - 1));
        check("readback", readback_errors == 0, $sformatf("%0d written values read back wrong", readback_errors));
        check("no_overflow", overflow == 2'b00 && chain_fault == 2'b00,
              $sformatf("overflow %b, chain fault %b", overflow, chain_fault));

        // Reset the bus domain in mid-traffic, which loads the default sets
        $display("bus reset in mid-traffic");
        words_checking = 1'b0;
        #7_777;
        bus_rst_n = 1'b0;
        #1_000_000;
        bus_rst_n = 1'b1;
        #1_000_000;
        check("bus_reset_on_core_edges", read_off_edge == 0 && chain_fault == 2'b00 && overflow == 2'b00,
              $sformatf("read side changed %0d times between core clock edges, chain fault %b, overflow %b",
                        read_off_edge, chain_fault, overflow));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "I/Q correction testbench failed");
        $finish;
    end

endmodule
