// Chain alignment and pacing

module align_pace
    import rx_params_pkg::*;
#(
    parameter bit SHORT_HOP = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       sym_valid,
    input  logic [1:0][31:0] sym_on,
    input  logic [1:0][31:0] sym_mid,
    input  logic [1:0][15:0] sym_count,
    input  logic [1:0]       hit_valid,
    input  logic [1:0][15:0] hit_count,
    input  logic [1:0]       restart,
    input  logic             realign,
    output logic             eq_valid,
    output logic [1:0][31:0] eq_on,
    output logic [1:0][31:0] eq_mid,
    output logic [11:0]      eq_index,
    output logic             eq_frame_valid,
    output logic             aligned,
    output logic             disagree,
    output logic             unpaired,
    output logic [1:0][11:0] hit_index,
    output logic [1:0][15:0] overflow_count,
    output logic [15:0]      disagree_count,
    output logic [15:0]      unpaired_count
);

    localparam int ADDRESS_BITS = 9;
    localparam int DEPTH = 2 ** ADDRESS_BITS;
    localparam int WINDOW = 256;
    localparam logic [15:0] HEADER_END = 16'(SYNC_LEN + TRAIN_LEN - 1);

    logic flush, align_now, pop, armed;
    logic [1:0] write, trim, overflow, head_valid, skip_ok;
    logic [1:0][63:0] head_data;
    logic [1:0][ADDRESS_BITS:0] occupancy;
    logic [1:0][15:0] head_count, pending_start, base, skip;
    logic [1:0] pending, checked;

    assign flush = realign || restart != 2'b00 || overflow != 2'b00;

    // Keep a sliding window until both chains have seen a header
    for (genvar j = 0; j < 2; j++) begin : chain
        assign overflow[j] = sym_valid[j] && aligned && occupancy[j] == (ADDRESS_BITS + 1)'(DEPTH);
        assign write[j] = sym_valid[j] && !overflow[j];
        // Trimming pauses while a header pair is judged, so a buffer can end
        // the pause a few symbols above the window. It is then trimmed by one
        // symbol per clock, with or without a write, until it is back.
        assign trim[j] = !aligned && pending != 2'b11 && (occupancy[j] > (ADDRESS_BITS + 1)'(WINDOW)
                         || (write[j] && occupancy[j] == (ADDRESS_BITS + 1)'(WINDOW)));

        // Measure the skip one cycle ahead, with trimming held off meanwhile
        logic [15:0] distance;
        assign distance = pending_start[j] - head_count[j];

        always_ff @(posedge clk) begin
            skip[j] <= distance;
            skip_ok[j] <= !distance[15] && distance < 16'(occupancy[j]);
        end

        align_buffer #(
            .WIDTH(64),
            .ADDRESS_BITS(ADDRESS_BITS)
        ) buffer (
            .clk,
            .rst_n,
            .flush,
            .write(write[j]),
            .write_data({sym_mid[j], sym_on[j]}),
            .pop(pop || trim[j]),
            .skip(align_now),
            .skip_count(skip[j][ADDRESS_BITS-1:0]),
            .head_data(head_data[j]),
            .head_valid(head_valid[j]),
            .occupancy(occupancy[j])
        );

        // Count of the head symbol, taken from the first write into an empty buffer
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n)
                head_count[j] <= '0;
            else if (flush || occupancy[j] == '0)
                head_count[j] <= sym_count[j];
            else if (align_now)
                head_count[j] <= pending_start[j];
            else if (pop || trim[j])
                head_count[j] <= head_count[j] + 16'd1;
    end

    // Pair the buffers at the first symbol of the frame that both chains saw
    assign align_now = !aligned && !flush && armed && pending == 2'b11 && skip_ok == 2'b11;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            aligned <= 1'b0;
            pending <= '0;
            pending_start <= '0;
            base <= '0;
            armed <= 1'b0;
            unpaired <= 1'b0;
        end else begin
            armed <= !flush && !aligned && pending == 2'b11 && !armed && hit_valid == 2'b00;
            unpaired <= 1'b0;
            if (flush) begin
                aligned <= 1'b0;
                pending <= '0;
            end else if (align_now) begin
                aligned <= 1'b1;
                pending <= '0;
                base <= pending_start;
            end else if (armed && pending == 2'b11) begin
                // Drop a frame start that has left its buffer and report the pair
                unpaired <= 1'b1;
                if (!skip_ok[0])
                    pending[0] <= 1'b0;
                else
                    pending[1] <= 1'b0;
            end

            // Hits in the flush cycle already belong to the new search
            if (flush || (!aligned && !align_now))
                for (int j = 0; j < 2; j++)
                    if (hit_valid[j]) begin
                        pending[j] <= 1'b1;
                        pending_start[j] <= hit_count[j] - HEADER_END;
                    end
        end

    // Compare the header positions of both chains
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            checked <= '0;
            hit_index <= '0;
            disagree <= 1'b0;
            disagree_count <= '0;
        end else begin
            disagree <= 1'b0;
            if (flush || !aligned) begin
                checked <= '0;
            end else if (checked == 2'b11) begin
                checked <= hit_valid;
                disagree <= hit_index[0] != hit_index[1];
                if (hit_index[0] != hit_index[1] && disagree_count != 16'hFFFF)
                    disagree_count <= disagree_count + 16'd1;
            end else begin
                checked <= checked | hit_valid;
            end
            for (int j = 0; j < 2; j++)
                if (hit_valid[j] && aligned && !flush) hit_index[j] <= 12'(hit_count[j] - base[j]);
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            unpaired_count <= '0;
        else if (unpaired && unpaired_count != 16'hFFFF)
            unpaired_count <= unpaired_count + 16'd1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            overflow_count <= '0;
        else
            for (int j = 0; j < 2; j++)
                if (overflow[j] && overflow_count[j] != 16'hFFFF) overflow_count[j] <= overflow_count[j] + 16'd1;

    // Pace the equalizer input
    logic [6:0] history;
    logic [2:0] recent;
    logic pace_ok;

    always_comb begin
        recent = '0;
        if (SHORT_HOP) begin
            for (int c = 0; c < 3; c++) recent = recent + 3'(history[c]);
            pace_ok = recent <= 3'd2;
        end else begin
            for (int c = 0; c < 7; c++) recent = recent + 3'(history[c]);
            pace_ok = recent <= 3'd2 && !history[0];
        end
    end

    assign pop = aligned && !flush && head_valid == 2'b11 && pace_ok;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            history <= '0;
            eq_valid <= 1'b0;
            eq_index <= '0;
            eq_frame_valid <= 1'b0;
        end else begin
            history <= {history[5:0], pop};
            eq_valid <= pop;
            eq_frame_valid <= aligned && !flush;
            if (align_now)
                eq_index <= '1;
            else if (pop)
                eq_index <= eq_index + 12'd1;
        end

    always_ff @(posedge clk)
        if (pop) begin
            eq_on <= {head_data[1][31:0], head_data[0][31:0]};
            eq_mid <= {head_data[1][63:32], head_data[0][63:32]};
        end

endmodule
