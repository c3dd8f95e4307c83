// Reset crossing cases

module reset_crossing (
    input  logic       fast_clk,
    input  logic       slow_clk,
    input  logic       board_rst_n,
    input  logic       in,
    output logic [6:0] out
);

    logic fast_rst_n, slow_rst_n, joint_rst_n;
    logic joint_flag, late_reader, cleared_reader;
    logic status_flag, slow_reader, sync_reader;
    logic direct_flag, direct_reader;
    logic [1:0] count;
    logic count_reader;

    // Domain resets
    reset_sync fast_reset (.clk(fast_clk), .arst_n(board_rst_n), .rst_n(fast_rst_n));
    reset_sync slow_reset (.clk(slow_clk), .arst_n(board_rst_n), .rst_n(slow_rst_n));

    // Copy both resets into the fast clock
    reset_sync joint_reset (.clk(fast_clk), .arst_n(fast_rst_n & slow_rst_n), .rst_n(joint_rst_n));

    always_ff @(posedge fast_clk or negedge joint_rst_n) begin
        if (!joint_rst_n) joint_flag <= 1'b0;
        else              joint_flag <= in;
    end

    // Read the flag where the slow reset does not reach
    always_ff @(posedge fast_clk or negedge fast_rst_n) begin
        if (!fast_rst_n) late_reader <= 1'b0;
        else             late_reader <= joint_flag && in;
    end

    // Read it under the same reset
    always_ff @(posedge fast_clk or negedge joint_rst_n) begin
        if (!joint_rst_n) cleared_reader <= 1'b0;
        else              cleared_reader <= !joint_flag;
    end

    // Read a second flag only in the slow clock and through a synchronizer
    always_ff @(posedge fast_clk or negedge joint_rst_n) begin
        if (!joint_rst_n) status_flag <= 1'b0;
        else              status_flag <= in;
    end

    always_ff @(posedge slow_clk) slow_reader <= status_flag;

    sync_bits sync_status (.clk(fast_clk), .rst_n(fast_rst_n), .d(status_flag), .q(sync_reader));

    // Clear a fast flop with the slow reset directly
    always_ff @(posedge fast_clk or negedge slow_rst_n) begin
        if (!slow_rst_n) direct_flag <= 1'b0;
        else             direct_flag <= in;
    end

    always_ff @(posedge fast_clk) direct_reader <= direct_flag;

    // Count under the joint reset, read by a flop without reset
    always_ff @(posedge fast_clk or negedge joint_rst_n) begin
        if (!joint_rst_n) count <= '0;
        else              count <= count + 2'(in);
    end

    always_ff @(posedge fast_clk) count_reader <= count == 2'd3;

    assign out = {count_reader, direct_reader, sync_reader, slow_reader, cleared_reader, late_reader, 1'b0};

endmodule
