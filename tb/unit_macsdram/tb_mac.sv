// Payload path testbench

`timescale 1ns / 1ps

module tb_mac;

    logic core_clk = 0, eth_clk = 0, eth_clk90 = 0;
    logic core_rst_n = 0, eth_rst_n = 0;

    // Core clock a little slow against the Ethernet clock
    always #6.6668 core_clk = !core_clk;
    always #4 eth_clk = !eth_clk;
    initial begin
        #2;
        forever #4 eth_clk90 = !eth_clk90;
    end

    logic        pay_valid = 0, pay_pair = 0, pay_break = 0, pay_ready;
    logic [15:0] pay_data = 0;
    logic        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_rst_n;
    logic [3:0]  rgmii_txd;
    wire         phy_mdio;
    logic        xreg_wr = 0, xreg_rd = 0, xreg_ack, xreg_error;
    logic [6:0]  xreg_addr = 0;
    logic [31:0] xreg_wdata = 0, xreg_rdata;
    logic        reset_request = 0, reset_ready;

    pullup (phy_mdio);

    mac_top dut (.*);

    // Register offsets
    localparam logic [6:0] MAC_STATUS      = 7'h01;
    localparam logic [6:0] COUNTER_CLEAR   = 7'h02;
    localparam logic [6:0] FRAMES_GOOD     = 7'h08;
    localparam logic [6:0] FRAMES_FCS      = 7'h09;
    localparam logic [6:0] FRAMES_ABORTED  = 7'h0A;
    localparam logic [6:0] FRAMES_OVERFLOW = 7'h0C;
    localparam logic [6:0] HEADER_ERRORS   = 7'h0D;
    localparam logic [6:0] FRAMES_SENT     = 7'h0F;
    localparam logic [6:0] CORE_RESETS     = 7'h10;
    localparam logic [6:0] MDIO_COMMAND    = 7'h18;
    localparam logic [6:0] MDIO_STATUS     = 7'h19;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("tb_mac: FAIL %s at %0t ns", message, $realtime);
        end
    endtask

    // Frames and their link encapsulation
    typedef byte unsigned bytes_t[$];

    function automatic logic [31:0] crc32(input bytes_t data);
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

    function automatic bytes_t make_frame(input int length, input int seed);
        bytes_t frame;
        logic [31:0] fcs;
        frame.push_back(8'(seed));
        frame.push_back(8'(seed >> 8));
        frame.push_back(8'(seed >> 16));
        for (int i = 3; i < length - 4; i++) frame.push_back(8'((seed * 31 + i * 7) ^ (i >> 3)));
        fcs = crc32(frame);
        for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
        return frame;
    endfunction

    function automatic bit same(input bytes_t a, input bytes_t b);
        if (a.size() != b.size()) return 0;
        foreach (a[i]) if (a[i] != b[i]) return 0;
        return 1;
    endfunction

    // Link byte queue as the core emits it. Each entry carries a break flag
    // and the number of the frame whose last byte it is (or -1).
    typedef struct {
        bit         brk;
        logic [7:0] data;
        int         ends;
    } link_byte_t;

    link_byte_t link[$];

    // Expected frames in order. A frame may be missing only while optional.
    typedef struct {
        bytes_t data;
        int     number;
        bit     optional;
        bit     taken;
    } expected_t;

    expected_t expected[$];
    int        next_number = 0;

    task automatic queue_frame(input bytes_t frame, input bit good_fcs, input bit optional);
        logic [15:0] pli, hec;
        bytes_t      sent = frame;
        int          number = next_number++;
        pli = 16'(frame.size());
        hec = chec(pli);
        if (!good_fcs) sent[10] = sent[10] ^ 8'h01;
        link.push_back('{0, pli[15:8], -1});
        link.push_back('{0, pli[7:0], -1});
        link.push_back('{0, hec[15:8], -1});
        link.push_back('{0, hec[7:0], -1});
        foreach (sent[i]) link.push_back('{0, sent[i], (i == sent.size() - 1) ? number : -1});
        if (good_fcs) expected.push_back('{frame, number, optional, 0});
    endtask

    task automatic queue_idle(input int count);
        repeat (count) repeat (4) link.push_back('{0, 8'h00, -1});
    endtask

    bit break_request = 0;

    // Pacing in link bytes per core clock: 2.0 is the port limit, 1.27 the
    // short-hop link rate, 0 draws 0, 1 or 2 at random
    real pace = 2.0;
    real credit = 0.0;
    bit  ready_dropped = 0;
    int  bytes_taken = 0;

    // Drive the port as the core does, holding a transfer until it is taken
    initial begin : core_model
        int count;
        forever begin
            @(negedge core_clk);
            if (!core_rst_n) begin
                pay_valid = 0;
                pay_pair  = 0;
                pay_break = 0;
                continue;
            end
            if (!(pay_valid && !pay_ready_sampled)) begin
                pay_valid = 0;
                pay_pair  = 0;
                pay_break = 0;
                if (break_request) begin
                    pay_break     = 1;
                    break_request = 0;
                    continue;
                end
                if (pace == 0.0) begin
                    count = $urandom_range(0, 2);
                end else begin
                    credit += pace;
                    count = (credit >= 2.0) ? 2 : (credit >= 1.0) ? 1 : 0;
                    credit -= count;
                    if (credit > 2.0) credit = 2.0;
                end
                if (count > link.size()) count = link.size();
                if (count > 0) begin
                    pay_valid     = 1;
                    pay_pair      = count == 2;
                    pay_data[7:0] = link[0].data;
                    pay_data[15:8] = (count == 2) ? link[1].data : 8'hA5;
                end
            end
        end
    end

    logic pay_ready_sampled = 0;
    int   frames_accepted_whole[$];

    always @(posedge core_clk) begin
        pay_ready_sampled <= pay_ready;
        if (pay_valid && pay_ready && core_rst_n) begin
            repeat (pay_pair ? 2 : 1) begin
                if (link[0].ends >= 0) frames_accepted_whole.push_back(link[0].ends);
                void'(link.pop_front());
                bytes_taken++;
            end
        end
        if (pay_valid && !pay_ready && core_rst_n && eth_rst_n && !ready_may_drop) ready_dropped = 1;
    end

    bit ready_may_drop = 0;

    // Let pay_ready change only at a core clock edge, or in a core reset,
    // because the core logic behind it takes no other reset
    realtime core_edge_time = 0;
    int      ready_off_edge = 0;

    always @(posedge core_clk) core_edge_time = $realtime;

    always @(pay_ready) begin
        if (core_rst_n && $realtime != core_edge_time) begin
            ready_off_edge++;
            if (ready_off_edge == 1)
                $display("tb_mac: pay_ready changed %0.3f ns after the core clock edge at %0.1f ns",
                         $realtime - core_edge_time, core_edge_time);
        end
    end

    // RGMII receiver
    int frames_received = 0;
    int frames_cut = 0;
    bit eth_reset_window = 0;

    function automatic bit frame_fcs_good(input bytes_t frame);
        bytes_t body = frame;
        logic [31:0] fcs;
        repeat (4) void'(body.pop_back());
        fcs = crc32(body);
        return frame[frame.size()-4] == fcs[7:0] && frame[frame.size()-3] == fcs[15:8]
            && frame[frame.size()-2] == fcs[23:16] && frame[frame.size()-1] == fcs[31:24];
    endfunction

    task automatic match_frame(input bytes_t frame);
        int found;
        found = -1;
        foreach (expected[i]) begin
            if (same(expected[i].data, frame)) begin
                found = i;
                break;
            end
            if (!expected[i].optional) break;
        end
        check(found >= 0, $sformatf("received frame %0d (%0d bytes) is not the next expected one",
                                    frames_received, frame.size()));
        if (found >= 0) repeat (found + 1) void'(expected.pop_front());
    endtask

    initial begin : receiver
        bytes_t frame;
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
                    if (eth_reset_window) cut = 1;
                end
                gap = 1;
                if (eth_reset_window) cut = 1;
                if (cut) begin
                    frames_cut++;
                end else begin
                    for (int i = 0; i < 7; i++) check(frame[i] == 8'h55, "preamble");
                    check(frame[7] == 8'hD5, "start of frame delimiter");
                    repeat (8) void'(frame.pop_front());
                    check(frame_fcs_good(frame), "FCS of a received frame");
                    match_frame(frame);
                    frames_received++;
                end
            end else begin
                gap++;
            end
        end
    end

    // Frame store occupancy
    int store_peak = 0, link_peak = 0;

    always @(posedge eth_clk) begin
        int used;
        used = int'(15'(dut.fifo.write_pointer - dut.fifo.release_pointer));
        if (used > store_peak) store_peak = used;
        if (int'(dut.link_fifo.write_level) > link_peak) link_peak = int'(dut.link_fifo.write_level);
    end

    // Start a frame only on a committed frame, since the ready flag is registered
    always @(posedge eth_clk) begin
        if (dut.fifo_start)
            check(!dut.fifo.fetching && dut.fifo.issue_pointer != dut.fifo.commit_pointer,
                  "frame started with no committed frame in the store");
        if (dut.delineator.rst_n)
            check(dut.delineator.high_match == (dut.delineator.hec_2[15:8] == dut.delineator.previous),
                  "early cHEC compare out of step with the byte pair");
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

    task automatic expect_count(input logic [6:0] address, input int value, input string name);
        logic [31:0] read_value;
        register_read(address, read_value);
        check(read_value == 32'(value), $sformatf("%s reads %0d, %0d expected", name, read_value, value));
    endtask

    // Wait until the link queue is empty and the MAC has sent everything
    task automatic drain(input string phase);
        int timeout;
        timeout = 0;
        while (link.size() > 0) @(posedge core_clk);
        // Wait for expected frames too, since the last one may still be in the delineator
        while ((dut.link_fifo.backlog || dut.fifo.commit_pointer != dut.fifo.issue_pointer
                || dut.fifo.fetching || dut.transmitter.sending || expected.size() > 0)
               && timeout < 200_000) begin
            @(posedge eth_clk);
            timeout++;
        end
        repeat (100) @(posedge eth_clk);
        check(expected.size() == 0, $sformatf("%0d frames missing after %s", expected.size(), phase));
        expected.delete();
    endtask

    task automatic clear_counters;
        register_write(COUNTER_CLEAR, 32'h1FF);
    endtask

    int good_frames, bad_frames;

    task automatic traffic(input int count, input int seed, input int min_length, input int max_length);
        for (int n = 0; n < count; n++) begin
            bit good;
            int length;
            good = (n % 7) != 3;
            length = min_length + ((n * 337 + seed * 13) % (max_length - min_length + 1));
            queue_frame(make_frame(length, seed * 1000 + n), good, 0);
            if (good) good_frames++; else bad_frames++;
            if (n % 5 == 0) queue_idle(1);
        end
    endtask

    // One short-hop radio frame: 7,804 link bytes at two bytes per clock,
    // then nothing for the rest of the 4,096 symbols at 56.25 MBd
    task automatic radio_frames_of_short_frames(input int radio_frames, input int seed);
        for (int f = 0; f < radio_frames; f++) begin
            int bytes;
            int n;
            bytes = 0;
            n = 0;
            while (bytes + 68 <= 7804) begin
                queue_frame(make_frame(64, seed * 1000 + f * 200 + n), 1, 0);
                bytes += 68;
                n++;
                good_frames++;
            end
            queue_idle((7804 - bytes) / 4);
            pace = 2.0;
            while (link.size() > 0) @(posedge core_clk);
            pace = 1e-9;
            repeat (int'(4096.0 / 56.25e6 / 13.3336e-9) - 3902) @(posedge core_clk);
        end
    endtask

    logic [31:0] value;
    realtime     reset_time;

    initial begin
        $display("tb_mac: reset release");
        #100;
        core_rst_n = 1;
        eth_rst_n  = 1;

        // Access the port in the first cycle after the resets end
        check(!pay_ready, "pay_ready high at the end of reset");
        queue_idle(3);
        pace = 2.0;
        repeat (20) @(posedge core_clk);
        check(pay_ready, "pay_ready low after the resets ended");

        $display("tb_mac: mixed traffic at random pacing");
        good_frames = 0;
        bad_frames = 0;
        pace = 0.0;
        traffic(60, 1, 64, 1518);
        drain("mixed traffic");
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD");
        expect_count(FRAMES_FCS, bad_frames, "FRAMES_FCS");
        expect_count(FRAMES_SENT, frames_received, "FRAMES_SENT");
        expect_count(HEADER_ERRORS, 0, "HEADER_ERRORS");
        register_read(MAC_STATUS, value);
        check(value[2:1] == 2'd2, $sformatf("delineation state %0d after traffic", value[2:1]));

        $display("tb_mac: short-hop bursts of two bytes per clock, 64-byte frames");
        clear_counters();
        good_frames = 0;
        store_peak = 0;
        link_peak = 0;
        ready_dropped = 0;
        radio_frames_of_short_frames(3, 2);
        drain("bursts");
        check(!ready_dropped, "pay_ready fell during the bursts");
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD after bursts");
        expect_count(FRAMES_OVERFLOW, 0, "FRAMES_OVERFLOW after bursts");
        $display("tb_mac: peak link FIFO level %0d entries, peak store %0d bytes", link_peak, store_peak);
        check(link_peak <= 1100, $sformatf("link FIFO peak %0d above the derived bound", link_peak));

        $display("tb_mac: 64-byte frames back to back at the short-hop link rate");
        clear_counters();
        good_frames = 0;
        store_peak = 0;
        pace = 1.27;
        for (int n = 0; n < 600; n++) begin
            queue_frame(make_frame(64, 300000 + n), 1, 0);
            good_frames++;
        end
        drain("64-byte frames");
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD of 64-byte frames");
        expect_count(FRAMES_SENT, good_frames, "FRAMES_SENT of 64-byte frames");
        $display("tb_mac: peak store %0d bytes over 600 frames", store_peak);
        check(store_peak < 600, $sformatf("frame store grew to %0d bytes, so the wire is slower than the link", store_peak));

        $display("tb_mac: 2,000-byte frames at two bytes per clock");
        clear_counters();
        good_frames = 0;
        pace = 2.0;
        for (int n = 0; n < 12; n++) begin
            queue_frame(make_frame(2000, 400000 + n), 1, 0);
            good_frames++;
        end
        drain("2,000-byte frames");
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD of 2,000-byte frames");

        $display("tb_mac: break inside a frame");
        clear_counters();
        pace = 1.27;
        begin
            bytes_t frame;
            logic [15:0] hec;
            frame = make_frame(300, 500000);
            frame = frame[0:149];
            link.push_back('{0, 8'h01, -1});
            link.push_back('{0, 8'h2C, -1});
            hec = chec(16'd300);
            link.push_back('{0, hec[15:8], -1});
            link.push_back('{0, hec[7:0], -1});
            foreach (frame[i]) link.push_back('{0, frame[i], -1});
        end
        while (link.size() > 0) @(posedge core_clk);
        repeat (4) @(posedge core_clk);
        break_request = 1;
        repeat (4) @(posedge core_clk);
        queue_idle(3);
        good_frames = 0;
        bad_frames = 0;
        traffic(8, 6, 64, 600);
        drain("a break");
        expect_count(FRAMES_ABORTED, 1, "FRAMES_ABORTED");
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD after a break");

        $display("tb_mac: core reset while a frame is on the wire");
        clear_counters();
        pace = 2.0;
        frames_accepted_whole.delete();
        for (int n = 0; n < 40; n++) queue_frame(make_frame(64 + (n * 97) % 900, 600000 + n), 1, 0);
        wait (frames_accepted_whole.size() >= 12);
        wait (dut.transmitter.state == 2'd2);
        repeat (3) @(posedge core_clk);
        #3.3;
        check(rgmii_tx_ctl, "no frame on the wire at the core reset");
        core_rst_n = 0;
        reset_time = $realtime;
        begin
            // Frames taken whole before the reset must arrive, the rest are lost
            int whole[$];
            whole = frames_accepted_whole;
            foreach (expected[i]) begin
                bit taken;
                taken = 0;
                foreach (whole[k]) if (whole[k] == expected[i].number) taken = 1;
                expected[i].optional = !taken;
                expected[i].taken = taken;
            end
            $display("tb_mac: %0d frames taken whole before the core reset", whole.size());
        end
        link.delete();
        #1;
        check(!pay_ready, "pay_ready high while the core is in reset");
        #200;
        @(negedge core_clk);
        core_rst_n = 1;
        // Offer a transfer in the first cycle after the reset, without a break
        queue_idle(3);
        traffic(10, 7, 64, 300);
        drain("a core reset");
        expect_count(CORE_RESETS, 1, "CORE_RESETS");
        register_read(FRAMES_ABORTED, value);
        check(value <= 1, $sformatf("%0d frames aborted by one core reset", value));

        $display("tb_mac: reset request while a frame is on the wire");
        clear_counters();
        pace = 1.27;
        good_frames = 0;
        for (int n = 0; n < 20; n++) begin
            queue_frame(make_frame(600 + (n * 131) % 900, 650000 + n), 1, 0);
            good_frames++;
        end
        wait (dut.transmitter.state == 2'd2);
        @(negedge eth_clk);
        reset_request = 1;
        begin
            int waited;
            int started;
            waited = 0;
            started = 0;
            // The frame on the wire ends first, and no other frame starts
            while (!reset_ready && waited < 20000) begin
                @(negedge eth_clk);
                waited++;
                if (reset_ready && rgmii_tx_ctl) check(0, "reset_ready while TX_EN is high");
            end
            check(reset_ready, "reset_ready not raised within 20,000 cycles");
            check(!rgmii_tx_ctl, "TX_EN high when reset_ready rose");
            repeat (2000) begin
                @(negedge eth_clk);
                if (dut.transmitter.state != 2'd0) started++;
            end
            check(started == 0, $sformatf("transmitter busy for %0d cycles while a reset was requested", started));
            $display("tb_mac: reset_ready %0d cycles after the request", waited);
        end
        @(negedge eth_clk);
        reset_request = 0;
        drain("a reset request");
        expect_count(FRAMES_SENT, good_frames, "FRAMES_SENT after a reset request");

        $display("tb_mac: Ethernet reset while a frame is on the wire");
        clear_counters();
        pace = 1.27;
        for (int n = 0; n < 30; n++) queue_frame(make_frame(64 + (n * 211) % 1400, 700000 + n), 1, 1);
        repeat (1500) @(posedge core_clk);
        wait (dut.transmitter.state == 2'd2);
        #100;
        check(rgmii_tx_ctl, "no frame on the wire at the Ethernet reset");
        eth_reset_window = 1;
        ready_may_drop = 1;
        eth_rst_n = 0;
        link.delete();
        repeat (4) @(posedge core_clk);
        check(!pay_ready, "pay_ready high while the Ethernet domain is in reset");
        #100;
        @(negedge eth_clk);
        eth_rst_n = 1;
        // Read a register in the first cycle after the release
        xreg_rd = 1; xreg_addr = FRAMES_SENT;
        @(negedge eth_clk);
        xreg_rd = 0;
        repeat (4) if (!xreg_ack) @(negedge eth_clk);
        check(xreg_ack && xreg_rdata == 0,
              $sformatf("first read after an Ethernet reset, ack %0d data %0d", xreg_ack, xreg_rdata));
        #50;
        eth_reset_window = 0;
        expected.delete();
        queue_idle(3);
        good_frames = 0;
        bad_frames = 0;
        traffic(10, 8, 64, 1000);
        drain("an Ethernet reset");
        ready_may_drop = 0;
        check(frames_cut == 1, $sformatf("%0d frames cut by the Ethernet reset, 1 expected", frames_cut));
        expect_count(FRAMES_GOOD, good_frames, "FRAMES_GOOD after an Ethernet reset");

        $display("tb_mac: MDIO read");
        register_write(MDIO_COMMAND, {5'd0, 1'b1, 5'd1, 5'd2, 16'd0});
        do register_read(MDIO_STATUS, value); while (value[16]);
        check(value[15:0] == 16'hFFFF, "MDIO read of a released line");

        check(ready_off_edge == 0, $sformatf("pay_ready changed %0d times between core clock edges", ready_off_edge));

        $display("tb_mac: %0d frames received, %0d cut by reset, %0d checks", frames_received, frames_cut, checks);
        if (errors == 0) $display("tb_mac: 1 passed, 0 failed");
        else             $display("tb_mac: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("tb_mac: time-out");
        $display("tb_mac: 0 passed, 1 failed");
        $finish;
    end

endmodule
