// Equalizer and phase tracker

module eq_tracker
    import rx_params_pkg::*;
#(
    parameter bit SHORT_HOP = 1,
    parameter int TAPS = SHORT_HOP ? 3 : 4,
    parameter int SMOOTH_LOG2 = $clog2(SMOOTHER_SUM_1)
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       order,
    input  logic             train,
    input  logic             freeze,
    input  logic             restart,
    input  logic [4:0]       ki,
    input  logic [4:0]       mu,
    input  logic [2:0]       est_shift,
    input  logic             tap_wr,
    input  logic [3:0]       tap_sel,
    input  logic [35:0]      tap_data,

    input  logic             in_valid,
    input  logic [1:0][31:0] in_on,
    input  logic [1:0][31:0] in_mid,
    input  logic [11:0]      in_index,
    input  logic             in_frame,

    output logic             mon_valid,
    output logic [11:0]      mon_index,
    output logic             mon_frame,
    output logic [1:0][35:0] mon_y,
    output logic [1:0][35:0] mon_error,
    output logic [1:0][35:0] mon_point,
    output logic [1:0][9:0]  mon_bits,
    output logic [3:0][15:0] mon_phase,
    output logic             pd_valid,
    output logic [3:0][15:0] pd,

    output logic             ref_valid,
    output logic [1:0][35:0] ref_y,
    output logic [11:0]      ref_index,
    output logic             ref_frame
);

    localparam int META_BITS = 25;

    // Register the restart beside each of the three units. The request
    // arrives a clock early, so every clear lands on the same clock as
    // before and no net of the full clear fan-out leaves the sequencer.
    // The three copies use different reset styles, because Yosys merges
    // identical flip-flops and would leave one net across the unit.
    logic restart_filter, restart_loop, restart_refine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) restart_filter <= 1'b0;
        else restart_filter <= restart;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) restart_loop <= 1'b0;
        else restart_loop <= restart;
    end

    always_ff @(posedge clk)
        restart_refine <= restart;

    // Reference symbols by position in the frame
    logic       known, header, update;
    logic [3:0] ref_bits;

    always_comb begin
        int n;
        n = int'(in_index);
        header = in_frame && n < PAYLOAD_START;
        known = in_frame && (n < HEADER_START || (n >= PAYLOAD_START && n % BLOCK_LEN == 0));
        for (int i = 0; i < 2; i++) begin
            if (n < TRAIN_START)
                ref_bits[2*i +: 2] = sync_symbol(i, n);
            else if (n < HEADER_START)
                ref_bits[2*i +: 2] = train_symbol(i, n - TRAIN_START);
            else if (n >= PAYLOAD_START)
                ref_bits[2*i +: 2] = pilot_symbol(i, n / BLOCK_LEN - 2);
            else
                ref_bits[2*i +: 2] = 2'b00;
        end
        update = in_frame && !freeze && (known || !train);
    end

    logic [META_BITS-1:0] in_meta;
    assign in_meta = {order, update, header, ref_bits, known, freeze, in_frame, in_index};

    // Path filters
    logic                 p_valid;
    logic [3:0][35:0]     p;
    logic [3:0]           p_slot, p_slot_next;
    logic [3:0]           in_slot;
    logic                 sign_valid, sign_update;
    logic [3:0]           sign_slot;
    logic [7:0]           sign_bits;

    eq_filter #(
        .SHORT_HOP (SHORT_HOP),
        .TAPS      (TAPS)
    ) filter (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (restart_filter),
        .mu          (mu),
        .tap_wr      (tap_wr),
        .tap_sel     (tap_sel),
        .tap_data    (tap_data),
        .in_valid    (in_valid),
        .in_on       (in_on),
        .in_mid      (in_mid),
        .in_freeze   (freeze),
        .in_slot     (in_slot),
        .sign_valid  (sign_valid),
        .sign_slot   (sign_slot),
        .sign_update (sign_update),
        .sign_bits   (sign_bits),
        .p_valid     (p_valid),
        .p           (p),
        .p_slot      (p_slot),
        .p_slot_next (p_slot_next)
    );

    // Tracker loop
    logic             store_valid, est_valid;
    logic [3:0][35:0] store_p;
    logic [12:0]      store_tag;
    logic [3:0][23:0] est_phase;

    trk_loop #(
        .SHORT_HOP (SHORT_HOP),
        .META_BITS (META_BITS)
    ) loop (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (restart_loop),
        .ki          (ki),
        .est_shift   (est_shift),
        .p_valid     (p_valid),
        .p           (p),
        .p_slot      (p_slot),
        .p_slot_next (p_slot_next),
        .meta_valid  (in_valid),
        .meta_slot   (in_slot),
        .meta_data   (in_meta),
        .sign_valid  (sign_valid),
        .sign_slot   (sign_slot),
        .sign_update (sign_update),
        .sign_bits   (sign_bits),
        .mon_valid   (mon_valid),
        .mon_index   (mon_index),
        .mon_frame   (mon_frame),
        .mon_y       (mon_y),
        .mon_error   (mon_error),
        .mon_point   (mon_point),
        .mon_bits    (mon_bits),
        .mon_phase   (mon_phase),
        .store_valid (store_valid),
        .store_p     (store_p),
        .store_tag   (store_tag),
        .est_valid   (est_valid),
        .est_phase   (est_phase),
        .pd_valid    (pd_valid),
        .pd          (pd)
    );

    // Refinement
    trk_refine #(
        .SHORT_HOP   (SHORT_HOP),
        .SMOOTH_LOG2 (SMOOTH_LOG2)
    ) refine (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (restart_refine),
        .store_valid (store_valid),
        .store_p     (store_p),
        .store_tag   (store_tag),
        .est_valid   (est_valid),
        .est_phase   (est_phase),
        .ref_valid   (ref_valid),
        .ref_y       (ref_y),
        .ref_index   (ref_index),
        .ref_frame   (ref_frame)
    );

endmodule
