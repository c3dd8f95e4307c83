// Frame path of both streams

module dfm_link #(
    parameter int LLR_BITS = 5
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic [3:0]              order,
    input  logic [5:0]              sync_tolerance,
    input  logic [4:0]              low_threshold,
    input  logic                    deliver,
    input  logic                    drop_lock,

    input  logic                    in_valid,
    input  logic [35:0]             in_y [2],
    input  logic [11:0]             in_index,
    input  logic                    in_frame,

    output logic                    pay_valid,
    output logic [15:0]             pay_data,
    output logic                    pay_pair,
    output logic                    pay_break,
    input  logic                    pay_ready,

    output logic                    dec_valid,
    output logic [35:0]             dec_y [2],
    output logic [35:0]             dec_point [2],
    output logic [9:0]              dec_bits [2],
    output logic [10*LLR_BITS-1:0]  dec_llr [2],
    output logic [1:0]              dec_low,
    output logic [11:0]             dec_index,
    output logic                    dec_frame,

    output logic [1:0]              locked,
    output logic [1:0]              lock_lost,
    output logic [1:0]              header_done,
    output logic [1:0]              header_good,
    output logic [1:0]              header_mismatch,
    output logic [3:0]              header_order,
    output logic [3:0]              header_next_order,
    output logic [15:0]             frame_counter,

    output logic [1:0]              crc_valid,
    output logic [1:0]              crc_ok,
    output logic                    frame_accepted,
    output logic                    frame_refused,
    output logic                    frame_no_room,
    output logic [1:0]              byte_dropped
);

    localparam int SOFT_LATENCY = dfm_pkg::SOFT_LATENCY;
    localparam int CANCEL_DELAY = SOFT_LATENCY + 3;

    logic        start;
    logic        start_break;
    logic [15:0] start_counter;
    logic        cancel;
    logic [1:0]  busy;
    logic [1:0]  frame_end;
    logic [1:0]  frame_complete;
    logic [1:0]  room;
    logic [1:0]  fifo_write;
    logic [8:0]  fifo_data [2];
    logic [1:0]  crc_pass;
    logic [1:0]  crc_fail;
    logic [1:0]  header_done_stream;
    logic [15:0] counter [2];
    logic [3:0]  order_stream [2];
    logic [3:0]  next_order_stream [2];
    logic [1:0]  soft_valid;
    logic [11:0] soft_index [2];
    logic [1:0]  soft_frame;

    // Delay the refined values to meet their decisions
    logic [35:0] y_delay [SOFT_LATENCY][2];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            y_delay[0][i] <= in_y[i];
            for (int s = 1; s < SOFT_LATENCY; s++) y_delay[s][i] <= y_delay[s-1][i];
        end
    end

    assign dec_y[0] = y_delay[SOFT_LATENCY-1][0];
    assign dec_y[1] = y_delay[SOFT_LATENCY-1][1];

    for (genvar i = 0; i < 2; i++) begin : stream
        soft_demap #(.LLR_BITS(LLR_BITS)) demap (
            .clk, .rst_n,
            .order, .low_threshold,
            .in_valid, .in_y(in_y[i]), .in_index, .in_frame,
            .out_valid(soft_valid[i]), .out_bits(dec_bits[i]), .out_point(dec_point[i]),
            .out_index(soft_index[i]), .out_frame(soft_frame[i]),
            .out_llr(dec_llr[i]), .out_low(dec_low[i])
        );

        // Frame sync reads the refined values directly, ahead of the deframer
        fs_sync #(.STREAM(i)) sync (
            .clk, .rst_n,
            .order, .sync_tolerance, .drop(drop_lock),
            .in_valid, .in_sign({in_y[i][17], in_y[i][35]}), .in_index, .in_frame,
            .locked(locked[i]), .lock_lost(lock_lost[i]),
            .header_done(header_done_stream[i]), .header_good(header_good[i]),
            .header_mismatch(header_mismatch[i]),
            .header_order(order_stream[i]), .header_next_order(next_order_stream[i]),
            .frame_counter(counter[i])
        );

        dfm_stream #(.STREAM(i)) deframer (
            .clk, .rst_n,
            .order, .start, .start_break, .start_counter, .cancel,
            .symbol_valid(soft_valid[i]), .symbol_bits(dec_bits[i]), .symbol_index(soft_index[i]),
            .symbol_frame(soft_frame[i]),
            .fifo_write(fifo_write[i]), .fifo_data(fifo_data[i]), .fifo_room(room[i]),
            .busy(busy[i]), .frame_end(frame_end[i]), .frame_complete(frame_complete[i]),
            .crc_pass(crc_pass[i]), .crc_fail(crc_fail[i]), .byte_dropped(byte_dropped[i])
        );
    end

    assign dec_valid         = soft_valid[0];
    assign dec_index         = soft_index[0];
    assign dec_frame         = soft_frame[0];
    assign header_done       = header_done_stream;
    assign header_order      = order_stream[0];
    assign header_next_order = next_order_stream[0];
    assign frame_counter     = counter[0];
    assign crc_valid         = crc_pass | crc_fail;
    assign crc_ok            = crc_pass;

    // Delay the sequencer's permission past the decision pipeline. A loss of
    // frame timing then always closes a frame at the symbol that carried it,
    // before the sequencer's cancel arrives.
    logic [CANCEL_DELAY-1:0] deliver_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) deliver_delay <= '0;
        else deliver_delay <= {deliver_delay[CANCEL_DELAY-2:0], deliver};
    end

    // Both streams see the same symbols in the same cycle, so stream 0 paces admission
    dfm_control control (
        .clk, .rst_n,
        .deliver(deliver_delay[CANCEL_DELAY-1]), .locked, .header_done(header_done_stream[0]), .header_mismatch,
        .counter_0(counter[0]), .counter_1(counter[1]),
        .busy, .frame_end, .frame_complete, .room,
        .start, .start_break, .start_counter, .cancel,
        .accepted(frame_accepted), .refused(frame_refused), .no_room(frame_no_room)
    );

    merge_link merge (
        .clk, .rst_n,
        .write(fifo_write), .write_data_0(fifo_data[0]), .write_data_1(fifo_data[1]), .room,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready
    );

endmodule
