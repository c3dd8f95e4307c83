// SDR SDRAM behavioural model

`timescale 1ns / 1ps

module sdram_model #(
    parameter real T_INIT  = 100_000.0,
    parameter real T_RCD   = 20.0,
    parameter real T_RP    = 20.0,
    parameter real T_RFC   = 70.0,
    parameter real T_RAS   = 45.0,
    parameter real T_RC    = 67.5,
    parameter real T_WR    = 15.0,
    parameter real T_REFI  = 7_812.5,
    parameter real T_AC    = 5.4,
    parameter real T_OH    = 2.7,
    parameter real T_IS    = 1.5,
    parameter real T_IH    = 0.8,
    // Board round trip seen by read data, clock to pad and traces, which a
    // bench with zero-delay pins needs to read at the controller's capture edge
    parameter real T_RETURN = 0.0,
    parameter int  T_MRD   = 2,
    parameter int  INIT_REFRESHES = 2,
    parameter bit  STOP_ON_ERROR  = 1'b1
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam logic [2:0] NOP       = 3'b111;
    localparam logic [2:0] ACTIVE    = 3'b011;
    localparam logic [2:0] READ      = 3'b101;
    localparam logic [2:0] WRITE     = 3'b100;
    localparam logic [2:0] TERMINATE = 3'b110;
    localparam logic [2:0] PRECHARGE = 3'b010;
    localparam logic [2:0] REFRESH   = 3'b001;
    localparam logic [2:0] MODE      = 3'b000;

    int unsigned errors = 0;
    int unsigned commands_seen [8];

    logic [31:0] memory [logic [23:0]];

    // Bank state
    bit   bank_open [4];
    logic [12:0] bank_row [4];
    real  last_activate [4];
    real  last_precharge [4];
    real  last_write_data [4];
    real  last_refresh, last_refresh_end;
    int   clocks_since_mode;

    // Initialization and mode
    bit   init_precharged, mode_set;
    int   init_refreshes;
    int   burst_length, cas_latency;
    bit   single_write;

    // Bursts in progress
    int   write_beats_left;
    logic [1:0]  write_bank;
    logic [8:0]  write_column;
    int   write_beat;

    typedef struct packed {
        logic        valid;
        logic        last;
        logic [23:0] address;
    } read_slot_t;

    read_slot_t read_pipe [16];
    logic [3:0] dqm_previous;

    logic [31:0] drive_value;
    logic [3:0]  drive_enable;

    for (genvar i = 0; i < 4; i++) begin : g_byte
        assign dq[8*i +: 8] = drive_enable[i] ? drive_value[8*i +: 8] : 8'bz;
    end

    task automatic fail(input string message);
        errors++;
        $error("sdram_model: %s at %0t", message, $realtime);
        if (STOP_ON_ERROR) $fatal(1, "sdram_model: stopping on the first violation");
    endtask

    // Sequential bursts wrap inside a block of the burst length
    function automatic logic [8:0] burst_column(input logic [8:0] start, input logic [8:0] beat);
        logic [8:0] low_mask;
        low_mask = 9'(burst_length - 1);
        return (start & ~low_mask) | ((start + beat) & low_mask);
    endfunction

    function automatic logic [23:0] word_address(input logic [1:0] bank, input logic [12:0] row,
                                                 input logic [8:0] column);
        return {row, bank, column};
    endfunction

    // Setup and hold of every input against the clock
    real last_edge;
    real last_input_change;
    real last_dq_change;
    bit  write_beat_now;

    always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
        last_input_change = $realtime;
        if (clocks_since_mode >= 0 && $realtime - last_edge < T_IH && $realtime > T_IH)
            fail($sformatf("command or address hold time, %0.2f ns after the clock", $realtime - last_edge));
    end

    always @(dq) begin
        if (!(|drive_enable)) begin
            last_dq_change = $realtime;
            if (write_beat_now && $realtime - last_edge < T_IH)
                fail("write data hold time");
        end
    end

    initial begin
        for (int i = 0; i < 4; i++) begin
            bank_open[i]       = 1'b0;
            bank_row[i]        = '0;
            last_activate[i]   = -1.0e9;
            last_precharge[i]  = -1.0e9;
            last_write_data[i] = -1.0e9;
        end
        for (int i = 0; i < 16; i++) read_pipe[i] = '0;
        for (int i = 0; i < 8; i++) commands_seen[i] = 0;
        last_edge         = -1.0e9;
        last_input_change = -1.0e9;
        last_dq_change    = -1.0e9;
        last_refresh      = -1.0e9;
        last_refresh_end  = -1.0e9;
        clocks_since_mode = -1;
        init_precharged   = 1'b0;
        mode_set          = 1'b0;
        init_refreshes    = 0;
        burst_length      = 1;
        cas_latency       = 3;
        single_write      = 1'b0;
        write_beats_left  = 0;
        write_beat        = 0;
        write_bank        = '0;
        write_column      = '0;
        write_beat_now    = 1'b0;
        dqm_previous      = '0;
        drive_value       = '0;
        drive_enable      = '0;
    end

    always @(posedge clk) begin
        logic [2:0] command;
        real now;
        now = $realtime;
        command = cs_n ? NOP : {ras_n, cas_n, we_n};

        if (now - last_input_change < T_IS && now > T_IS) fail("command or address setup time");

        // Refresh interval, counted from the mode register set
        if (mode_set && now - last_refresh > T_REFI) begin
            fail($sformatf("refresh interval of %0.1f ns exceeded", T_REFI));
            last_refresh = now;
        end

        // Restart the initialization on CKE low, since the controller drops CKE only in reset
        if (mode_set && !cke) begin
            mode_set          = 1'b0;
            init_precharged   = 1'b0;
            init_refreshes    = 0;
            clocks_since_mode = -1;
            write_beats_left  = 0;
            memory.delete();
        end

        // Write data of a burst in progress
        write_beat_now = 1'b0;
        if (write_beats_left > 0 && command != WRITE && command != READ) begin
            write_beat_now = 1'b1;
            store_beat(write_bank, write_column, 9'(write_beat));
            write_beat++;
            write_beats_left--;
        end

        // Read data shown one clock ahead of the edge that samples it
        for (int i = 0; i < 15; i++) read_pipe[i] = read_pipe[i+1];
        read_pipe[15] = '0;
        // Each beat keeps its own copy of the data and mask, because Verilator
        // reads the right side of a delayed assignment only when it fires, and
        // with the return delay that is after the next beat has replaced it.
        if (read_pipe[0].valid) begin
            logic [31:0] value;
            value = memory.exists(read_pipe[0].address) ? memory[read_pipe[0].address] : 'x;
            fork
                automatic logic [3:0]  enable = ~dqm_previous;
                automatic logic [31:0] data   = value;
                begin
                    #(T_OH + T_RETURN);
                    drive_enable = enable;
                    drive_value  = 'x;
                    #(T_AC - T_OH);
                    drive_value  = data;
                end
            join_none
        end else if (|drive_enable) begin
            fork
                begin
                    #(T_OH + T_RETURN);
                    drive_enable = '0;
                end
            join_none
        end
        dqm_previous = dqm;

        if (command != NOP) commands_seen[command]++;
        if (clocks_since_mode >= 0) clocks_since_mode++;

        if (command != NOP && now < T_INIT) fail("command before the power-up wait");
        if (command != NOP && command != MODE && clocks_since_mode >= 0 && clocks_since_mode <= T_MRD)
            fail("tMRD");
        if (command != NOP && now - last_refresh_end < 0.0) fail("tRFC");

        case (command)
            ACTIVE: begin
                if (!mode_set) fail("ACTIVE before initialization");
                if (bank_open[ba]) fail("ACTIVE to an open bank");
                if (now - last_precharge[ba] < T_RP) fail("tRP before ACTIVE");
                if (now - last_activate[ba] < T_RC) fail("tRC");
                bank_open[ba]     = 1'b1;
                bank_row[ba]      = a;
                last_activate[ba] = now;
            end

            READ, WRITE: begin
                if (!mode_set) fail("READ or WRITE before initialization");
                if (!bank_open[ba]) fail("READ or WRITE to a closed bank");
                if (now - last_activate[ba] < T_RCD) fail("tRCD");
                if (a[10]) fail("auto precharge is not modelled");
                if (command == READ) begin
                    write_beats_left = 0;
                    for (int i = cas_latency - 1; i < 16; i++) read_pipe[i] = '0;
                    for (int k = 0; k < burst_length; k++) begin
                        read_pipe[cas_latency - 1 + k].valid   = 1'b1;
                        read_pipe[cas_latency - 1 + k].last    = k == burst_length - 1;
                        read_pipe[cas_latency - 1 + k].address =
                            word_address(ba, bank_row[ba], burst_column(a[8:0], 9'(k)));
                    end
                end else begin
                    for (int i = 0; i < 16; i++) begin
                        if (read_pipe[i].valid) fail("WRITE while read data is due");
                        read_pipe[i] = '0;
                    end
                    if (|drive_enable) fail("WRITE while the model drives the data bus");
                    write_bank       = ba;
                    write_column     = a[8:0];
                    write_beat       = 0;
                    write_beat_now   = 1'b1;
                    store_beat(write_bank, write_column, 9'd0);
                    write_beat       = 1;
                    write_beats_left = single_write ? 0 : burst_length - 1;
                end
            end

            PRECHARGE: begin
                for (int i = 0; i < 4; i++) begin
                    if (a[10] || ba == 2'(i)) begin
                        if (bank_open[i] && now - last_activate[i] < T_RAS) fail("tRAS");
                        if (bank_open[i] && now - last_write_data[i] < T_WR) fail("tWR");
                        for (int k = 0; k < 16; k++)
                            if (read_pipe[k].valid && read_pipe[k].address[10:9] == 2'(i))
                                fail("PRECHARGE cuts a read burst");
                        bank_open[i]      = 1'b0;
                        last_precharge[i] = now;
                    end
                end
                if (a[10] && !mode_set) init_precharged = 1'b1;
                write_beats_left = 0;
            end

            REFRESH: begin
                for (int i = 0; i < 4; i++) begin
                    if (bank_open[i]) fail("REFRESH with a bank open");
                    if (now - last_precharge[i] < T_RP) fail("tRP before REFRESH");
                end
                if (!mode_set && !init_precharged) fail("REFRESH before the initial PRECHARGE");
                if (!mode_set) init_refreshes++;
                last_refresh     = now;
                last_refresh_end = now + T_RFC;
            end

            MODE: begin
                for (int i = 0; i < 4; i++) if (bank_open[i]) fail("MODE with a bank open");
                if (!init_precharged || init_refreshes < INIT_REFRESHES)
                    fail("MODE before the initial PRECHARGE and REFRESH commands");
                burst_length = (a[2:0] == 3'd0) ? 1 : (a[2:0] == 3'd1) ? 2 :
                               (a[2:0] == 3'd2) ? 4 : (a[2:0] == 3'd3) ? 8 : 0;
                if (burst_length == 0) fail("full-page or reserved burst length");
                if (a[3]) fail("interleaved bursts are not modelled");
                cas_latency  = int'(a[6:4]);
                if (cas_latency != 2 && cas_latency != 3) fail("reserved CAS latency");
                single_write = a[9];
                mode_set     = 1'b1;
                clocks_since_mode = 0;
                last_refresh = now;
            end

            TERMINATE: begin
                write_beats_left = 0;
                for (int i = 0; i < 16; i++) read_pipe[i] = '0;
            end

            default: ;
        endcase

        last_edge = now;
    end

    task automatic store_beat(input logic [1:0] bank, input logic [8:0] column, input logic [8:0] beat);
        logic [8:0]  beat_column;
        logic [23:0] address;
        logic [31:0] value;
        if ($realtime - last_dq_change < T_IS) fail("write data setup time");
        beat_column = burst_column(column, beat);
        address     = word_address(bank, bank_row[bank], beat_column);
        value       = memory.exists(address) ? memory[address] : 32'h0;
        for (int i = 0; i < 4; i++) if (!dqm[i]) value[8*i +: 8] = dq[8*i +: 8];
        if (dqm != 4'hF) memory[address] = value;
        last_write_data[bank] = $realtime;
    endtask

    // Peek and poke for testbenches
    function automatic logic [31:0] peek(input logic [23:0] address);
        return memory.exists(address) ? memory[address] : 'x;
    endfunction

endmodule
