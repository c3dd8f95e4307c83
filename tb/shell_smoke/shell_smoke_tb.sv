// Shell smoke test

`timescale 1ns / 1ps

module shell_smoke_tb;

    localparam real REF_HALF = 20.0;
    localparam real SCK_HALF = 10.0;

    logic        ref_clk = 0;
    logic        reset_n = 0;
    logic [3:0]  led;
    logic [1:0]  dco = '0;
    logic [1:0]  dco_run = 2'b11;
    real         dco_half [2] = '{10.0, 5.0};
    logic [11:0] adc_pins [2];
    logic        qspi_sck = 0, qspi_cs_n = 1;
    logic [3:0]  host_out = '0, host_oe = '0;
    wire  [3:0]  qspi_io;
    wire         adc0_sdio, adc1_sdio, phy_mdio;
    wire  [31:0] sdram_dq;
    logic        host_irq_n;

    logic             core_clk, core_rst_n;
    logic [1:0]       chain_valid, chain_fault;
    logic [1:0][47:0] chain_word;
    logic [1:0]       chain_ready = 2'b11;
    logic             creg_wr, creg_rd, creg_ack = 0;
    logic [7:0]       creg_addr;
    logic [31:0]      creg_wdata, creg_rdata = '0;
    logic [31:0]      core_regs [256];
    logic             pay_ready;

    int passed = 0, failed = 0;

    task automatic check(input string what, input logic ok);
        if (ok) begin passed++; $display("[%t] PASS %s", $realtime, what); end
        else    begin failed++; $display("[%t] FAIL %s", $realtime, what); end
    endtask

    assign qspi_io[0] = host_oe[0] ? host_out[0] : 1'bz;
    assign qspi_io[1] = host_oe[1] ? host_out[1] : 1'bz;
    assign qspi_io[2] = host_oe[2] ? host_out[2] : 1'bz;
    assign qspi_io[3] = host_oe[3] ? host_out[3] : 1'bz;
    pullup (qspi_io[0]);
    pullup (qspi_io[1]);
    pullup (qspi_io[2]);
    pullup (qspi_io[3]);

    rx_shell dut (
        .ref_clk, .reset_n, .led,
        .adc0_dco(dco[0]), .adc0_data(adc_pins[0]), .adc0_sclk(), .adc0_sdio, .adc0_cs_n(), .adc0_pdwn(),
        .adc1_dco(dco[1]), .adc1_data(adc_pins[1]), .adc1_sclk(), .adc1_sdio, .adc1_cs_n(), .adc1_pdwn(),
        .sdram_ck(), .sdram_cke(), .sdram_cs_n(), .sdram_ras_n(), .sdram_cas_n(), .sdram_we_n(),
        .sdram_ba(), .sdram_a(), .sdram_dqm(), .sdram_dq,
        .rgmii_txc(), .rgmii_tx_ctl(), .rgmii_txd(), .phy_mdc(), .phy_mdio, .phy_rst_n(),
        .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
        .core_clk, .core_rst_n,
        .chain_valid, .chain_word, .chain_ready, .chain_fault,
        .creg_wr, .creg_rd, .creg_addr, .creg_wdata, .creg_ack, .creg_rdata,
        .pay_valid(1'b0), .pay_data(16'd0), .pay_pair(1'b0), .pay_break(1'b0), .pay_ready,
        .cap_valid(1'b0), .cap_record(44'd0),
        .core_status(16'h8001), .core_irq(1'b0)
    );

    // Run the reference clock
    always #(REF_HALF) ref_clk = !ref_clk;

    // Send a counting ramp from each ADC
    // Odd bits are set up for the rising DCO edge and even bits for the falling one.
    for (genvar j = 0; j < 2; j++) begin : adc
        logic [11:0] sample_i = 12'd0;

        always begin
            if (dco_run[j]) begin
                for (int n = 0; n < 6; n++) begin
                    adc_pins[j][n]   = sample_i[2*n+1];
                    adc_pins[j][6+n] = ~sample_i[2*n+1];
                end
                #(dco_half[j] / 2) dco[j] = 1;
                #(dco_half[j] / 2);
                for (int n = 0; n < 6; n++) begin
                    adc_pins[j][n]   = sample_i[2*n];
                    adc_pins[j][6+n] = ~sample_i[2*n];
                end
                #(dco_half[j] / 2) dco[j] = 0;
                #(dco_half[j] / 2);
                sample_i = sample_i + 12'd1;
            end else begin
                #(dco_half[j]);
            end
        end
    end

    // Check the ramp on the chain outputs
    int          words [2] = '{0, 0};
    int          breaks [2] = '{0, 0};
    logic [11:0] expect_i [2];
    logic        started [2] = '{0, 0};

    for (genvar j = 0; j < 2; j++) begin : watch
        always @(posedge core_clk) begin
            if (chain_valid[j] && chain_ready[j]) begin
                logic [11:0] i0, q0, i1, q1;
                {q1, i1, q0, i0} = chain_word[j];
                if (started[j] && (i0 != expect_i[j] || i1 != i0 + 12'd1 || q0 != ~i0 || q1 != ~i1))
                    breaks[j]++;
                expect_i[j] = i1 + 12'd1;
                started[j] = 1;
                words[j]++;
            end
            if (chain_fault[j]) started[j] = 0;
        end
    end

    // Answer core registers after two cycles
    logic [1:0] core_delay = '0;
    always @(posedge core_clk) begin
        creg_ack <= 1'b0;
        if (creg_wr) core_regs[creg_addr] <= creg_wdata;
        if (creg_wr || creg_rd) core_delay <= 2'd2;
        else if (core_delay != 0) begin
            core_delay <= core_delay - 2'd1;
            if (core_delay == 2'd1) begin
                creg_ack   <= 1'b1;
                creg_rdata <= core_regs[creg_addr];
            end
        end
    end

    // Host port
    task automatic sck_cycle();
        #(SCK_HALF) qspi_sck = 1;
        #(SCK_HALF) qspi_sck = 0;
    endtask

    task automatic send_bits(input logic [47:0] value, input int bits, input logic quad);
        if (quad) begin
            host_oe = 4'hF;
            for (int k = bits - 4; k >= 0; k -= 4) begin
                host_out = value[k +: 4];
                sck_cycle();
            end
        end else begin
            host_oe = 4'h1;
            for (int k = bits - 1; k >= 0; k--) begin
                host_out = {3'b000, value[k]};
                sck_cycle();
            end
        end
    endtask

    task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data, input logic quad,
                              input real cs_hold = 10.0);
        qspi_cs_n = 0;
        #(SCK_HALF);
        send_bits(48'(quad ? 8'h32 : 8'h02), 8, 0);
        send_bits({addr, data}, 48, quad);
        #(cs_hold - SCK_HALF > 0 ? cs_hold - SCK_HALF : 0.0);
        host_oe = '0;
        qspi_cs_n = 1;
        #(100);
    endtask

    task automatic receive(output logic [39:0] value, input logic quad);
        host_oe = '0;
        value = '0;
        for (int k = 0; k < (quad ? 10 : 40); k++) begin
            #(SCK_HALF) qspi_sck = 1;
            value = quad ? {value[35:0], qspi_io} : {value[38:0], qspi_io[1]};
            #(SCK_HALF) qspi_sck = 0;
        end
    endtask

    task automatic qspi_read(input logic [15:0] addr, input logic quad,
                             output logic [31:0] data, output logic [7:0] status);
        logic [39:0] reply;
        qspi_cs_n = 0;
        #(SCK_HALF);
        send_bits(48'(quad ? 8'hEB : 8'h0B), 8, 0);
        send_bits(48'(addr), 16, quad);
        host_oe = '0;
        for (int k = 0; k < 24; k++) sck_cycle();
        receive(reply, quad);
        {data, status} = reply;
        qspi_cs_n = 1;
        #(100);
    endtask

    task automatic read_expect(input string what, input logic [15:0] addr, input logic quad,
                               input logic [31:0] expected, input logic expect_error = 0);
        logic [31:0] data;
        logic [7:0]  status;
        qspi_read(addr, quad, data, status);
        check($sformatf("%s: read 0x%03h = 0x%08h, status 0x%02h", what, addr, data, status),
              data == expected && status[7:4] == 4'hA && status[0] && status[1] == expect_error);
    endtask

    // Scenario
    initial begin
        logic [31:0] data;
        logic [7:0]  status;
        int          words_before;
        int          half_checks, half_errors;

        $timeformat(-9, 0, " ns", 10);
        $display("shell smoke test");
        #(200) reset_n = 1;

        wait (dut.bus_rst_n && dut.core_rst_n);
        $display("[%t] bus and core domains out of reset", $realtime);
        #(2000);
        read_expect("identification", 16'h000, 0, 32'h5452_4C52);
        read_expect("version, quad", 16'h001, 1, 32'h0001_0000);

        qspi_write(16'h009, 32'hCAFE_F00D, 1);
        read_expect("scratch after quad write", 16'h009, 0, 32'hCAFE_F00D);
        qspi_write(16'h009, 32'h1234_5678, 0, 10.0);
        read_expect("scratch after write with 10 ns CS# hold", 16'h009, 1, 32'h1234_5678);

        qspi_write(16'h123, 32'hA5A5_0001, 0);
        read_expect("core register through crossing", 16'h123, 1, 32'hA5A5_0001);
        read_expect("unused address", 16'h3F0, 0, 32'h0);
        read_expect("core status", 16'h002, 0, 32'h0000_8001);

        wait (!chain_fault[0] && !chain_fault[1]);
        $display("[%t] both chains running", $realtime);
        #(20000);
        check($sformatf("chain 0 ramp intact over %0d words", words[0]), words[0] > 200 && breaks[0] == 0);
        check($sformatf("chain 1 ramp intact over %0d words", words[1]), words[1] > 400 && breaks[1] == 0);
        read_expect("no flags before the clock stops", 16'h004, 0, 32'h0);

        $display("[%t] stopping ADC 0 clock", $realtime);
        dco_run[0] = 0;
        #(5000);
        check("chain 0 fault raised while the clock is stopped", chain_fault[0] === 1'b1);
        check("chain 1 unaffected", chain_fault[1] === 1'b0);
        read_expect("ADC 0 clock lost flag", 16'h004, 0, 32'h4);
        dco_half[0] = 10.2;
        dco_run[0] = 1;
        $display("[%t] ADC 0 clock restarted", $realtime);
        wait (!chain_fault[0]);
        $display("[%t] chain 0 released", $realtime);
        words_before = words[0];
        #(20000);
        check($sformatf("chain 0 ramp intact after restart, %0d words", words[0] - words_before),
              words[0] - words_before > 200 && breaks[0] == 0);
        qspi_write(16'h004, 32'hF, 0);
        #(1000);
        read_expect("flags cleared", 16'h004, 0, 32'h0);

        check("payload port ready before the core reset", pay_ready === 1'b1);
        qspi_write(16'h005, 32'h1, 0);
        #(1000);
        check("payload port not ready while the core is in reset", pay_ready === 1'b0);
        read_expect("core register refused while the core is in reset", 16'h123, 0, 32'hDEAD_DEAD, 1);
        qspi_write(16'h005, 32'h0, 0);
        #(1000);
        check("payload port ready after the core reset", pay_ready === 1'b1);
        read_expect("core register after the core reset", 16'h123, 1, 32'hA5A5_0001);

        qspi_write(16'h022, 32'h2000, 0);
        qspi_write(16'h028, 32'h1, 0);
        #(2000);
        half_checks = 0;
        half_errors = 0;
        repeat (200) begin
            @(posedge core_clk);
            if (chain_valid[0]) begin
                for (int s = 0; s < 2; s++) begin
                    logic signed [12:0] q_in;
                    logic signed [11:0] q_out;
                    q_in  = 13'($signed(~chain_word[0][24*s +: 12]));
                    q_out = $signed(chain_word[0][24*s+12 +: 12]);
                    half_checks++;
                    if (13'(q_out) != (q_in + 13'sd1) >>> 1) half_errors++;
                end
            end
        end
        check($sformatf("gain of one half with rounding on %0d samples", half_checks),
              half_checks > 100 && half_errors == 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "shell smoke test failed");
        $finish;
    end

    initial begin
        #(2_000_000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "shell smoke test timed out");
    end

endmodule
