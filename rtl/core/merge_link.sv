// Link byte stream

module merge_link #(
    parameter int DEPTH_0 = 4096,
    parameter int DEPTH_1 = 8192
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] write,
    input  logic [8:0] write_data_0,
    input  logic [8:0] write_data_1,
    output logic [1:0] room,

    output logic       pay_valid,
    output logic [7:0] pay_data,
    output logic       pay_break,
    input  logic       pay_ready
);

    import dfm_pkg::*;

    logic [1:0] read;
    logic [1:0] head_valid;
    logic [8:0] head_data [2];
    logic [$clog2(DEPTH_0):0] free_0;
    logic [$clog2(DEPTH_1):0] free_1;

    merge_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH(DEPTH_0)) fifo_0 (
        .clk, .rst_n,
        .write(write[0]), .write_data(write_data_0), .free(free_0),
        .read(read[0]), .head_valid(head_valid[0]), .head_data(head_data[0])
    );

    merge_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH(DEPTH_1)) fifo_1 (
        .clk, .rst_n,
        .write(write[1]), .write_data(write_data_1), .free(free_1),
        .read(read[1]), .head_valid(head_valid[1]), .head_data(head_data[1])
    );

    // Keep one slot for the end mark of an open frame
    assign room = {free_1 >= 2, free_0 >= 2};

    // Serve stream 0 of a frame, then stream 1
    logic       serve;
    logic       pending_break;
    logic       valid;
    logic [8:0] head;
    logic       is_mark;
    logic       out_free;

    assign valid    = head_valid[serve];
    assign head     = head_data[serve];
    assign is_mark  = head[8];
    assign out_free = !pay_valid || pay_ready;

    always_comb begin
        read = 2'b00;
        if (valid && (is_mark || (out_free && !pending_break))) read[serve] = 1'b1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serve         <= 1'b0;
            pending_break <= 1'b1;
            pay_valid     <= 1'b0;
            pay_data      <= '0;
            pay_break     <= 1'b0;
        end else begin
            pay_break <= 1'b0;
            if (pay_valid && pay_ready) pay_valid <= 1'b0;

            if (valid && is_mark) begin
                if (head[MARK_START] && head[MARK_BREAK] && !serve) pending_break <= 1'b1;
                if (!head[MARK_START]) begin
                    serve <= !serve;
                    if (head[MARK_ABORT]) pending_break <= 1'b1;
                end
            end else if (valid && out_free) begin
                // A break goes out alone, one cycle ahead of the next byte
                if (pending_break) begin
                    pay_break     <= 1'b1;
                    pending_break <= 1'b0;
                end else begin
                    pay_valid <= 1'b1;
                    pay_data  <= head[7:0];
                end
            end
        end
    end

endmodule
