// Payload FIFO with commit and discard

module pay_fifo #(
    parameter int ADDR_WIDTH = 15
) (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       wr_valid,
    input  logic [7:0] wr_data,
    input  logic       wr_last,
    input  logic       wr_good,
    input  logic       wr_abort,
    output logic       wr_ready,
    output logic       event_commit,
    output logic       event_discard,
    output logic       event_overflow,

    input  logic       eth_clk,
    input  logic       eth_rst_n,
    output logic       rd_frame_ready,
    input  logic       rd_start,
    output logic       rd_valid,
    output logic [7:0] rd_data,
    output logic       rd_last,
    input  logic       rd_next,
    output logic       rd_draining,
    output logic       event_flush
);

    localparam int DEPTH = 1 << ADDR_WIDTH;
    localparam int PW    = ADDR_WIDTH + 1;
    localparam int QUEUE_DEPTH = 8;

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
        logic [PW-1:0] result;
        result[PW-1] = value[PW-1];
        for (int i = PW - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    (* syn_ramstyle = "block_ram" *) logic [8:0] memory [DEPTH];

    // Flush handshake between the two sides
    logic [PW-1:0] read_gray;
    logic core_request, request_at_eth;
    logic eth_boot, boot_at_core;
    logic eth_acknowledge, acknowledge_at_core;

    // Write side
    localparam logic [1:0] CORE_HOLD    = 2'd0;
    localparam logic [1:0] CORE_SETTLE  = 2'd1;
    localparam logic [1:0] CORE_RELEASE = 2'd2;
    localparam logic [1:0] CORE_RUN     = 2'd3;

    logic [1:0]    core_state;
    logic [2:0]    settle_count;
    logic [PW-1:0] write_pointer, commit_pointer;
    logic [PW-1:0] commit_count, commit_gray;
    logic [PW-1:0] read_gray_at_core, read_pointer_at_core;
    logic          dropping;
    logic          fifo_full;

    // A late copy of the read pointer only makes the FIFO look fuller
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) read_pointer_at_core <= '0;
        else             read_pointer_at_core <= from_gray(read_gray_at_core);
    end
    assign fifo_full = (write_pointer - read_pointer_at_core) >= PW'(DEPTH);
    assign wr_ready  = core_state == CORE_RUN;

    logic write_enable;
    assign write_enable = wr_ready && wr_valid && !dropping && !fifo_full;

    always_ff @(posedge core_clk) begin
        if (write_enable) memory[write_pointer[ADDR_WIDTH-1:0]] <= {wr_last, wr_data};
    end

    // Clear the pointers only through the flush handshake
    logic clear_pointers;
    assign clear_pointers = (core_state == CORE_HOLD && acknowledge_at_core)
                            || (core_state == CORE_RUN && boot_at_core);

    // The pointers keep their value through a write side reset, so the read
    // side can still drain every frame committed before it.
    always_ff @(posedge core_clk) begin
        if (clear_pointers) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            commit_count   <= '0;
            commit_gray    <= '0;
        end else if (wr_ready) begin
            if (wr_abort) begin
                write_pointer <= commit_pointer;
            end else if (wr_valid) begin
                if (wr_last && write_enable && wr_good) begin
                    write_pointer  <= write_pointer + PW'(1);
                    commit_pointer <= write_pointer + PW'(1);
                    commit_count   <= commit_count + PW'(1);
                    commit_gray    <= to_gray(commit_count + PW'(1));
                end else if (wr_last || (!dropping && fifo_full)) begin
                    write_pointer <= commit_pointer;
                end else if (write_enable) begin
                    write_pointer <= write_pointer + PW'(1);
                end
            end
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state     <= CORE_HOLD;
            core_request   <= 1'b1;
            settle_count   <= '0;
            dropping       <= 1'b0;
            event_commit   <= 1'b0;
            event_discard  <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            event_commit   <= 1'b0;
            event_discard  <= 1'b0;
            event_overflow <= 1'b0;

            case (core_state)
                CORE_RUN: begin
                    if (boot_at_core) begin
                        // Read side restarted, so everything stored is lost
                        core_state   <= CORE_HOLD;
                        core_request <= 1'b1;
                        dropping     <= 1'b0;
                    end else if (wr_abort) begin
                        dropping <= 1'b0;
                    end else if (wr_valid) begin
                        if (wr_last) begin
                            dropping       <= 1'b0;
                            event_commit   <= write_enable && wr_good;
                            event_discard  <= !dropping && !fifo_full && !wr_good;
                            event_overflow <= dropping || fifo_full;
                        end else if (fifo_full) begin
                            dropping <= 1'b1;
                        end
                    end
                end

                CORE_HOLD: begin
                    settle_count <= '0;
                    if (acknowledge_at_core) core_state <= CORE_SETTLE;
                end

                // Keep the request until the cleared count has crossed, so
                // the read side never takes the old count as new commits
                CORE_SETTLE: begin
                    settle_count <= settle_count + 3'd1;
                    if (settle_count == 3'd7) begin
                        core_state   <= CORE_RELEASE;
                        core_request <= 1'b0;
                    end
                end

                default: begin
                    if (!acknowledge_at_core) core_state <= CORE_RUN;
                end
            endcase
        end
    end

    sync_bits #(.WIDTH(2)) sync_eth_state (
        .clk(core_clk), .rst_n(core_rst_n),
        .d({eth_boot, eth_acknowledge}), .q({boot_at_core, acknowledge_at_core})
    );

    // A read side restart scrambles this copy, but the write side then
    // discards everything it stored, so the wrong value never matters.
    sync_bits #(.WIDTH(PW)) sync_read_pointer (
        .clk(core_clk), .rst_n(core_rst_n), .d(read_gray), .q(read_gray_at_core)
    );

    // Read side
    localparam logic [1:0] ETH_BOOT  = 2'd0;
    localparam logic [1:0] ETH_RUN   = 2'd1;
    localparam logic [1:0] ETH_DRAIN = 2'd2;
    localparam logic [1:0] ETH_ACK   = 2'd3;

    logic [1:0]    eth_state;
    logic [PW-1:0] commit_gray_at_eth, commit_view, frames_started;
    logic [PW-1:0] issue_pointer;
    logic          fetching;

    sync_bits #(.WIDTH(1)) sync_request (
        .clk(eth_clk), .rst_n(eth_rst_n), .d(core_request), .q(request_at_eth)
    );

    sync_bits #(.WIDTH(PW)) sync_commit (
        .clk(eth_clk), .rst_n(eth_rst_n), .d(commit_gray), .q(commit_gray_at_eth)
    );

    assign rd_frame_ready = (eth_state == ETH_RUN || eth_state == ETH_DRAIN)
                            && !fetching && frames_started != commit_view;
    assign rd_draining = eth_state != ETH_RUN;

    // Read pipeline: address, RAM, output register, queue
    logic       read_issue;
    logic       stage1_valid, stage2_valid;
    logic [PW-1:0] stage1_pointer, stage2_pointer;
    logic [8:0] stage1_word, stage2_word;
    logic [8:0] queue [QUEUE_DEPTH];
    logic [2:0] queue_head, queue_tail;
    logic [3:0] queue_count;
    logic       queue_push, queue_pop;
    logic       end_of_frame;

    assign end_of_frame = stage2_valid && stage2_word[8];
    assign queue_push   = stage2_valid;
    assign queue_pop    = rd_next && queue_count != 4'd0;
    assign read_issue   = fetching && !end_of_frame
                          && (queue_count + 4'(stage1_valid) + 4'(stage2_valid)) < 4'(QUEUE_DEPTH - 1);

    always_ff @(posedge eth_clk) begin
        stage1_word <= memory[issue_pointer[ADDR_WIDTH-1:0]];
        stage2_word <= stage1_word;
    end

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            eth_state       <= ETH_BOOT;
            eth_boot        <= 1'b1;
            eth_acknowledge <= 1'b0;
            commit_view     <= '0;
            frames_started  <= '0;
            read_gray       <= '0;
            issue_pointer   <= '0;
            fetching        <= 1'b0;
            stage1_valid    <= 1'b0;
            stage2_valid    <= 1'b0;
            stage1_pointer  <= '0;
            stage2_pointer  <= '0;
            queue_head      <= '0;
            queue_tail      <= '0;
            queue_count     <= '0;
            event_flush     <= 1'b0;
        end else begin
            event_flush <= 1'b0;

            // Track the commits while running
            case (eth_state)
                ETH_BOOT: begin
                    if (request_at_eth) begin
                        eth_state       <= ETH_ACK;
                        eth_boot        <= 1'b0;
                        eth_acknowledge <= 1'b1;
                    end
                end

                ETH_RUN: begin
                    commit_view <= from_gray(commit_gray_at_eth);
                    if (request_at_eth) begin
                        eth_state   <= ETH_DRAIN;
                        event_flush <= 1'b1;
                    end
                end

                ETH_DRAIN: begin
                    commit_view <= from_gray(commit_gray_at_eth);
                    if (!fetching && frames_started == commit_view && queue_count == 4'd0
                        && !rd_start) begin
                        eth_state       <= ETH_ACK;
                        eth_acknowledge <= 1'b1;
                        commit_view     <= '0;
                        frames_started  <= '0;
                        read_gray       <= '0;
                        issue_pointer   <= '0;
                    end
                end

                default: begin
                    if (!request_at_eth) begin
                        eth_state       <= ETH_RUN;
                        eth_acknowledge <= 1'b0;
                    end
                end
            endcase

            // Start a frame
            if (rd_start && rd_frame_ready) begin
                fetching       <= 1'b1;
                frames_started <= frames_started + PW'(1);
            end

            // Issue reads ahead of the MAC
            stage1_valid   <= read_issue;
            stage1_pointer <= issue_pointer;
            stage2_valid   <= stage1_valid && !end_of_frame;
            stage2_pointer <= stage1_pointer;
            if (read_issue) issue_pointer <= issue_pointer + PW'(1);

            // Release the slot of every byte moved to the queue
            if (queue_push) read_gray <= to_gray(stage2_pointer + PW'(1));

            // Cancel the reads past the end of the frame
            if (end_of_frame) begin
                fetching      <= 1'b0;
                stage1_valid  <= 1'b0;
                stage2_valid  <= 1'b0;
                issue_pointer <= stage2_pointer + PW'(1);
            end

            if (queue_push) queue_tail <= queue_tail + 3'd1;
            if (queue_pop)  queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
        end
    end

    always_ff @(posedge eth_clk) begin
        if (queue_push) queue[queue_tail] <= stage2_word;
    end

    assign rd_valid = queue_count != 4'd0;
    assign rd_data  = queue[queue_head][7:0];
    assign rd_last  = queue[queue_head][8];

endmodule
