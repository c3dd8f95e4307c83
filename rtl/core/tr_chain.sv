// Receive chain front end

module tr_chain #(
    parameter bit SHORT_HOP = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [47:0] in_word,
    output logic        in_ready,
    input  logic        restart,
    input  logic        freeze,
    input  logic [4:0]  kp_shift,
    input  logic [4:0]  ki_shift,
    input  logic [7:0]  hdr_threshold,
    output logic        sym_valid,
    output logic [31:0] sym_on,
    output logic [31:0] sym_mid,
    output logic [15:0] sym_count,
    output logic        hit_valid,
    output logic [15:0] hit_count,
    output logic [15:0] hit_metric,
    output logic [21:0] freq_offset
);

    localparam int DEPTH = 16;

    // Accept a word only while the buffer behind the filter has room for it.
    // The long-hop filter takes two clocks per word.
    logic accept, accepted, take, filtered_valid, buffer_valid;
    logic [4:0] occupancy;
    logic [1:0][31:0] filtered, buffered;
    logic loop_valid, correlator_hit;

    assign in_ready = rst_n && !restart && occupancy < 5'(DEPTH) && !(accepted && !SHORT_HOP);
    assign accept = in_valid && in_ready;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) accepted <= 1'b0;
        else accepted <= accept;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) occupancy <= '0;
        else if (restart) occupancy <= '0;
        else occupancy <= occupancy + 5'(accept) - 5'(take);

    mf_rrc #(
        .SHORT_HOP(SHORT_HOP)
    ) filter (
        .clk,
        .rst_n,
        .clear(restart),
        .in_valid(accept),
        .in_word,
        .out_valid(filtered_valid),
        .out_sample(filtered)
    );

    // Word buffer in distributed RAM, with a registered head so that the
    // timing loop never waits on a RAM read
    logic [63:0] memory [DEPTH];
    logic [4:0] write_pointer, read_pointer;
    logic stored, load;

    always_ff @(posedge clk)
        if (filtered_valid) memory[write_pointer[3:0]] <= filtered;

    // Keep the freeze level of every accepted word in a ring of its own. It
    // is written at the input and read with the word, which is never more
    // than DEPTH words later, so the tag needs no copy of the filter latency.
    logic freeze_tag [DEPTH];
    logic [3:0] accept_pointer;
    logic buffered_freeze;

    always_ff @(posedge clk)
        if (accept) freeze_tag[accept_pointer] <= freeze;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) accept_pointer <= '0;
        else if (restart) accept_pointer <= '0;
        else if (accept) accept_pointer <= accept_pointer + 4'd1;

    assign stored = write_pointer != read_pointer;
    assign load = stored && (!buffer_valid || take);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            buffer_valid <= 1'b0;
        end else if (restart) begin
            write_pointer <= '0;
            read_pointer <= '0;
            buffer_valid <= 1'b0;
        end else begin
            if (filtered_valid) write_pointer <= write_pointer + 5'd1;
            if (load) read_pointer <= read_pointer + 5'd1;
            if (load)
                buffer_valid <= 1'b1;
            else if (take)
                buffer_valid <= 1'b0;
        end

    always_ff @(posedge clk)
        if (load) begin
            buffered <= memory[read_pointer[3:0]];
            buffered_freeze <= freeze_tag[read_pointer[3:0]];
        end

    tr_loop #(
        .SHORT_HOP(SHORT_HOP)
    ) loop (
        .clk,
        .rst_n,
        .clear(restart),
        .kp_shift,
        .ki_shift,
        .in_valid(buffer_valid),
        .in_samples(buffered),
        .in_freeze(buffered_freeze),
        .in_take(take),
        .sym_valid(loop_valid),
        .sym_on,
        .sym_mid,
        .sym_count,
        .freq_offset
    );

    hdr_corr correlator (
        .clk,
        .rst_n,
        .clear(restart),
        .threshold(hdr_threshold),
        .sym_valid(loop_valid),
        .sym_on,
        .sym_count,
        .hit_valid(correlator_hit),
        .hit_count,
        .hit_metric
    );

    // Outputs of the restart cycle belong to the old stream
    assign sym_valid = loop_valid && !restart;
    assign hit_valid = correlator_hit && !restart;

endmodule
