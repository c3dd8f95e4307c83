// SDR SDRAM controller

module sdram_ctrl #(
    parameter int INIT_CYCLES      = 26_667,
    parameter int REFRESH_INTERVAL = 1_000,
    parameter int READ_CAPTURE     = 4
) (
    input  logic        clk,
    input  logic        clk_shifted,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    output logic        ready,

    input  logic        request,
    input  logic        request_write,
    input  logic [23:0] request_address,
    input  logic [3:0]  request_words,
    output logic        request_accept,

    output logic        write_next,
    input  logic [31:0] write_data,

    output logic        read_valid,
    output logic [31:0] read_data,

    output logic        sdram_ck,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // Timing in clocks of 7.5 ns
    localparam int T_RP   = 3;
    localparam int T_RCD  = 3;
    localparam int T_RFC  = 10;
    localparam int T_RAS  = 7;
    localparam int T_WR   = 2;
    localparam int T_MRD  = 2;
    localparam int BURST  = 8;
    localparam int CAS_LATENCY    = 3;
    localparam int INIT_REFRESHES = 8;
    localparam int READ_TURNAROUND = CAS_LATENCY + BURST + 1;

    // Burst length 8, sequential, CAS latency 3, burst writes
    localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    typedef enum logic [3:0] {
        INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE,
        IDLE, ACTIVATE, WRITE_BURST, READ_BURST, CLOSE_ROW, REFRESH, WAIT
    } state_t;

    state_t      state, after_wait;
    logic [14:0] wait_count;
    logic [3:0]  refresh_left;
    logic [10:0] refresh_timer;
    logic        refresh_due;
    logic        row_open;
    logic [1:0]  open_bank;
    logic [12:0] open_row;
    logic [3:0]  row_age;
    logic [2:0]  beat;
    logic [3:0]  words_left;
    logic [10:0] burst_address;

    // Command for the next cycle, registered again in the I/O cells
    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] address;
    logic [3:0]  mask;
    logic        drive;
    logic [31:0] data_out;

    logic [1:0]  request_bank;
    logic [12:0] request_row;

    assign request_bank   = request_address[10:9];
    assign request_row    = request_address[23:11];

    // Compare the row a cycle ahead. The request is registered and stays
    // unchanged while it is high, so a request that was also high in the
    // previous cycle has a valid compare.
    logic row_hit, request_settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_hit         <= 1'b0;
            request_settled <= 1'b0;
        end else begin
            row_hit         <= row_open && open_bank == request_bank && open_row == request_row;
            request_settled <= request && !request_accept;
        end
    end

    // A write burst can follow the previous one without a gap
    logic chained_write;
    assign chained_write  = state == WRITE_BURST && beat == 3'(BURST - 1) && request_write;
    assign request_accept = (state == IDLE || chained_write) && request && request_settled
                            && !refresh_due && row_open && row_hit;
    assign write_next     = state == WRITE_BURST && words_left != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= INIT_WAIT;
            after_wait    <= INIT_PRECHARGE;
            wait_count    <= 15'(INIT_CYCLES);
            refresh_left  <= 4'(INIT_REFRESHES);
            refresh_timer <= '0;
            refresh_due   <= 1'b0;
            row_open      <= 1'b0;
            open_bank     <= '0;
            open_row      <= '0;
            row_age       <= '0;
            beat          <= '0;
            words_left    <= '0;
            burst_address <= '0;
            ready         <= 1'b0;
            command       <= CMD_NOP;
            bank          <= '0;
            address       <= '0;
            mask          <= '1;
            drive         <= 1'b0;
            data_out      <= '0;
        end else begin
            // Keep DQM low outside masked write beats, since DQM also gates
            // read data two clocks after it is sampled
            command <= CMD_NOP;
            drive   <= 1'b0;
            mask    <= ready ? 4'b0000 : 4'b1111;

            if (refresh_timer == 11'(REFRESH_INTERVAL - 1)) refresh_timer <= '0;
            else refresh_timer <= refresh_timer + 11'd1;

            if (row_age != 4'hF) row_age <= row_age + 4'd1;

            case (state)
                INIT_WAIT: begin
                    if (wait_count == '0) state <= INIT_PRECHARGE;
                    else wait_count <= wait_count - 15'd1;
                end

                INIT_PRECHARGE: begin
                    command     <= CMD_PRECHARGE;
                    address[10] <= 1'b1;
                    state       <= WAIT;
                    after_wait  <= INIT_REFRESH;
                    wait_count  <= 15'(T_RP - 2);
                end

                INIT_REFRESH: begin
                    command      <= CMD_REFRESH;
                    refresh_left <= refresh_left - 4'd1;
                    state        <= WAIT;
                    after_wait   <= (refresh_left == 4'd1) ? INIT_MODE : INIT_REFRESH;
                    wait_count   <= 15'(T_RFC - 2);
                end

                INIT_MODE: begin
                    command    <= CMD_MODE;
                    bank       <= '0;
                    address    <= MODE_WORD;
                    state      <= WAIT;
                    after_wait <= IDLE;
                    wait_count <= 15'(T_MRD - 2);
                    ready      <= 1'b1;
                end

                IDLE: begin
                    if (refresh_due || (request && request_settled && row_open && !row_hit)) begin
                        // Close the open row first
                        if (row_open) state <= CLOSE_ROW;
                        else if (refresh_due) state <= REFRESH;
                    end else if (request && !row_open) begin
                        command    <= CMD_ACTIVE;
                        bank       <= request_bank;
                        address    <= request_row;
                        row_open   <= 1'b1;
                        open_bank  <= request_bank;
                        open_row   <= request_row;
                        row_age    <= '0;
                        state      <= WAIT;
                        after_wait <= IDLE;
                        wait_count <= 15'(T_RCD - 2);
                    end else if (request_accept) begin
                        burst_address <= request_address[10:0];
                        words_left    <= request_words;
                        beat          <= '0;
                        drive         <= request_write;
                        state         <= request_write ? WRITE_BURST : READ_BURST;
                    end
                end

                WRITE_BURST: begin
                    // Command on the first beat, one word per beat, masked past the end
                    if (beat == '0) begin
                        command <= CMD_WRITE;
                        bank    <= burst_address[10:9];
                        address <= {4'b0000, burst_address[8:0]};
                    end
                    drive    <= 1'b1;
                    mask     <= (words_left != 4'd0) ? 4'b0000 : 4'b1111;
                    data_out <= write_data;
                    if (words_left != 4'd0) words_left <= words_left - 4'd1;
                    beat <= beat + 3'd1;
                    if (request_accept) begin
                        burst_address <= request_address[10:0];
                        words_left    <= request_words;
                    end else if (beat == 3'(BURST - 1)) begin
                        state      <= WAIT;
                        after_wait <= IDLE;
                        wait_count <= 15'(T_WR - 1);
                    end
                end

                READ_BURST: begin
                    command    <= CMD_READ;
                    bank       <= burst_address[10:9];
                    address    <= {4'b0000, burst_address[8:0]};
                    state      <= WAIT;
                    after_wait <= IDLE;
                    wait_count <= 15'(READ_TURNAROUND - 2);
                end

                CLOSE_ROW: begin
                    if (row_age >= 4'(T_RAS - 1)) begin
                        command     <= CMD_PRECHARGE;
                        address[10] <= 1'b0;
                        bank        <= open_bank;
                        row_open    <= 1'b0;
                        state       <= WAIT;
                        after_wait  <= IDLE;
                        wait_count  <= 15'(T_RP - 2);
                    end
                end

                REFRESH: begin
                    command     <= CMD_REFRESH;
                    refresh_due <= 1'b0;
                    state       <= WAIT;
                    after_wait  <= IDLE;
                    wait_count  <= 15'(T_RFC - 2);
                end

                default: begin
                    if (wait_count == '0) state <= after_wait;
                    else wait_count <= wait_count - 15'd1;
                end
            endcase

            // Request a refresh every interval, served between bursts
            if (refresh_timer == 11'(REFRESH_INTERVAL - 1)) refresh_due <= ready;
        end
    end

    // I/O registers, one per pin so that each can sit in its I/O cell. Each
    // mask and DQ pin gets its own kept process, because Yosys would
    // otherwise merge equal registers into one that no I/O cell can hold.
    // The registers of a DQ pin share one reset, as the I/O cell requires.
    // The output enables stay in the fabric, since nextpnr puts an inverter
    // between an inferred tristate and its pin. They rise a clock ahead of
    // the first write beat, so the pins already drive when the WRITE command
    // and its data leave the I/O registers.
    // The pin registers take the reset at the next clock edge. An asynchronous
    // reset would move CKE and the command pins between memory clock edges and
    // break their setup time at the SDRAM.
    (* syn_useioff = 1 *) logic [3:0]  command_pad;
    (* syn_useioff = 1 *) logic [1:0]  bank_pad;
    (* syn_useioff = 1 *) logic [12:0] address_pad;
    (* syn_useioff = 1 *) logic [3:0]  mask_pad;
    (* syn_useioff = 1 *) logic [31:0] data_out_pad;
    logic [31:0] drive_pad;
    (* syn_useioff = 1 *) logic [31:0] data_in_pad;
    (* syn_useioff = 1 *) logic        cke_pad;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_pad <= CMD_NOP;
            bank_pad    <= '0;
            address_pad <= '0;
            cke_pad     <= 1'b0;
        end else begin
            command_pad <= command;
            bank_pad    <= bank;
            address_pad <= address;
            cke_pad     <= 1'b1;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_mask
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) mask_pad[i] <= 1'b1;
            else        mask_pad[i] <= mask[i];
        end
    end

    for (genvar i = 0; i < 32; i++) begin : g_dq
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                drive_pad[i]    <= 1'b0;
                data_out_pad[i] <= 1'b0;
                data_in_pad[i]  <= 1'b0;
            end else begin
                drive_pad[i]    <= drive;
                data_out_pad[i] <= data_out[i];
                data_in_pad[i]  <= sdram_dq[i];
            end
        end

        assign sdram_dq[i] = drive_pad[i] ? data_out_pad[i] : 1'bz;
    end

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pad;
    assign sdram_cke = cke_pad;
    assign sdram_ba  = bank_pad;
    assign sdram_a   = address_pad;
    assign sdram_dqm = mask_pad;

    ODDRX1F clock_cell (
        .D0(1'b1), .D1(1'b0), .SCLK(clk_shifted), .RST(1'b0), .Q(sdram_ck)
    );

    // Read data arrives READ_CAPTURE clocks after the command leaves its I/O register
    logic [READ_CAPTURE+BURST:0] read_pending;
    logic                        read_issue;

    assign read_issue = state == READ_BURST;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= '0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= {read_pending[READ_CAPTURE+BURST-1:0], read_issue};
            read_valid   <= |read_pending[READ_CAPTURE+BURST:READ_CAPTURE+1];
        end
    end

    always_ff @(posedge clk) begin
        read_data <= data_in_pad;
    end

endmodule
