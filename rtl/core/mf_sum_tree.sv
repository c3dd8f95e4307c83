// Pipelined adder tree

module mf_sum_tree #(
    parameter int INPUTS = 16,
    parameter int WIDTH = 24,
    parameter int LEAF_WIDTH = WIDTH,
    parameter int MIN_LEVELS = 1,
    parameter int TAG_BITS = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    clear,
    input  logic                    in_valid,
    input  logic [INPUTS-1:0][WIDTH-1:0] in_terms,
    input  logic [TAG_BITS-1:0]     in_tag,
    output logic                    out_valid,
    output logic [TAG_BITS-1:0]     out_tag,
    output logic signed [WIDTH-1:0] out_sum
);

    localparam int LEVELS = ($clog2(INPUTS) > MIN_LEVELS) ? $clog2(INPUTS) : MIN_LEVELS;

    // Each level needs one bit more than the level below it
    function automatic int level_width(input int depth);
        return (LEAF_WIDTH + depth < WIDTH) ? LEAF_WIDTH + depth : WIDTH;
    endfunction

    function automatic int level_size(input int depth);
        int size = INPUTS;
        for (int l = 0; l < depth; l++) size = (size + 1) / 2;
        return size;
    endfunction

    // Register after every level. With two levels between registers, Yosys
    // merges the adds into a carry-save tree in LUTs, which costs more area.
    function automatic bit level_registered(input int depth);
        return depth >= 0;
    endfunction

    for (genvar l = 0; l <= LEVELS; l++) begin : level
        localparam int SIZE = level_size(l);
        logic [SIZE-1:0][WIDTH-1:0] node;
        logic [TAG_BITS-1:0] tag;
        logic valid;

        if (l == 0) begin : leaves
            assign node = in_terms;
            assign tag = in_tag;
            assign valid = in_valid;
        end else begin : adders
            localparam int PREVIOUS = level_size(l - 1);
            localparam int BELOW = level_width(l - 1);
            localparam int OWN = level_width(l);
            logic [SIZE-1:0][WIDTH-1:0] sum;

            for (genvar i = 0; i < SIZE; i++) begin : pair
                if (2 * i + 1 < PREVIOUS) begin : add
                    logic signed [OWN-1:0] narrow;
                    assign narrow = OWN'($signed(level[l-1].node[2*i][BELOW-1:0]))
                                  + OWN'($signed(level[l-1].node[2*i+1][BELOW-1:0]));
                    assign sum[i] = WIDTH'(narrow);
                end else begin : pass
                    assign sum[i] = level[l-1].node[2*i];
                end
            end

            if (level_registered(l - 1)) begin : stage
                always_ff @(posedge clk) begin
                    node <= sum;
                    tag <= level[l-1].tag;
                end

                always_ff @(posedge clk or negedge rst_n)
                    if (!rst_n) valid <= 1'b0;
                    else valid <= level[l-1].valid && !clear;
            end else begin : wire_through
                assign node = sum;
                assign tag = level[l-1].tag;
                assign valid = level[l-1].valid;
            end
        end
    end

    assign out_sum = level[LEVELS].node[0];
    assign out_valid = level[LEVELS].valid;
    assign out_tag = level[LEVELS].tag;

endmodule
