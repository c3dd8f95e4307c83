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
    /* verilator lint_off SYNCASYNCNET */
    input  logic        eth_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    output logic        out_valid,
    output logic [7:0]  out_data,
    output logic        out_break,
    output logic        backlog
);

    localparam int LW = $clog2(DEPTH) + 1;

    // Resets
    // The write side follows the Ethernet reset only, so a core reset keeps
    // every entry written before it. It has no asynchronous reset and is
    // cleared on a core clock edge from the synchronized Ethernet reset,
    // because the core's link merge reads it through pay_ready and takes no
    // Ethernet reset.
    logic eth_up_at_core, core_up_at_write, ready_rst_n;

    sync_bits sync_eth_reset (.clk(core_clk), .rst_n(1'b1), .d(eth_rst_n), .q(eth_up_at_core));
    sync_bits sync_core_reset (.clk(core_clk), .rst_n(1'b1), .d(core_rst_n), .q(core_up_at_write));

    reset_sync ready_reset (.clk(core_clk), .arst_n(core_rst_n), .rst_n(ready_rst_n));

    // Sample the port
    logic        take, take_break, take_pair;
    logic [15:0] take_data;

    // This register has no core reset. A core reset can clear pay_valid at any
    // moment, so it may be sampled late once; whatever is taken then belongs to
    // the frame that the restart break aborts.
    always_ff @(posedge core_clk) begin
        if (!eth_up_at_core) begin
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

    // Hold a break until the next entry carries it, and raise one at every
    // reset of either domain
    logic break_pending, entry_break;

    assign entry_break = break_pending || take_break;

    always_ff @(posedge core_clk) begin
        if (!eth_up_at_core || !core_up_at_write) break_pending <= 1'b1;
        else if (take)                            break_pending <= 1'b0;
        else if (take_break)                      break_pending <= 1'b1;
    end

    // Entry is {break, pair, later byte, earlier byte}
    localparam int AW = LW - 1;

    function automatic logic [LW-1:0] to_gray(input logic [LW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [LW-1:0] from_gray(input logic [LW-1:0] value);
        logic [LW-1:0] result;
        result[LW-1] = value[LW-1];
        for (int i = LW - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    logic [17:0]   write_entry, read_entry;
    logic          write_enable, write_full;
    logic [LW-1:0] write_pointer, write_gray, write_level;
    logic [AW-1:0] read_pointer;
    logic [LW-1:0] read_gray, read_gray_at_write, write_gray_at_read;

    assign write_entry = {entry_break, take_pair, take_data};

    for (genvar half = 0; half < 2; half++) begin : ram
        block_ram #(.WIDTH(9)) block (
            .write_clk(core_clk), .write_enable,
            .write_address(11'(write_pointer[AW-1:0])), .write_data(write_entry[9*half +: 9]),
            .read_clk(eth_clk), .read_address(11'(read_pointer)),
            .read_data(read_entry[9*half +: 9])
        );
    end

    // Write side
    assign write_full   = write_gray == {~read_gray_at_write[LW-1:LW-2], read_gray_at_write[LW-3:0]};
    assign write_enable = take && !write_full;
    assign write_level  = write_pointer - from_gray(read_gray_at_write);

    always_ff @(posedge core_clk) begin
        if (!eth_up_at_core) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer + LW'(1);
            write_gray    <= to_gray(write_pointer + LW'(1));
        end
    end

    sync_bits #(.WIDTH(LW)) sync_read_pointer (
        .clk(core_clk), .rst_n(1'b1), .d(read_gray), .q(read_gray_at_write)
    );

    // Leave room for the two transfers in flight behind pay_ready
    always_ff @(posedge core_clk or negedge ready_rst_n) begin
        if (!ready_rst_n) pay_ready <= 1'b0;
        else              pay_ready <= eth_up_at_core && write_level < LW'(DEPTH - 4);
    end

    sync_bits #(.WIDTH(LW)) sync_write_pointer (
        .clk(eth_clk), .rst_n(eth_rst_n), .d(write_gray), .q(write_gray_at_read)
    );

    // Read side. Every decision here comes from a register, so no flag
    // feeds its own pointer increment. The block RAM reads the slot at
    // read_pointer on every edge, and an issued entry arrives two clocks
    // later. Both flags are computed one cycle ahead for either outcome of
    // the issue. The synchronized write pointer they use may be one cycle
    // old, which only delays an entry.
    logic [LW-1:0] read_pointer_plus, read_gray_plus;
    logic          available, room, issue;
    logic          arriving1, arriving2;
    logic [17:0]   prefetch [4];
    logic [1:0]    prefetch_head, prefetch_tail;
    logic [2:0]    prefetch_count, pending_next;
    logic          prefetch_pop;

    assign issue        = available && room;
    assign pending_next = prefetch_count + 3'(arriving1) + 3'(arriving2) + 3'(issue) - 3'(prefetch_pop);

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            read_pointer      <= '0;
            read_gray         <= '0;
            read_pointer_plus <= LW'(1);
            read_gray_plus    <= LW'(1);
            available         <= 1'b0;
            room              <= 1'b0;
            arriving1         <= 1'b0;
            arriving2         <= 1'b0;
        end else begin
            if (issue) begin
                read_pointer      <= read_pointer_plus[AW-1:0];
                read_gray         <= read_gray_plus;
                read_pointer_plus <= read_pointer_plus + LW'(1);
                read_gray_plus    <= to_gray(read_pointer_plus + LW'(1));
            end
            available <= issue ? read_gray_plus != write_gray_at_read
                               : read_gray != write_gray_at_read;
            room      <= pending_next < 3'd4;
            arriving1 <= issue;
            arriving2 <= arriving1;
        end
    end

    // Queue the arriving entries for the unpacker
    always_ff @(posedge eth_clk) begin
        if (arriving2) prefetch[prefetch_tail] <= read_entry;
    end

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            prefetch_head  <= '0;
            prefetch_tail  <= '0;
            prefetch_count <= '0;
        end else begin
            if (arriving2)    prefetch_tail <= prefetch_tail + 2'd1;
            if (prefetch_pop) prefetch_head <= prefetch_head + 2'd1;
            prefetch_count <= prefetch_count + 3'(arriving2) - 3'(prefetch_pop);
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

    assign backlog = available || arriving1 || arriving2 || prefetch_count != 3'd0 || holding;

endmodule
