// Acquisition sequencer unit testbench

module tb_acq;

    import "DPI-C" function int acq_begin(input int scenario, output int times);
    import "DPI-C" function int acq_inputs(output int enable, output int restart, output int fault,
                                           output int disagree, output int aligned, output int frame_start,
                                           output int locked);
    import "DPI-C" function void acq_outputs(input int state, input int flags);
    import "DPI-C" function void acq_early(input int early);
    import "DPI-C" function void acq_end();
    import "DPI-C" function int acq_summary();

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        enable, restart, chains_disagree, aligned, frame_start, frame_locked;
    logic [1:0]  chain_fault;
    logic [31:0] times;

    logic hold_timing, hold_loops, timing_restart, realign, train, tracker_restart;
    logic drop_lock, deliver, reacquire, timeout;
    logic [2:0] state_code;
    logic hold_timing_next, hold_loops_next, timing_restart_next, train_next, tracker_restart_next;
    logic drop_lock_next, deliver_next;
    logic [6:0] early;

    acq_seq dut (
        .clk, .rst_n,
        .enable, .restart,
        .timing_ticks(times[7:0]), .align_ticks(times[15:8]), .train_frames(times[23:16]),
        .lock_ticks(times[31:24]),
        .chain_fault, .chains_disagree, .aligned, .frame_start, .frame_locked,
        .hold_timing, .hold_loops, .timing_restart, .realign, .train, .tracker_restart,
        .drop_lock, .deliver, .state_code, .reacquire, .timeout,
        .hold_timing_next, .hold_loops_next, .timing_restart_next, .train_next, .tracker_restart_next,
        .drop_lock_next, .deliver_next
    );

    always #5 clk = ~clk;

    initial begin
        int scenario = 0;
        int t, e, r, f, d, a, s, l;

        while (acq_begin(scenario, t) != 0) begin
            times = t;
            enable = 1'b1;
            restart = 1'b0;
            chain_fault = '0;
            chains_disagree = 1'b0;
            aligned = 1'b0;
            frame_start = 1'b0;
            frame_locked = 1'b0;
            rst_n = 1'b0;
            repeat (3) @(posedge clk);
            #1 rst_n = 1'b1;

            // Inputs change just after an edge, outputs are sampled just before the next
            while (acq_inputs(e, r, f, d, a, s, l) != 0) begin
                enable = e != 0;
                restart = r != 0;
                chain_fault = 2'(f);
                chains_disagree = d != 0;
                aligned = a != 0;
                frame_start = s != 0;
                frame_locked = l != 0;
                #2;
                early = {hold_timing_next, hold_loops_next, timing_restart_next, train_next,
                         tracker_restart_next, drop_lock_next, deliver_next};
                @(posedge clk);
                #1;
                acq_outputs(int'(state_code),
                            int'({hold_timing, hold_loops, timing_restart, realign, train,
                                  tracker_restart, drop_lock, deliver, reacquire, timeout}));
                acq_early(int'(early));
            end
            acq_end();
            scenario++;
        end

        if (acq_summary() != 0) $fatal(1, "acquisition test failed");
        $finish;
    end

endmodule
