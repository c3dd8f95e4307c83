// Record to word packer

module capture_pack (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        restart,
    input  logic        record_available,
    input  logic [43:0] record,
    output logic        record_take,
    input  logic        flush,

    output logic        word_valid,
    output logic [31:0] word,
    input  logic        word_space,
    output logic        empty
);

    logic [75:0] store;
    logic [6:0]  stored_bits;
    logic        below_32, below_64;

    logic        emit, emit_full, emit_partial;
    logic [6:0]  bits_next;
    logic [75:0] store_after_emit;
    logic [75:0] record_placed;
    logic        next_below_32, next_below_64, next_empty;

    // Decide from registered flags only. record_available comes registered
    // with the capture state and the memory room already folded in.
    assign emit_full       = word_space && !below_32;
    assign emit_partial    = word_space && flush && !empty && below_32;
    assign emit            = emit_full || emit_partial;
    assign record_take     = record_available && (below_32 || (word_space && below_64));
    assign store_after_emit = emit ? (store >> 32) : store;

    // Records are 44 bits and words 32, so every offset is a multiple of 4.
    // Emitting a full word removes 32 bits, which leaves bits 4:2 of the
    // count as they are, so the shift never waits for the emit decision.
    assign record_placed = {32'd0, record} << {stored_bits[4:2], 2'b00};

    // Form the count and its compares ahead for every outcome
    always_comb begin
        bits_next     = stored_bits;
        next_below_32 = below_32;
        next_below_64 = below_64;
        next_empty    = empty;
        if (emit_partial) begin
            bits_next     = 7'd0;
            next_below_32 = 1'b1;
            next_below_64 = 1'b1;
            next_empty    = 1'b1;
        end else if (emit_full && record_take) begin
            bits_next     = stored_bits + 7'd12;
            next_below_32 = 1'b0;
            next_below_64 = stored_bits < 7'd52;
            next_empty    = 1'b0;
        end else if (emit_full) begin
            bits_next     = stored_bits - 7'd32;
            next_below_32 = below_64;
            next_below_64 = 1'b1;
            next_empty    = stored_bits == 7'd32;
        end else if (record_take) begin
            bits_next     = stored_bits + 7'd44;
            next_below_32 = 1'b0;
            next_below_64 = stored_bits < 7'd20;
            next_empty    = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store       <= '0;
            stored_bits <= '0;
            below_32    <= 1'b1;
            below_64    <= 1'b1;
            empty       <= 1'b1;
            word_valid  <= 1'b0;
            word        <= '0;
        end else if (restart) begin
            store       <= '0;
            stored_bits <= '0;
            below_32    <= 1'b1;
            below_64    <= 1'b1;
            empty       <= 1'b1;
            word_valid  <= 1'b0;
        end else begin
            word_valid <= emit;
            if (emit) word <= store[31:0];
            store       <= store_after_emit | (record_take ? record_placed : '0);
            stored_bits <= bits_next;
            below_32    <= next_below_32;
            below_64    <= next_below_64;
            empty       <= next_empty;
        end
    end

endmodule
