// Register access crossing

module reg_crossing #(
    parameter int ADDR_WIDTH = 8,
    parameter int DATA_WIDTH = 32
) (
    input  logic                  src_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                  src_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                  src_start,
    input  logic                  src_write,
    input  logic [ADDR_WIDTH-1:0] src_addr,
    input  logic [DATA_WIDTH-1:0] src_wdata,
    output logic                  src_busy,
    output logic                  src_done,
    output logic                  src_error,
    output logic [DATA_WIDTH-1:0] src_rdata,

    input  logic                  dst_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic                  dst_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic                  dst_wr,
    output logic                  dst_rd,
    output logic [ADDR_WIDTH-1:0] dst_addr,
    output logic [DATA_WIDTH-1:0] dst_wdata,
    input  logic                  dst_ack,
    input  logic                  dst_error,
    input  logic [DATA_WIDTH-1:0] dst_rdata
);

    // The toggles and the values they carry have no reset, only their
    // configuration values, so that a reset of one side never shows the other
    // side a toggle. While either side is in reset, the side that runs drops
    // what is open and takes the other side's toggle as seen.
    /* verilator lint_off PROCASSINIT */
    logic                  request_toggle = 1'b0, request_seen = 1'b0;
    logic                  answer_toggle = 1'b0, answer_seen = 1'b0;
    logic                  held_write = 1'b0;
    logic [ADDR_WIDTH-1:0] held_addr = '0;
    logic [DATA_WIDTH-1:0] held_wdata = '0;
    logic [DATA_WIDTH-1:0] answer_rdata = '0;
    logic                  answer_error = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic                  request_at_dst, answer_at_src;
    logic [1:0]            up_at_src, up_at_dst;
    logic                  src_live, dst_live, take, waiting;

    // Source side
    sync_bits #(.WIDTH(2)) sync_up_at_src (
        .clk(src_clk), .rst_n(1'b1), .d({dst_rst_n, src_rst_n}), .q(up_at_src)
    );

    sync_bits sync_answer (
        .clk(src_clk), .rst_n(1'b1), .d(answer_toggle), .q(answer_at_src)
    );

    assign src_live = &up_at_src;

    // Follow the caller's values while idle, so that they already stand
    // when a start meets a reset of this side
    always_ff @(posedge src_clk) begin
        answer_seen <= answer_at_src;
        if (!src_busy) begin
            held_write <= src_write;
            held_addr  <= src_addr;
            held_wdata <= src_wdata;
        end
        if (src_start && !src_busy && src_live) request_toggle <= !request_toggle;
    end

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            src_busy  <= 1'b0;
            src_done  <= 1'b0;
            src_error <= 1'b0;
            src_rdata <= '0;
        end else begin
            src_done <= 1'b0;

            if (!src_live) begin
                src_busy <= 1'b0;
            end else if (src_start && !src_busy) begin
                src_busy <= 1'b1;
            end else if (src_busy && answer_at_src != answer_seen) begin
                src_busy  <= 1'b0;
                src_done  <= 1'b1;
                src_error <= answer_error;
                src_rdata <= answer_rdata;
            end
        end
    end

    // Destination side
    sync_bits #(.WIDTH(2)) sync_up_at_dst (
        .clk(dst_clk), .rst_n(1'b1), .d({src_rst_n, dst_rst_n}), .q(up_at_dst)
    );

    sync_bits sync_request (
        .clk(dst_clk), .rst_n(1'b1), .d(request_toggle), .q(request_at_dst)
    );

    assign dst_live = &up_at_dst;
    assign take     = dst_live && request_at_dst != request_seen && !waiting;

    always_ff @(posedge dst_clk) begin
        if (!dst_live || take) request_seen <= request_at_dst;

        if (dst_live && waiting && dst_ack) begin
            answer_rdata  <= dst_rdata;
            answer_error  <= dst_error;
            answer_toggle <= !answer_toggle;
        end
    end

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            waiting   <= 1'b0;
            dst_wr    <= 1'b0;
            dst_rd    <= 1'b0;
            dst_addr  <= '0;
            dst_wdata <= '0;
        end else begin
            dst_wr <= 1'b0;
            dst_rd <= 1'b0;

            if (!dst_live) begin
                waiting <= 1'b0;
            end else if (take) begin
                waiting   <= 1'b1;
                dst_wr    <= held_write;
                dst_rd    <= !held_write;
                dst_addr  <= held_addr;
                dst_wdata <= held_wdata;
            end else if (waiting && dst_ack) begin
                waiting <= 1'b0;
            end
        end
    end

endmodule
