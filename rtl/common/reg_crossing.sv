// Register access crossing

module reg_crossing #(
    parameter int ADDR_WIDTH = 8,
    parameter int DATA_WIDTH = 32
) (
    input  logic                  src_clk,
    input  logic                  src_rst_n,
    input  logic                  src_start,
    input  logic                  src_write,
    input  logic [ADDR_WIDTH-1:0] src_addr,
    input  logic [DATA_WIDTH-1:0] src_wdata,
    output logic                  src_busy,
    output logic                  src_done,
    output logic                  src_error,
    output logic [DATA_WIDTH-1:0] src_rdata,

    input  logic                  dst_clk,
    input  logic                  dst_rst_n,
    output logic                  dst_wr,
    output logic                  dst_rd,
    output logic [ADDR_WIDTH-1:0] dst_addr,
    output logic [DATA_WIDTH-1:0] dst_wdata,
    input  logic                  dst_ack,
    input  logic                  dst_error,
    input  logic [DATA_WIDTH-1:0] dst_rdata
);

    logic                  request_toggle, request_at_dst, request_seen;
    logic                  answer_toggle, answer_at_src, answer_seen;
    logic                  held_write;
    logic [ADDR_WIDTH-1:0] held_addr;
    logic [DATA_WIDTH-1:0] held_wdata;
    logic [DATA_WIDTH-1:0] answer_rdata;
    logic                  answer_error;
    logic                  waiting;

    // Source side
    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            request_toggle <= 1'b0;
            answer_seen    <= 1'b0;
            src_busy       <= 1'b0;
            src_done       <= 1'b0;
            src_error      <= 1'b0;
            src_rdata      <= '0;
            held_write     <= 1'b0;
            held_addr      <= '0;
            held_wdata     <= '0;
        end else begin
            src_done <= 1'b0;

            if (src_start && !src_busy) begin
                held_write     <= src_write;
                held_addr      <= src_addr;
                held_wdata     <= src_wdata;
                request_toggle <= ~request_toggle;
                src_busy       <= 1'b1;
            end

            if (answer_at_src != answer_seen) begin
                answer_seen <= answer_at_src;
                src_busy    <= 1'b0;
                src_done    <= 1'b1;
                src_error   <= answer_error;
                src_rdata   <= answer_rdata;
            end
        end
    end

    sync_bits sync_answer (
        .clk(src_clk), .rst_n(src_rst_n), .d(answer_toggle), .q(answer_at_src)
    );

    // Destination side
    sync_bits sync_request (
        .clk(dst_clk), .rst_n(dst_rst_n), .d(request_toggle), .q(request_at_dst)
    );

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            request_seen  <= 1'b0;
            answer_toggle <= 1'b0;
            answer_rdata  <= '0;
            answer_error  <= 1'b0;
            waiting       <= 1'b0;
            dst_wr        <= 1'b0;
            dst_rd        <= 1'b0;
            dst_addr      <= '0;
            dst_wdata     <= '0;
        end else begin
            dst_wr <= 1'b0;
            dst_rd <= 1'b0;

            if (request_at_dst != request_seen && !waiting) begin
                request_seen <= request_at_dst;
                waiting      <= 1'b1;
                dst_wr       <= held_write;
                dst_rd       <= !held_write;
                dst_addr     <= held_addr;
                dst_wdata    <= held_wdata;
            end

            if (waiting && dst_ack) begin
                waiting       <= 1'b0;
                answer_rdata  <= dst_rdata;
                answer_error  <= dst_error;
                answer_toggle <= ~answer_toggle;
            end
        end
    end

endmodule
