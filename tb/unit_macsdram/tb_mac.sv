// Payload path smoke test

`timescale 1ns / 1ps

module tb_mac;

    logic core_clk = 0, eth_clk = 0, eth_clk90 = 0;
    logic core_rst_n = 0, eth_rst_n = 0;

    always #6.667 core_clk = !core_clk;
    always #4 eth_clk = !eth_clk;
    initial begin
        #2;
        forever #4 eth_clk90 = !eth_clk90;
    end

    logic        pay_valid = 0, pay_break = 0, pay_ready;
    logic [7:0]  pay_data = 0;
    logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_rst_n;
    logic [3:0]  rgmii_txd;
    wire         phy_mdio;
    logic        xreg_wr = 0, xreg_rd = 0, xreg_ack, xreg_error;
    logic [6:0]  xreg_addr = 0;
    logic [31:0] xreg_wdata = 0, xreg_rdata;

    pullup (phy_mdio);

    mac_top #(.FIFO_ADDR_WIDTH(12)) dut (.*);

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL: %s at %0t", message, $realtime);
        end
    endtask

    // Frames as the link carries them
    typedef byte unsigned frame_t[$];

    function automatic logic [31:0] crc32(input frame_t data);
        logic [31:0] crc = '1;
        foreach (data[i]) begin
            crc ^= 32'(data[i]);
            for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] chec(input logic [15:0] pli);
        logic [15:0] crc = '0;
        for (int i = 15; i >= 0; i--)
            crc = (crc[15] ^ pli[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
        return crc;
    endfunction

    function automatic frame_t make_frame(input int length, input int seed);
        frame_t frame;
        logic [31:0] fcs;
        for (int i = 0; i < length - 4; i++) frame.push_back(8'((seed * 31 + i * 7) ^ (i >> 3)));
        fcs = crc32(frame);
        for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
        return frame;
    endfunction

    // Expected frames in order; a frame marked optional may be missing
    frame_t expected[$];
    bit     optional[$];
    realtime done_at[$];
    bit      relaxed = 0;
    int     frames_received = 0;
    int     frames_cut = 0;
    bit     eth_reset_window = 0;

    // Drive one byte as the core does, dropping it while pay_ready is low
    bit dropped_since_ready = 0;

    // Drive on the falling edge so that no input changes at a sampling edge
    task automatic send_byte(input byte unsigned value);
        @(negedge core_clk);
        pay_valid = 1;
        pay_data  = value;
        @(posedge core_clk);
        if (!pay_ready) dropped_since_ready = 1;
        #1 pay_valid = 0;
    endtask

    task automatic send_idle(input int count);
        repeat (count) repeat (4) send_byte(0);
    endtask

    task automatic send_frame(input frame_t frame, input bit good_fcs, input bit must_arrive);
        logic [15:0] pli, hec;
        frame_t sent = frame;
        bit     lost;
        pli = 16'(frame.size());
        hec = chec(pli);
        if (!good_fcs) sent[10] = sent[10] ^ 8'h01;
        dropped_since_ready = 0;
        send_byte(pli[15:8]); send_byte(pli[7:0]); send_byte(hec[15:8]); send_byte(hec[7:0]);
        foreach (sent[i]) send_byte(sent[i]);
        lost = dropped_since_ready;
        if (good_fcs) begin
            expected.push_back(frame);
            optional.push_back(!must_arrive || lost || relaxed);
            done_at.push_back($realtime);
        end
    endtask

    // RGMII receiver
    function automatic bit same(input frame_t a, input frame_t b);
        if (a.size() != b.size()) return 0;
        foreach (a[i]) if (a[i] != b[i]) return 0;
        return 1;
    endfunction

    initial begin : receiver
        frame_t frame;
        int     gap;
        gap = 100;
        forever begin
            @(posedge rgmii_txc);
            if (rgmii_tx_ctl) begin
                byte unsigned low;
                bit cut;
                cut = 0;
                check(gap >= 12, $sformatf("inter-frame gap of %0d bytes", gap));
                frame.delete();
                while (1) begin
                    low = 8'(rgmii_txd);
                    @(negedge rgmii_txc);
                    check(rgmii_tx_ctl == 1'b1, "TX_ER asserted");
                    frame.push_back({rgmii_txd, low[3:0]});
                    @(posedge rgmii_txc);
                    if (!rgmii_tx_ctl) break;
                end
                gap = 1;
                for (int i = 0; i < 7; i++) check(frame[i] == 8'h55, "preamble");
                check(frame[7] == 8'hD5, "start of frame delimiter");
                repeat (8) void'(frame.pop_front());
                if (eth_reset_window) begin
                    cut = 1;
                    frames_cut++;
                end
                if (!cut) begin
                    // Match the next expected frame, skipping optional ones
                    while (expected.size() > 0 && optional[0] && !same(expected[0], frame)) begin
                        void'(expected.pop_front());
                        void'(optional.pop_front());
                        void'(done_at.pop_front());
                    end
                    check(expected.size() > 0 && same(expected[0], frame),
                          $sformatf("frame %0d of %0d bytes not the next expected one (%0d left)",
                                    frames_received, frame.size(), expected.size()));
                    if (expected.size() > 0) begin
                        void'(expected.pop_front());
                        void'(optional.pop_front());
                        void'(done_at.pop_front());
                    end
                    frames_received++;
                end
            end else begin
                gap++;
            end
        end
    end

    // Register access in the Ethernet domain
    task automatic register_read(input logic [6:0] address, output logic [31:0] value);
        @(negedge eth_clk);
        xreg_rd = 1; xreg_addr = address;
        @(negedge eth_clk);
        xreg_rd = 0;
        while (!xreg_ack) @(negedge eth_clk);
        value = xreg_rdata;
    endtask

    task automatic register_write(input logic [6:0] address, input logic [31:0] value);
        @(negedge eth_clk);
        xreg_wr = 1; xreg_addr = address; xreg_wdata = value;
        @(negedge eth_clk);
        xreg_wr = 0;
        while (!xreg_ack) @(negedge eth_clk);
    endtask

    int sent_good = 0, sent_bad = 0;

    task automatic traffic(input int count, input int seed);
        for (int n = 0; n < count; n++) begin
            bit good = (n % 7) != 3;
            send_frame(make_frame(64 + ((n * 37 + seed) % 200), seed + n), good, 1);
            if (good) sent_good++; else sent_bad++;
            if (n % 5 == 0) send_idle(1);
        end
    endtask

    task automatic wait_ready;
        while (!pay_ready) @(posedge core_clk);
        send_idle(3);
    endtask

    logic [31:0] value;

    initial begin
        $display("tb_mac: reset release");
        #100;
        core_rst_n = 1;
        eth_rst_n  = 1;
        wait_ready();

        $display("tb_mac: normal traffic");
        traffic(40, 1);
        send_idle(200);
        #20000;
        check(expected.size() == 0, $sformatf("%0d frames missing after normal traffic", expected.size()));

        $display("tb_mac: counters");
        register_read(7'h08, value);
        check(value == 32'(sent_good), $sformatf("good frame count %0d, sent %0d", value, sent_good));
        register_read(7'h09, value);
        check(value == 32'(sent_bad), $sformatf("FCS error count %0d, sent %0d", value, sent_bad));
        register_read(7'h0F, value);
        check(value == 32'(frames_received), $sformatf("frames sent count %0d", value));

        register_read(7'h0D, value);
        check(value == 0, $sformatf("header error count %0d", value));
        register_read(7'h0E, value);
        check(value == 0, $sformatf("sync loss count %0d", value));
        register_read(7'h01, value);
        check(value[2:1] == 2'd2, $sformatf("delineation state %0d after traffic", value[2:1]));

        $display("tb_mac: break inside a frame");
        fork
            send_frame(make_frame(300, 99), 1, 0);
            begin
                repeat (100) @(posedge core_clk);
                @(negedge core_clk);
                pay_break = 1;
                @(negedge core_clk);
                pay_break = 0;
            end
        join
        send_idle(3);
        traffic(5, 50);
        send_idle(50);
        #20000;
        register_read(7'h0A, value);
        check(value == 32'd1, $sformatf("aborted frame count %0d", value));
        check(expected.size() == 0, "frames missing after a break");

        $display("tb_mac: core reset while the MAC sends");
        fork
            traffic(30, 200);
            begin
                // Reset once a frame is on the wire and more are queued
                repeat (1200) @(posedge core_clk);
                wait (dut.transmitter.state == 2'd2);
                #100;
                // Every frame whose last byte was taken 200 ns before the
                // reset is committed and must still arrive
                check(rgmii_tx_ctl, "no frame on the wire at the core reset");
                foreach (optional[i]) if (done_at[i] > $realtime - 200.0) optional[i] = 1;
                relaxed = 1;
                core_rst_n = 0;
                #200;
                core_rst_n = 1;
            end
        join
        relaxed = 0;
        wait_ready();
        traffic(10, 300);
        send_idle(50);
        #30000;
        check(expected.size() == 0, $sformatf("%0d frames missing after a core reset", expected.size()));

        $display("tb_mac: Ethernet reset while the MAC sends");
        fork
            traffic(30, 400);
            begin
                repeat (1200) @(posedge core_clk);
                wait (dut.transmitter.state == 2'd2);
                #100;
                check(rgmii_tx_ctl, "no frame on the wire at the Ethernet reset");
                eth_reset_window = 1;
                foreach (optional[i]) optional[i] = 1;
                relaxed = 1;
                eth_rst_n = 0;
                #100;
                @(negedge eth_clk);
                eth_rst_n = 1;
                // Read a register in the first cycle after the release
                xreg_rd = 1; xreg_addr = 7'h0F;
                @(negedge eth_clk);
                xreg_rd = 0;
                repeat (4) if (!xreg_ack) @(negedge eth_clk);
                check(xreg_ack && xreg_rdata == 0,
                      $sformatf("first read after an Ethernet reset, ack %0d data %0d",
                                xreg_ack, xreg_rdata));
                #50;
                eth_reset_window = 0;
            end
        join
        relaxed = 0;
        wait_ready();
        traffic(10, 500);
        send_idle(50);
        #30000;
        check(expected.size() == 0, $sformatf("%0d frames missing after an Ethernet reset", expected.size()));
        check(frames_cut == 1, $sformatf("%0d frames cut by the Ethernet reset, 1 expected", frames_cut));

        $display("tb_mac: MDIO read");
        register_write(7'h18, {5'd0, 1'b1, 5'd1, 5'd2, 16'd0});
        do register_read(7'h19, value); while (value[16]);
        check(value[15:0] == 16'hFFFF, "MDIO read of a released line");

        $display("tb_mac: %0d frames received, %0d cut by reset", frames_received, frames_cut);
        if (errors == 0) $display("tb_mac: 1 passed, 0 failed");
        else             $display("tb_mac: 0 passed, 1 failed (%0d errors)", errors);
        $finish(errors != 0);
    end

    initial begin
        #5_000_000;
        $display("tb_mac: time-out");
        $display("tb_mac: 0 passed, 1 failed");
        $finish(1);
    end

endmodule
