// Record to word packer

module capture_pack (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        restart,
    input  logic        record_available,
    input  logic [43:0] record,
    output logic        record_take,
    input  logic        records_allowed,
    input  logic        flush,

    output logic        word_valid,
    output logic [31:0] word,
    input  logic        word_space,
    output logic        empty
);

    logic [75:0] store;
    logic [6:0]  stored_bits;

    logic        emit, emit_partial;
    logic [6:0]  bits_after_emit;
    logic [75:0] store_after_emit;
    logic [75:0] record_placed;

    assign emit            = word_space && (stored_bits >= 7'd32 || emit_partial);
    assign emit_partial    = flush && stored_bits != 7'd0 && stored_bits < 7'd32;
    assign bits_after_emit = (!emit) ? stored_bits
                           : (stored_bits >= 7'd32) ? stored_bits - 7'd32 : 7'd0;
    assign store_after_emit = emit ? (store >> 32) : store;
    assign record_take      = record_available && records_allowed && !flush
                              && bits_after_emit < 7'd32;

    // Records are 44 bits and words 32, so every offset is a multiple of 4
    assign record_placed = {32'd0, record} << {bits_after_emit[4:2], 2'b00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store       <= '0;
            stored_bits <= '0;
            word_valid  <= 1'b0;
            word        <= '0;
        end else if (restart) begin
            store       <= '0;
            stored_bits <= '0;
            word_valid  <= 1'b0;
        end else begin
            word_valid <= emit;
            if (emit) word <= store[31:0];
            store       <= store_after_emit | (record_take ? record_placed : '0);
            stored_bits <= bits_after_emit + (record_take ? 7'd44 : 7'd0);
        end
    end

    assign empty = stored_bits == 7'd0;

endmodule
