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
    output logic        tracker_restart_next,
    output logic        drop_lock,
    output logic        deliver,
    output logic [2:0]  state_code,
    output logic        reacquire,
    output logic        timeout
);

    // One tick is 1024 core clocks, 13.65 us at 75 MHz
    localparam int TICK_BITS = 10;

    typedef enum logic [2:0] {FREEZE, TIMING, ALIGN, TRAIN, LOCK, TRACK} state_t;

    state_t                state;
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

    // Decode the equalizer restart a clock ahead. The equalizer registers
    // it beside each of its units, because its clear net spans the die.
    assign tracker_restart_next = enable && !trigger && state == ALIGN && aligned_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) tracker_restart <= 1'b0;
        else tracker_restart <= tracker_restart_next;
    end

    // Restart the state timers
    task automatic enter();
        prescale <= '0;
        ticks    <= '0;
        frames   <= '0;
    endtask

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= FREEZE;
            prescale        <= '0;
            ticks           <= '0;
            frames          <= '0;
            timing_restart  <= 1'b0;
            realign         <= 1'b0;
            reacquire       <= 1'b0;
            timeout         <= 1'b0;
        end else begin
            timing_restart  <= 1'b0;
            realign         <= 1'b0;
            reacquire       <= 1'b0;
            timeout         <= 1'b0;
            prescale        <= prescale + 1'b1;
            if (tick && ticks != '1) ticks <= ticks + 8'd1;

            if (!enable) begin
                state <= TRACK;
                enter();
            end else if (trigger && state != FREEZE) begin
                state     <= FREEZE;
                enter();
                reacquire <= 1'b1;
            end else begin
                case (state)
                    FREEZE: begin
                        if (chain_fault == 2'b00 && !restart) begin
                            state          <= TIMING;
                            enter();
                            timing_restart <= 1'b1;
                        end
                    end
                    TIMING: begin
                        if (expired) begin
                            state   <= ALIGN;
                            enter();
                            realign <= 1'b1;
                        end
                    end

                    // Restart the equalizer before the first pair of the new
                    // alignment reaches it, so training starts at frame index 0
                    ALIGN: begin
                        if (aligned_now) begin
                            state <= TRAIN;
                            enter();
                        end else if (expired) begin
                            state   <= FREEZE;
                            enter();
                            timeout <= 1'b1;
                        end
                    end

                    // Count frames at the equalizer input, so the last trained
                    // symbol does not depend on clock timing
                    TRAIN: begin
                        if (frame_start) begin
                            if (frames >= train_frames) begin
                                state <= LOCK;
                                enter();
                            end else begin
                                frames <= frames + 8'd1;
                            end
                        end
                    end

                    LOCK: begin
                        if (frame_locked) begin
                            state <= TRACK;
                            enter();
                        end else if (expired) begin
                            state   <= FREEZE;
                            enter();
                            timeout <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    assign hold_timing = (state == FREEZE);
    assign hold_loops  = (state == FREEZE) || (state == TIMING) || (state == ALIGN);
    assign train       = (state == TRAIN);
    assign drop_lock   = (state == FREEZE) || (state == TIMING) || (state == ALIGN);
    assign deliver     = (state == LOCK) || (state == TRACK);
    assign state_code  = state;

endmodule
