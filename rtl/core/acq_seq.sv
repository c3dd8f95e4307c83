// Acquisition sequencer

module acq_seq (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        enable,
    input  logic        restart,
    input  logic [7:0]  timing_ticks,
    input  logic [7:0]  align_ticks,
    input  logic [7:0]  train_frames,
    input  logic [7:0]  lock_ticks,

    input  logic [1:0]  chain_fault,
    input  logic        chains_disagree,
    input  logic        aligned,
    input  logic        frame_start,
    input  logic        frame_locked,

    output logic        hold_timing,
    output logic        hold_loops,
    output logic        timing_restart,
    output logic        realign,
    output logic        train,
    output logic        tracker_restart,
    output logic        drop_lock,
    output logic        deliver,
    output logic [2:0]  state_code,
    output logic        reacquire,
    output logic        timeout,

    output logic        hold_timing_next,
    output logic        hold_loops_next,
    output logic        timing_restart_next,
    output logic        train_next,
    output logic        tracker_restart_next,
    output logic        drop_lock_next,
    output logic        deliver_next
);

    // One tick is 1024 core clocks, 13.65 us at 75 MHz
    localparam int TICK_BITS = 10;

    // Frames of TRAIN that update on the known symbols only
    localparam logic [7:0] KNOWN_FRAMES = 8'd2;

    typedef enum logic [2:0] {FREEZE, TIMING, ALIGN, TRAIN, LOCK, TRACK} state_t;

    state_t                state;
    state_t                state_next;
    logic [TICK_BITS-1:0]  prescale;
    logic [7:0]            ticks;
    logic                  tick;
    logic [7:0]            frames;
    logic                  aligned_before;
    logic                  aligned_now;

    // Count ticks from the entry into the state
    assign tick = (prescale == '1);

    // Act on a new alignment, never on one that a realign is about to drop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) aligned_before <= 1'b0;
        else aligned_before <= aligned;
    end

    assign aligned_now = aligned && !aligned_before;

    // Restart on a fault, a chain slip, a lost lock or a host command
    logic trigger;
    assign trigger = (chain_fault != 2'b00) || restart ||
                     (chains_disagree && (state == TRAIN || state == LOCK || state == TRACK)) ||
                     (state == TRACK && !frame_locked);

    logic expired;
    always_comb begin
        case (state)
            TIMING:  expired = (ticks >= timing_ticks);
            ALIGN:   expired = (ticks >= align_ticks);
            LOCK:    expired = (ticks >= lock_ticks);
            default: expired = 1'b0;
        endcase
    end

    // Choose the next state
    logic entered;
    logic frame_counted;
    logic reacquire_next;
    logic realign_next;
    logic timeout_next;

    always_comb begin
        state_next          = state;
        entered             = 1'b0;
        frame_counted       = 1'b0;
        timing_restart_next = 1'b0;
        realign_next        = 1'b0;
        reacquire_next      = 1'b0;
        timeout_next        = 1'b0;

        if (!enable) begin
            state_next = TRACK;
            entered    = 1'b1;
        end else if (trigger && state != FREEZE) begin
            state_next     = FREEZE;
            entered        = 1'b1;
            reacquire_next = 1'b1;
        end else begin
            case (state)
                FREEZE: begin
                    if (chain_fault == 2'b00 && !restart) begin
                        state_next          = TIMING;
                        entered             = 1'b1;
                        timing_restart_next = 1'b1;
                    end
                end
                TIMING: begin
                    if (expired) begin
                        state_next   = ALIGN;
                        entered      = 1'b1;
                        realign_next = 1'b1;
                    end
                end

                // Restart the equalizer before the first pair of the new
                // alignment reaches it, so training starts at frame index 0
                ALIGN: begin
                    if (aligned_now) begin
                        state_next = TRAIN;
                        entered    = 1'b1;
                    end else if (expired) begin
                        state_next   = FREEZE;
                        entered      = 1'b1;
                        timeout_next = 1'b1;
                    end
                end

                // Count frames at the equalizer input, so the last trained
                // symbol does not depend on clock timing
                TRAIN: begin
                    if (frame_start) begin
                        if (frames >= train_frames) begin
                            state_next = LOCK;
                            entered    = 1'b1;
                        end else begin
                            frame_counted = 1'b1;
                        end
                    end
                end

                LOCK: begin
                    if (frame_locked) begin
                        state_next = TRACK;
                        entered    = 1'b1;
                    end else if (expired) begin
                        state_next   = FREEZE;
                        entered      = 1'b1;
                        timeout_next = 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    // Train on the known symbols of the first frames only and decision-directed
    // for the rest of TRAIN. Known symbols alone leave the taps about 3 dB
    // short of their steady state, and LOCK admits the next frame.
    logic known_frame;
    assign known_frame = frame_counted ? (frames < KNOWN_FRAMES) : (frames <= KNOWN_FRAMES);

    // Decode the controls of the next state. The core registers its own copy
    // of each beside the unit that reads it, because these nets span the die.
    assign hold_timing_next     = (state_next == FREEZE);
    assign hold_loops_next      = (state_next == FREEZE) || (state_next == TIMING) || (state_next == ALIGN);
    assign train_next           = (state_next == TRAIN) && known_frame;
    assign drop_lock_next       = hold_loops_next;
    assign deliver_next         = (state_next == LOCK) || (state_next == TRACK);
    assign tracker_restart_next = enable && !trigger && state == ALIGN && aligned_now;

    // Step the state and its timers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= FREEZE;
            prescale <= '0;
            ticks    <= '0;
            frames   <= '0;
        end else begin
            state <= state_next;
            if (entered) begin
                prescale <= '0;
                ticks    <= '0;
                frames   <= '0;
            end else begin
                prescale <= prescale + 1'b1;
                if (tick && ticks != '1) ticks <= ticks + 8'd1;
                if (frame_counted) frames <= frames + 8'd1;
            end
        end
    end

    // Register the controls for status and the local readers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_timing     <= 1'b1;
            hold_loops      <= 1'b1;
            train           <= 1'b0;
            drop_lock       <= 1'b1;
            deliver         <= 1'b0;
            timing_restart  <= 1'b0;
            realign         <= 1'b0;
            tracker_restart <= 1'b0;
            reacquire       <= 1'b0;
            timeout         <= 1'b0;
        end else begin
            hold_timing     <= hold_timing_next;
            hold_loops      <= hold_loops_next;
            train           <= train_next;
            drop_lock       <= drop_lock_next;
            deliver         <= deliver_next;
            timing_restart  <= timing_restart_next;
            realign         <= realign_next;
            tracker_restart <= tracker_restart_next;
            reacquire       <= reacquire_next;
            timeout         <= timeout_next;
        end
    end

    assign state_code = state;

endmodule
