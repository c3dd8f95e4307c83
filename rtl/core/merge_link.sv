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

    output logic        pay_valid,
    output logic [15:0] pay_data,
    output logic        pay_pair,
    output logic        pay_break,
    input  logic        pay_ready
);

    import dfm_pkg::*;

    logic [1:0] read [2];
    logic [1:0] head_valid [2];
    logic [8:0] head_data [2][2];

    merge_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH(DEPTH_0)) fifo_0 (
        .clk, .rst_n,
        .write(write[0]), .write_data(write_data_0), .room(room[0]),
        .read(read[0]), .head_valid(head_valid[0]), .head_data(head_data[0])
    );

    merge_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH(DEPTH_1)) fifo_1 (
        .clk, .rst_n,
        .write(write[1]), .write_data(write_data_1), .room(room[1]),
        .read(read[1]), .head_valid(head_valid[1]), .head_data(head_data[1])
    );

    // Serve stream 0 of a frame, then stream 1
    logic       serve;
    logic       pending_break;
    logic       valid;
    logic [8:0] first;
    logic [8:0] second;
    logic       is_mark;
    logic       second_byte;
    logic       out_free;

    assign valid       = head_valid[serve][0];
    assign first       = head_data[serve][0];
    assign second      = head_data[serve][1];
    assign is_mark     = first[8];
    assign second_byte = head_valid[serve][1] && !second[8];
    assign out_free    = !pay_valid || pay_ready;

    // Take a mark alone, and up to two bytes that precede the next mark
    always_comb begin
        read[0] = 2'd0;
        read[1] = 2'd0;
        if (valid && is_mark) read[serve] = 2'd1;
        else if (valid && out_free && !pending_break) read[serve] = second_byte ? 2'd2 : 2'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serve         <= 1'b0;
            pending_break <= 1'b1;
            pay_valid     <= 1'b0;
            pay_data      <= '0;
            pay_pair      <= 1'b0;
            pay_break     <= 1'b0;
        end else begin
            pay_break <= 1'b0;
            if (pay_valid && pay_ready) pay_valid <= 1'b0;

            if (valid && is_mark) begin
                if (first[MARK_START] && first[MARK_BREAK] && !serve) pending_break <= 1'b1;
                if (!first[MARK_START]) begin
                    serve <= !serve;
                    if (first[MARK_ABORT]) pending_break <= 1'b1;
                end
            end else if (valid && out_free) begin
                // Send a break alone, one cycle ahead of the next byte
                if (pending_break) begin
                    pay_break     <= 1'b1;
                    pending_break <= 1'b0;
                end else begin
                    pay_valid <= 1'b1;
                    pay_data  <= {second_byte ? second[7:0] : 8'h00, first[7:0]};
                    pay_pair  <= second_byte;
                end
            end
        end
    end

endmodule
