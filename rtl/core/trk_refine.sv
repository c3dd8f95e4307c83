// Feed-forward phase refinement

module trk_refine #(
    parameter bit SHORT_HOP = 1,
    parameter int SMOOTH_LOG2 = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             restart,

    input  logic             store_valid,
    input  logic [3:0][35:0] store_p,
    input  logic [12:0]      store_tag,

    input  logic             est_valid,
    input  logic [3:0][23:0] est_phase,

    output logic             ref_valid,
    output logic [1:0][35:0] ref_y,
    output logic [11:0]      ref_index,
    output logic             ref_frame
);

    localparam int LENGTH = 1 << SMOOTH_LOG2;
    localparam int LAG = LENGTH - 1;
    localparam int WIDTH = 20 + 2 * SMOOTH_LOG2;
    localparam int BUFFER_BITS = (SMOOTH_LOG2 + 1 > 5) ? SMOOTH_LOG2 + 1 : 5;
    localparam int ROT = SHORT_HOP ? 2 : 3;

    typedef logic [WIDTH-1:0] sum_t;

    // Path outputs wait here until their smoothed phase is known. The read
    // slot trails the write slot by fewer than 32 symbols and never meets it,
    // so Yosys is told to leave out the collision logic.
    (* ram_style = "block", no_rw_check *) logic [156:0] store_mem [1 << BUFFER_BITS];
    logic [BUFFER_BITS-1:0] store_count;

    always_ff @(posedge clk) begin
        if (store_valid)
            store_mem[store_count] <= {store_tag, store_p};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_count <= '0;
        else if (restart)
            store_count <= '0;
        else if (store_valid)
            store_count <= store_count + 1'b1;
    end

    // Stage valids
    logic [7:0] valid;
    logic [BUFFER_BITS-1:0] est_count;
    logic [BUFFER_BITS-1:0] count_pipe [6];
    logic primed;
    logic [SMOOTH_LOG2:0] prime_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
            est_count <= '0;
            prime_count <= '0;
        end else if (restart) begin
            valid <= '0;
            est_count <= '0;
            prime_count <= '0;
        end else begin
            valid <= {valid[6:0], est_valid};
            if (est_valid) begin
                est_count <= est_count + 1'b1;
                if (prime_count != (SMOOTH_LOG2 + 1)'(LAG))
                    prime_count <= prime_count + 1'b1;
            end
        end
    end

    assign primed = prime_count == (SMOOTH_LOG2 + 1)'(LAG);

    // Carry the count and the output flag down the stages
    logic primed_pipe [8];

    always_ff @(posedge clk) begin
        count_pipe[0] <= est_count;
        primed_pipe[0] <= primed;
        for (int n = 1; n < 6; n++)
            count_pipe[n] <= count_pipe[n-1];
        for (int n = 1; n < 8; n++)
            primed_pipe[n] <= primed_pipe[n-1];
    end

    logic        clear;
    logic [19:0] phase_prev [4];
    sum_t        step [4], unwrapped [4], diff_1 [4], sum_1 [4], diff_2 [4], sum_2 [4];
    sum_t        hist_1 [4][LENGTH], hist_2 [4][LENGTH];
    sum_t        oldest_1 [4], oldest_2 [4];

    // Moving-sum histories. They are not cleared; instead their oldest entry
    // reads as zero until LENGTH symbols have passed since the restart, which
    // keeps the restart off several hundred clock enables.
    logic [SMOOTH_LOG2:0] fill_1, fill_2;
    logic                 full_1, full_2;

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            if (valid[1]) begin
                hist_1[path][0] <= unwrapped[path];
                for (int n = 1; n < LENGTH; n++)
                    hist_1[path][n] <= hist_1[path][n-1];
            end
            if (valid[3]) begin
                hist_2[path][0] <= sum_1[path];
                for (int n = 1; n < LENGTH; n++)
                    hist_2[path][n] <= hist_2[path][n-1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_1 <= '0;
            fill_2 <= '0;
        end else if (restart) begin
            fill_1 <= '0;
            fill_2 <= '0;
        end else begin
            if (valid[1] && !full_1)
                fill_1 <= fill_1 + 1'b1;
            if (valid[3] && !full_2)
                fill_2 <= fill_2 + 1'b1;
        end
    end

    assign full_1 = fill_1[SMOOTH_LOG2];
    assign full_2 = fill_2[SMOOTH_LOG2];

    always_comb begin
        for (int path = 0; path < 4; path++) begin
            oldest_1[path] = full_1 ? hist_1[path][LENGTH-1] : '0;
            oldest_2[path] = full_2 ? hist_2[path][LENGTH-1] : '0;
        end
    end

    // Unwrap, then two moving sums of LENGTH symbols in modular arithmetic

    assign clear = restart || !rst_n;

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            if (est_valid) begin
                logic [19:0] delta;
                delta = est_phase[path][23:4] - phase_prev[path];
                step[path] <= WIDTH'(signed'(delta));
            end
            if (valid[1])
                diff_1[path] <= unwrapped[path] - oldest_1[path];
            if (valid[3])
                diff_2[path] <= sum_1[path] - oldest_2[path];
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int path = 0; path < 4; path++) begin
                phase_prev[path] <= '0;
                unwrapped[path] <= '0;
                sum_1[path] <= '0;
                sum_2[path] <= '0;
            end
        end else begin
            for (int path = 0; path < 4; path++) begin
                if (est_valid)
                    phase_prev[path] <= est_phase[path][23:4];
                if (valid[0])
                    unwrapped[path] <= unwrapped[path] + step[path];
                if (valid[2])
                    sum_1[path] <= sum_1[path] + diff_1[path];
                if (valid[4])
                    sum_2[path] <= sum_2[path] + diff_2[path];
            end
        end
    end

    // Look up the smoothed phase and fetch the path outputs LAG symbols back.
    // Both block RAM outputs are registered in the fabric, because they are
    // too slow to go straight into the rotator multipliers.
    logic [16:0] table_cos [4], table_sin [4], cos_value [4], sin_value [4];
    logic [1:0]  quadrant [4], quadrant_late [4];
    logic [156:0] store_read, stored, stored_late;

    generate
        for (genvar path = 0; path < 4; path++) begin : g_table
            trk_sincos sincos (
                .clk       (clk),
                .angle     (sum_2[path][2*SMOOTH_LOG2+8 +: 10]),
                .cos_value (table_cos[path]),
                .sin_value (table_sin[path])
            );
        end
    endgenerate

    always_ff @(posedge clk) begin
        store_read <= store_mem[BUFFER_BITS'(count_pipe[4] - BUFFER_BITS'(LAG))];
        stored <= store_read;
        stored_late <= stored;
        for (int path = 0; path < 4; path++) begin
            quadrant[path] <= sum_2[path][2*SMOOTH_LOG2+18 +: 2];
            quadrant_late[path] <= quadrant[path];
            cos_value[path] <= table_cos[path];
            sin_value[path] <= table_sin[path];
        end
    end

    // Second rotation
    logic load;
    logic signed [18:0] rot_re [4], rot_im [4];

    assign load = valid[7] && primed_pipe[7];

    generate
        for (genvar path = 0; path < 4; path++) begin : g_rot
            trk_rotate #(.SHARE(!SHORT_HOP)) rotate (
                .clk       (clk),
                .load      (load),
                .p_re      (stored_late[36*path +: 18]),
                .p_im      (stored_late[36*path+18 +: 18]),
                .quadrant  (quadrant_late[path]),
                .cos_value (cos_value[path]),
                .sin_value (sin_value[path]),
                .r_re      (rot_re[path]),
                .r_im      (rot_im[path])
            );
        end
    endgenerate

    // Sum per stream
    logic [ROT:0] out_valid;
    logic [12:0]  tag [ROT+2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= '0;
        else if (restart)
            out_valid <= '0;
        else
            out_valid <= {out_valid[ROT-1:0], load};
    end

    always_ff @(posedge clk) begin
        tag[0] <= stored_late[156:144];
        for (int n = 1; n <= ROT + 1; n++)
            tag[n] <= tag[n-1];
    end

    function automatic logic signed [17:0] sat18(input logic signed [19:0] x);
        if (x[19:17] != 3'b000 && x[19:17] != 3'b111)
            return x[19] ? -18'sd131072 : 18'sd131071;
        return 18'(x);
    endfunction

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++)
            ref_y[i] <= {sat18(20'(rot_im[2*i]) + 20'(rot_im[2*i+1])),
                         sat18(20'(rot_re[2*i]) + 20'(rot_re[2*i+1]))};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ref_valid <= 1'b0;
        else
            ref_valid <= out_valid[ROT] && !restart;
    end

    assign ref_index = tag[ROT+1][11:0];
    assign ref_frame = tag[ROT+1][12];

endmodule
