// Synchronizer input cases

module sync_inputs (
    input  logic       fast_clk,
    input  logic       slow_clk,
    input  logic       board_rst_n,
    input  logic       pin,
    input  logic       in,
    output logic [6:0] out
);

    logic       fast_rst_n, slow_rst_n;
    logic [1:0] state;
    logic       level, fast_level, toggle;
    logic [1:0] toggle_sync, answer_sync;

    reset_sync fast_reset (.clk(fast_clk), .arst_n(board_rst_n), .rst_n(fast_rst_n));
    reset_sync slow_reset (.clk(slow_clk), .arst_n(board_rst_n), .rst_n(slow_rst_n));

    // Source registers
    always_ff @(posedge slow_clk or negedge slow_rst_n) begin
        if (!slow_rst_n) begin
            state  <= '0;
            level  <= 1'b0;
            toggle <= 1'b0;
        end else begin
            state  <= state + 2'(in);
            level  <= in;
            toggle <= toggle ^ in;
        end
    end

    always_ff @(posedge fast_clk) fast_level <= in;

    // Take a flop, its inverse and a pin
    sync_bits sync_level (.clk(fast_clk), .rst_n(fast_rst_n), .d(level), .q(out[0]));
    sync_bits sync_inverse (.clk(fast_clk), .rst_n(fast_rst_n), .d(!level), .q(out[1]));
    sync_bits sync_pin (.clk(fast_clk), .rst_n(fast_rst_n), .d(pin), .q(out[2]));

    // Take a decode and a flop of the own clock
    sync_bits sync_decode (.clk(fast_clk), .rst_n(fast_rst_n), .d(state == 2'd2), .q(out[3]));
    sync_bits sync_own (.clk(fast_clk), .rst_n(fast_rst_n), .d(fast_level), .q(out[4]));

    // Hand-made synchronizers, one behind a gate
    always_ff @(posedge fast_clk) begin
        toggle_sync <= {toggle_sync[0], toggle};
        answer_sync <= {answer_sync[0], toggle && level};
    end

    assign out[5] = toggle_sync[1];
    assign out[6] = answer_sync[1];

endmodule
