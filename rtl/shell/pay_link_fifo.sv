// Link byte crossing FIFO

module pay_link_fifo #(
    parameter int DEPTH = 2048
) (
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        pay_valid,
    input  logic [15:0] pay_data,
    input  logic        pay_pair,
    input  logic        pay_break,
    output logic        pay_ready,

    input  logic        eth_clk,
    input  logic        eth_rst_n,
    output logic        out_valid,
    output logic [7:0]  out_data,
    output logic        out_break,
    output logic        backlog
);

    localparam int LW = $clog2(DEPTH) + 1;

    // Resets. The pointers follow the Ethernet reset only, so a core reset
    // keeps every entry that was written before it.
    logic write_rst_n, ready_rst_n;

    reset_sync write_reset (.clk(core_clk), .arst_n(eth_rst_n), .rst_n(write_rst_n));
    reset_sync ready_reset (.clk(core_clk), .arst_n(eth_rst_n & core_rst_n), .rst_n(ready_rst_n));

    // Sample the port
    logic        take, take_break, take_pair;
    logic [15:0] take_data;

    // This register has no core reset. A core reset can clear pay_valid at any
    // moment, so it may be sampled late once; whatever is taken then belongs to
    // the frame that the restart break aborts.
    always_ff @(posedge core_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            take       <= 1'b0;
            take_break <= 1'b0;
            take_pair  <= 1'b0;
            take_data  <= '0;
        end else begin
            take       <= pay_valid && pay_ready;
            take_break <= pay_break;
            take_pair  <= pay_pair;
            take_data  <= pay_data;
        end
    end

    // Hold a break until the next entry carries it
    logic break_pending, entry_break;

    assign entry_break = break_pending || take_break;

    always_ff @(posedge core_clk or negedge ready_rst_n) begin
        if (!ready_rst_n)      break_pending <= 1'b1;
        else if (take)         break_pending <= 1'b0;
        else if (take_break)   break_pending <= 1'b1;
    end

    // Entry is {break, pair, later byte, earlier byte}
    logic          write_full, read_empty, read_enable;
    logic [17:0]   read_entry;
    logic [LW-1:0] write_level, read_level;

    async_fifo #(.WIDTH(18), .DEPTH(DEPTH)) fifo (
        .wr_clk(core_clk), .wr_rst_n(write_rst_n),
        .wr_en(take), .wr_data({entry_break, take_pair, take_data}),
        .wr_full(write_full), .wr_level(write_level),
        .rd_clk(eth_clk), .rd_rst_n(eth_rst_n),
        .rd_en(read_enable), .rd_data(read_entry),
        .rd_empty(read_empty), .rd_level(read_level)
    );

    // Leave room for the two transfers in flight behind pay_ready
    always_ff @(posedge core_clk or negedge ready_rst_n) begin
        if (!ready_rst_n) pay_ready <= 1'b0;
        else              pay_ready <= write_level < LW'(DEPTH - 4);
    end

    // Prefetch entries into a short queue. The FIFO read then depends only
    // on registered room, which keeps the empty flag, the read pointer
    // increment and the unpacker out of one cycle.
    logic [17:0] prefetch [4];
    logic [1:0]  prefetch_head, prefetch_tail;
    logic [2:0]  prefetch_count;
    logic        prefetch_room, prefetch_pop;

    assign read_enable = !read_empty && prefetch_room;

    always_ff @(posedge eth_clk) begin
        if (read_enable) prefetch[prefetch_tail] <= read_entry;
    end

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            prefetch_head  <= '0;
            prefetch_tail  <= '0;
            prefetch_count <= '0;
            prefetch_room  <= 1'b0;
        end else begin
            if (read_enable)  prefetch_tail <= prefetch_tail + 2'd1;
            if (prefetch_pop) prefetch_head <= prefetch_head + 2'd1;
            prefetch_count <= prefetch_count + 3'(read_enable) - 3'(prefetch_pop);
            prefetch_room  <= (prefetch_count + 3'(read_enable) - 3'(prefetch_pop)) < 3'd3;
        end
    end

    // Unpack one byte per Ethernet clock
    logic        holding, second;
    logic [17:0] entry;
    logic        entry_done;

    assign entry_done   = holding && (second || !entry[16]);
    assign prefetch_pop = prefetch_count != 3'd0 && (!holding || entry_done);

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            holding   <= 1'b0;
            second    <= 1'b0;
            entry     <= '0;
            out_valid <= 1'b0;
            out_data  <= '0;
            out_break <= 1'b0;
        end else begin
            out_valid <= holding;
            out_data  <= second ? entry[15:8] : entry[7:0];
            out_break <= holding && !second && entry[17];

            if (prefetch_pop) begin
                entry   <= prefetch[prefetch_head];
                holding <= 1'b1;
                second  <= 1'b0;
            end else if (entry_done) begin
                holding <= 1'b0;
                second  <= 1'b0;
            end else if (holding) begin
                second  <= 1'b1;
            end
        end
    end

    assign backlog = !read_empty || prefetch_count != 3'd0 || holding;

    logic unused;
    assign unused = &{1'b0, write_full, read_level};

endmodule
