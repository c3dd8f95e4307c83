// Payload frame store with commit and discard

module pay_fifo #(
    parameter int ADDR_WIDTH = 14
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       wr_valid,
    input  logic [7:0] wr_data,
    input  logic       wr_last,
    input  logic       wr_good,
    input  logic       wr_abort,
    output logic       event_commit,
    output logic       event_discard,
    output logic       event_overflow,

    output logic       rd_frame_ready,
    input  logic       rd_start,
    output logic       rd_valid,
    output logic [7:0] rd_data,
    output logic       rd_last,
    input  logic       rd_next
);

    localparam int DEPTH = 1 << ADDR_WIDTH;
    localparam int PW    = ADDR_WIDTH + 1;
    localparam int QUEUE_DEPTH = 8;

    // Keep each bit in its own block, so that every block holds the full
    // depth one bit wide and the read needs no block select. The output
    // register of each block is the second read stage.
    logic [8:0] stage2_word;
    logic [ADDR_WIDTH-1:0] write_address, read_address;
    logic [8:0] write_word;
    logic       write_enable;

    for (genvar b = 0; b < 9; b++) begin : slice
        block_ram #(.WIDTH(1)) ram (
            .write_clk(clk), .write_enable, .write_address(14'(write_address)), .write_data(write_word[b]),
            .read_clk(clk), .read_address(14'(read_address)), .read_data(stage2_word[b])
        );
    end

    // Write side
    logic [PW-1:0] write_pointer, commit_pointer, release_pointer;
    logic          dropping, room;

    assign write_enable  = wr_valid && !dropping && room && !wr_abort;
    assign write_address = write_pointer[ADDR_WIDTH-1:0];
    assign write_word    = {wr_last, wr_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= '0;
            commit_pointer <= '0;
            dropping       <= 1'b0;
            room           <= 1'b0;
            event_commit   <= 1'b0;
            event_discard  <= 1'b0;
            event_overflow <= 1'b0;
        end else begin
            event_commit   <= 1'b0;
            event_discard  <= 1'b0;
            event_overflow <= 1'b0;

            // Count one write more than the registered level can see
            room <= (write_pointer - release_pointer) < PW'(DEPTH - 2);

            if (wr_abort) begin
                write_pointer <= commit_pointer;
                dropping      <= 1'b0;
            end else if (wr_valid) begin
                if (wr_last) begin
                    dropping       <= 1'b0;
                    event_commit   <= write_enable && wr_good;
                    event_discard  <= !dropping && room && !wr_good;
                    event_overflow <= dropping || !room;
                    if (write_enable && wr_good) begin
                        write_pointer  <= write_pointer + PW'(1);
                        commit_pointer <= write_pointer + PW'(1);
                    end else begin
                        write_pointer <= commit_pointer;
                    end
                end else if (!dropping && !room) begin
                    // Drop the whole frame once it finds no room
                    dropping      <= 1'b1;
                    write_pointer <= commit_pointer;
                end else if (write_enable) begin
                    write_pointer <= write_pointer + PW'(1);
                end
            end
        end
    end

    // Read pipeline: address, block RAM, output register, queue
    logic          fetching;
    logic [PW-1:0] issue_pointer;
    logic          read_issue;
    logic          stage1_valid, stage2_valid;
    logic [PW-1:0] stage1_pointer, stage2_pointer;
    logic [8:0]    queue [QUEUE_DEPTH];
    logic [2:0]    queue_head, queue_tail;
    logic [3:0]    queue_count;
    logic          queue_push, queue_pop;
    logic          end_of_frame;

    // The committed-frame compare is registered, because the pointer compare
    // and the MAC start decision do not fit one clock together. The flag lags
    // by one clock after the end of a frame, when the MAC is still sending
    // that frame and cannot start another.
    logic frame_waiting;

    assign rd_frame_ready = !fetching && frame_waiting;
    assign read_address   = issue_pointer[ADDR_WIDTH-1:0];
    assign end_of_frame   = stage2_valid && stage2_word[8];
    assign queue_push     = stage2_valid;
    assign queue_pop      = rd_next && queue_count != 4'd0;
    assign read_issue     = fetching && !end_of_frame
                            && (queue_count + 4'(stage1_valid) + 4'(stage2_valid)) < 4'(QUEUE_DEPTH - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetching        <= 1'b0;
            frame_waiting   <= 1'b0;
            issue_pointer   <= '0;
            release_pointer <= '0;
            stage1_valid    <= 1'b0;
            stage2_valid    <= 1'b0;
            stage1_pointer  <= '0;
            stage2_pointer  <= '0;
            queue_head      <= '0;
            queue_tail      <= '0;
            queue_count     <= '0;
        end else begin
            if (rd_start && rd_frame_ready) fetching <= 1'b1;
            frame_waiting <= issue_pointer != commit_pointer;

            // Read ahead of the MAC
            stage1_valid   <= read_issue;
            stage1_pointer <= issue_pointer;
            stage2_valid   <= stage1_valid && !end_of_frame;
            stage2_pointer <= stage1_pointer;
            if (read_issue) issue_pointer <= issue_pointer + PW'(1);

            // Free the slot of every byte moved to the queue
            if (queue_push) release_pointer <= stage2_pointer + PW'(1);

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

    always_ff @(posedge clk) begin
        if (queue_push) queue[queue_tail] <= stage2_word;
    end

    assign rd_valid = queue_count != 4'd0;
    assign rd_data  = queue[queue_head][7:0];
    assign rd_last  = queue[queue_head][8];

endmodule
