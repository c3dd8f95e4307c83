// Equalizer and tracker unit testbench

module tb_eqtrk;

    parameter bit SHORT_HOP = 1;

    import "DPI-C" function void eqtrk_create(input int short_hop, input int smooth_log2);
    import "DPI-C" function void eqtrk_set_regs(input int order, input int train, input int freeze,
                                                input int kp, input int ki, input int est_shift, input int mu);
    import "DPI-C" function void eqtrk_set_init_tap(input int path, input int tap, input int re, input int im);
    import "DPI-C" function void eqtrk_restart();
    import "DPI-C" function void eqtrk_step(input int on0, input int mid0, input int on1, input int mid1,
                                            input int index, input int frame);
    import "DPI-C" function longint eqtrk_loop_y(input int stream);
    import "DPI-C" function longint eqtrk_loop_error(input int stream);
    import "DPI-C" function longint eqtrk_loop_point(input int stream);
    import "DPI-C" function int eqtrk_loop_bits(input int stream);
    import "DPI-C" function int eqtrk_loop_phase(input int path);
    import "DPI-C" function int eqtrk_loop_detector(input int path);
    import "DPI-C" function int eqtrk_loop_update();
    import "DPI-C" function int eqtrk_loop_angle(input int path);
    import "DPI-C" function int eqtrk_ref_valid();
    import "DPI-C" function longint eqtrk_ref_y(input int stream);
    import "DPI-C" function int eqtrk_ref_index();
    import "DPI-C" function int eqtrk_ref_frame();
    import "DPI-C" function void stim_seed(input longint seed, input real noise);
    import "DPI-C" function void stim_next(input int order, output int on0, output int mid0,
                                           output int on1, output int mid1, output int index);
    import "DPI-C" function void stim_impulses(input int period, input real low, input real high);

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Registers
    logic [3:0]  order = 4'd2;
    logic        train = 1'b1, freeze = 1'b0, restart = 1'b0;
    logic [3:0]  kp = 4'd4;
    logic [4:0]  ki = 5'd12, mu = 5'd6;

    // The tracker has no proportional gain input. kp still goes to the model
    // through the register interface, which ignores it.
    logic [2:0]  est_shift = 3'd1;
    logic        tap_wr = 1'b0;
    logic [3:0]  tap_sel = '0;
    logic [35:0] tap_data = '0;

    // Symbol input
    logic             in_valid = 1'b0;
    logic [1:0][31:0] in_on = '0, in_mid = '0;
    logic [11:0]      in_index = '0;
    logic             in_frame = 1'b0;

    logic             mon_valid, mon_frame, ref_valid, ref_frame;
    logic [11:0]      mon_index, ref_index;
    logic [1:0][35:0] mon_y, mon_error, mon_point, ref_y;
    logic [1:0][9:0]  mon_bits;
    logic [3:0][15:0] mon_phase;
    logic             pd_valid;
    logic [3:0][15:0] pd;

    eq_tracker #(.SHORT_HOP(SHORT_HOP)) dut (.*);

    // Expected outputs in symbol order
    typedef struct {
        logic [1:0][35:0] y, error, point;
        logic [1:0][9:0]  bits;
        logic [3:0][15:0] phase;
        logic [3:0][15:0] detector;
        logic             update;
        logic [11:0]      index;
        logic             frame;
    } loop_expect_t;

    typedef struct {
        logic [1:0][35:0] y;
        logic [11:0]      index;
        logic             frame;
    } ref_expect_t;

    loop_expect_t     loop_queue[$];
    logic [3:0][7:0]  angle_queue[$];
    longint           angle_checked = 0, angle_nonzero = 0;
    ref_expect_t  ref_queue[$];
    longint passed = 0, failed = 0, loop_checked = 0, ref_checked = 0, detector_checked = 0;
    int     plant = 0;
    int     mismatches_shown = 0;
    real    error_energy = 0.0;
    longint error_count = 0;

    task automatic report_mismatch(input string what, input int index);
        failed++;
        if (mismatches_shown < 10)
            $display("  MISMATCH %s at symbol index %0d (t=%0t)", what, index, $time);
        mismatches_shown++;
    endtask

    // Compare the tentative outputs
    always @(posedge clk) begin
        if (mon_valid) begin
            if (loop_queue.size() == 0) begin
                report_mismatch("unexpected loop output", int'(mon_index));
            end else begin
                loop_expect_t e;
                e = loop_queue.pop_front();
                if (mon_y !== e.y || mon_error !== e.error || mon_point !== e.point || mon_bits !== e.bits ||
                    mon_phase !== e.phase || mon_index !== e.index || mon_frame !== e.frame ||
                    pd_valid !== e.update || (e.update && pd !== e.detector)) begin
                    report_mismatch("loop output", int'(e.index));
                    if (mismatches_shown <= 10)
                        $display("    rtl y %h err %h phase %h pd %b %h, model y %h err %h phase %h pd %b %h",
                                 mon_y, mon_error, mon_phase, pd_valid, pd, e.y, e.error, e.phase, e.update,
                                 e.detector);
                end else begin
                    passed++;
                end
                error_energy += real'($signed(mon_error[0][17:0])) ** 2 + real'($signed(mon_error[0][35:18])) ** 2;
                error_count++;
                loop_checked++;
            end
        end
        if (ref_valid) begin
            if (ref_queue.size() == 0) begin
                report_mismatch("unexpected refined output", int'(ref_index));
            end else begin
                ref_expect_t e;
                e = ref_queue.pop_front();
                if (ref_y !== e.y || ref_index !== e.index || ref_frame !== e.frame) begin
                    report_mismatch("refined output", int'(e.index));
                    if (mismatches_shown <= 10)
                        $display("    rtl %h model %h", ref_y, e.y);
                end else begin
                    passed++;
                end
                ref_checked++;
            end
        end
    end

    // Compare the fast-stage angles in the clock of the correction products
    always @(posedge clk) begin
        if (dut.loop.valid[dut.loop.CORR]) begin
            if (angle_queue.size() == 0) begin
                report_mismatch("unexpected fast-stage angle", -1);
            end else begin
                logic [3:0][7:0] expect_angle;
                expect_angle = angle_queue.pop_front();
                if (dut.loop.angle !== expect_angle) begin
                    report_mismatch("fast-stage angle", -1);
                    if (mismatches_shown <= 10)
                        $display("    rtl %h model %h", dut.loop.angle, expect_angle);
                end
                if (expect_angle != '0)
                    angle_nonzero++;
                angle_checked++;
            end
        end
    end

    // Measure how early each feedback value is ready. A tracker phase must be
    // written at least a clock before its symbol loads the rotators, because
    // the operands are read a clock ahead. The LMS signs must be written at
    // least two clocks before the path filters read them as the symbol
    // enters, which keeps one clock in hand. A fast-stage angle may be
    // written in the clock in which its symbol loads the correction
    // products, and the path steps of a symbol in the clock in which the
    // fast stage reads them ahead of its measurement.
    localparam int TRACK_DELAY = rx_params_pkg::track_delay(SHORT_HOP);
    localparam int FAST_DELAY = rx_params_pkg::fast_delay(SHORT_HOP);
    localparam int LMS_DELAY = rx_params_pkg::lms_delay(SHORT_HOP);
    localparam int TRACK_AHEAD = TRACK_DELAY - FAST_DELAY;

    longint cycle = 0;
    longint phase_written[$], sign_written[$], angle_written[$], step_written[$];
    int     phase_loads = 0, sign_reads = 0, angle_loads = 0, step_reads = 0;
    longint phase_margin = 1000, sign_margin = 1000, angle_margin = 1000, step_margin = 1000;
    longint load_cycle[$];
    longint monitor_delay = -1;

    // Count symbols whose gains hit a limit
    int gain_saturated = 0, estimate_saturated = 0;

    function automatic bit at_limit(input logic signed [23:0] x);
        return x == 24'sh7F_FFFF || x == -24'sh80_0000;
    endfunction

    always @(posedge clk) begin
        if (dut.loop.valid[dut.loop.EST]) begin
            bit any_i, any_e;
            any_i = 1'b0;
            any_e = 1'b0;
            for (int path = 0; path < 3; path++)
                any_i |= at_limit(dut.loop.u_i[path]);
            for (int path = 0; path < 4; path++)
                any_e |= at_limit(dut.loop.u_e[path]);
            if (any_i)
                gain_saturated++;
            if (any_e)
                estimate_saturated++;
        end
    end

    always @(posedge clk) begin
        cycle++;
        if (restart) begin
            phase_written.delete();
            sign_written.delete();
            angle_written.delete();
            step_written.delete();
            load_cycle.delete();
            phase_loads = 0;
            sign_reads = 0;
            angle_loads = 0;
            step_reads = 0;
        end else begin
            if (dut.loop.valid[dut.loop.TAB])
                phase_written.push_back(cycle);
            if (dut.loop.fast.update_valid)
                angle_written.push_back(cycle);
            if (dut.loop.step_valid)
                step_written.push_back(cycle);
            if (dut.loop.valid[dut.loop.ROT]) begin
                if (angle_loads >= FAST_DELAY) begin
                    if (angle_written.size() <= angle_loads - FAST_DELAY)
                        report_mismatch("fast-stage angle not ready", -1);
                    else if (cycle - angle_written[angle_loads - FAST_DELAY] < angle_margin)
                        angle_margin = cycle - angle_written[angle_loads - FAST_DELAY];
                end
                angle_loads++;
            end
            if (dut.loop.valid[dut.loop.STEP_READ]) begin
                if (step_reads >= TRACK_AHEAD) begin
                    if (step_written.size() <= step_reads - TRACK_AHEAD)
                        report_mismatch("path steps not ready", -1);
                    else if (cycle - step_written[step_reads - TRACK_AHEAD] < step_margin)
                        step_margin = cycle - step_written[step_reads - TRACK_AHEAD];
                end
                step_reads++;
            end
            if (mon_valid && load_cycle.size() != 0) begin
                if (monitor_delay >= 0 && cycle - load_cycle[0] != monitor_delay)
                    report_mismatch("monitor output delay changed", int'(mon_index));
                monitor_delay = cycle - load_cycle.pop_front();
            end
            if (dut.filter.p_valid) begin
                load_cycle.push_back(cycle);
                if (phase_loads >= TRACK_DELAY) begin
                    if (phase_written.size() <= phase_loads - TRACK_DELAY)
                        report_mismatch("tracker phase not ready", -1);
                    else if (cycle - phase_written[phase_loads - TRACK_DELAY] < phase_margin)
                        phase_margin = cycle - phase_written[phase_loads - TRACK_DELAY];
                end
                phase_loads++;
            end
            if (in_valid) begin
                if (sign_reads >= LMS_DELAY) begin
                    if (sign_written.size() <= sign_reads - LMS_DELAY)
                        report_mismatch("LMS signs not ready", -1);
                    else if (cycle - sign_written[sign_reads - LMS_DELAY] - 1 < sign_margin)
                        sign_margin = cycle - sign_written[sign_reads - LMS_DELAY] - 1;
                end
                sign_reads++;
            end
            if (dut.filter.sign_valid)
                sign_written.push_back(cycle);
        end
    end

    // Count updating symbols whose corrected sum lies beyond a limit of the
    // box, by training mode (index 1 in training)
    longint box_above [2] = '{0, 0}, box_below [2] = '{0, 0};

    task automatic count_box(input logic [1:0][35:0] y, input bit training);
        bit above = 1'b0, below = 1'b0;
        for (int i = 0; i < 2; i++) begin
            for (int axis = 0; axis < 2; axis++) begin
                logic signed [17:0] value;
                value = signed'(y[i][18*axis +: 18]);
                above |= value > 18'sd65535;
                below |= value < -18'sd65536;
            end
        end
        if (above)
            box_above[training]++;
        if (below)
            box_below[training]++;
    endtask

    // Pacing: the densest legal pattern or random gaps, never breaking the rule
    logic [7:0] recent = '0;

    function automatic bit may_send(logic [7:0] history);
        if (SHORT_HOP)
            return $countones(history[2:0]) < 3;
        return !history[0] && $countones(history[6:0]) < 3;
    endfunction

    task automatic push_model(input int on0, input int mid0, input int on1, input int mid1,
                              input int index, input bit frame);
        loop_expect_t le;
        ref_expect_t  re;
        eqtrk_set_regs(int'(order), int'(train), int'(freeze), int'(kp), int'(ki),
                       int'(est_shift) + plant, int'(mu));
        eqtrk_step(on0, mid0, on1, mid1, index, int'(frame));
        for (int i = 0; i < 2; i++) begin
            le.y[i] = 36'(eqtrk_loop_y(i));
            le.error[i] = 36'(eqtrk_loop_error(i));
            le.point[i] = 36'(eqtrk_loop_point(i));
            le.bits[i] = 10'(eqtrk_loop_bits(i));
        end
        for (int path = 0; path < 4; path++) begin
            le.phase[path] = 16'(eqtrk_loop_phase(path));
            le.detector[path] = 16'(eqtrk_loop_detector(path));
        end
        le.update = eqtrk_loop_update() != 0;
        begin
            logic [3:0][7:0] angles;
            for (int path = 0; path < 4; path++)
                angles[path] = 8'(eqtrk_loop_angle(path));
            angle_queue.push_back(angles);
        end
        if (le.update) begin
            detector_checked++;
            count_box(le.y, train);
        end
        le.index = 12'(index);
        le.frame = frame;
        loop_queue.push_back(le);
        if (eqtrk_ref_valid() != 0) begin
            for (int i = 0; i < 2; i++)
                re.y[i] = 36'(eqtrk_ref_y(i));
            re.index = 12'(eqtrk_ref_index());
            re.frame = eqtrk_ref_frame() != 0;
            ref_queue.push_back(re);
        end
    endtask

    // Send symbols with a given pacing style: 0 densest, 1 random, 2 sparse
    task automatic send_symbols(input int count, input int style, input bit random_controls);
        int sent = 0;
        while (sent < count) begin
            bit want;
            @(negedge clk);
            in_valid = 1'b0;
            case (style)
                0: want = 1'b1;
                1: want = ($urandom_range(0, 3) != 0);
                default: want = ($urandom_range(0, 5) == 0);
            endcase
            if (want && may_send(recent)) begin
                int on0, mid0, on1, mid1, index;
                stim_next(int'(order), on0, mid0, on1, mid1, index);
                if (random_controls) begin
                    if ($urandom_range(0, 199) == 0) freeze = !freeze;
                    if ($urandom_range(0, 499) == 0) order = 4'($urandom_range(2, SHORT_HOP ? 8 : 10));
                    if ($urandom_range(0, 299) == 0) train = !train;
                end
                in_valid = 1'b1;
                in_on = {32'(on1), 32'(on0)};
                in_mid = {32'(mid1), 32'(mid0)};
                in_index = 12'(index);
                push_model(on0, mid0, on1, mid1, index, in_frame);
                sent++;
            end
            recent = {recent[6:0], in_valid};
        end
        @(negedge clk);
        in_valid = 1'b0;
        recent = {recent[6:0], 1'b0};
    endtask

    task automatic drain();
        repeat (60) begin
            @(negedge clk);
            recent = {recent[6:0], 1'b0};
        end
    endtask

    // Load initial taps and restart both sides
    task automatic load_taps(input int gain_re, input int cross_im);
        for (int path = 0; path < 4; path++) begin
            for (int t = 0; t < 4; t++) begin
                int re, im;
                re = (t == 1 && (path == 0 || path == 3)) ? gain_re : 0;
                im = (t == 1 && (path == 1 || path == 2)) ? cross_im : 0;
                @(negedge clk);
                tap_wr = 1'b1;
                tap_sel = 4'(path * 4 + t);
                tap_data = {18'(im), 18'(re)};
                eqtrk_set_init_tap(path, t, re, im);
            end
        end
        @(negedge clk);
        tap_wr = 1'b0;
        restart = 1'b1;
        eqtrk_restart();
        @(negedge clk);
        restart = 1'b0;

        // Wait out the clock in which the registered restart clears the unit
        @(negedge clk);
    endtask

    task automatic section(input string name);
        $display("[%0t] %s: %0d passed, %0d failed so far, stream 0 rms error %0.0f", $time, name, passed, failed,
                 error_count > 0 ? $sqrt(error_energy / real'(error_count)) : 0.0);
        error_energy = 0.0;
        error_count = 0;
    endtask

    initial begin
        longint seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($value$plusargs("plant=%d", plant));
        $display("eq_tracker unit test, %s variant, seed %0d%s", SHORT_HOP ? "short-hop" : "long-hop",
                 seed, plant != 0 ? ", planted model difference" : "");
        eqtrk_create(int'(SHORT_HOP), $clog2(rx_params_pkg::SMOOTHER_SUM_1));
        stim_seed(seed, 40.0);
        void'($urandom(int'(seed)));

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Acquire on known symbols from loaded taps, densest pacing
        in_frame = 1'b1;
        load_taps(32768, 0);
        train = 1'b1;
        order = 4'd2;
        send_symbols(3000, 0, 0);
        section("training, densest pacing");

        // Decision directed at a higher order with random pacing
        train = 1'b0;
        order = SHORT_HOP ? 4'd6 : 4'd8;
        send_symbols(5000, 1, 0);
        section("decision directed, random pacing");

        // Freeze, order and training changes mid-stream
        send_symbols(6000, 1, 1);
        freeze = 1'b0;
        section("random freeze, order and training");

        // Gaps in frame timing
        in_frame = 1'b0;
        send_symbols(500, 0, 0);
        in_frame = 1'b1;
        send_symbols(1500, 2, 0);
        section("frame timing lost and back, sparse pacing");

        // New gains and a restart from zero taps while idle
        drain();
        kp = 4'd3;
        ki = 5'd9;
        est_shift = 3'd2;
        mu = 5'd4;
        load_taps(0, 0);
        train = 1'b1;
        order = 4'd2;
        send_symbols(4000, 0, 0);
        train = 1'b0;
        order = SHORT_HOP ? 4'd8 : 4'd10;
        send_symbols(4000, 1, 1);
        freeze = 1'b0;
        section("restart from zero taps");

        // Largest coarse gain shift, then no shift at all so the gains saturate
        drain();
        ki = 5'd31;
        est_shift = 3'd7;
        load_taps(32768, 0);
        train = 1'b1;
        order = 4'd2;
        send_symbols(2000, 1, 0);
        drain();
        ki = 5'd0;
        est_shift = 3'd0;
        load_taps(32768, 0);
        send_symbols(200, 1, 0);
        train = 1'b0;
        send_symbols(1800, 1, 0);
        section("extreme loop gains");

        // Impulses on the chains while the loops update, so that box values
        // pass both limits, in training and decision directed
        drain();
        kp = 4'd4;
        ki = 5'd12;
        est_shift = 3'd1;
        mu = 5'd6;
        load_taps(32768, 0);
        train = 1'b1;
        order = 4'd2;
        send_symbols(1000, 0, 0);

        // Hit the chains more often in training, where only the known
        // symbols update, and run a whole frame to take in its header
        stim_impulses(4, 20000.0, 50000.0);
        send_symbols(rx_params_pkg::FRAME_LEN, 0, 0);
        train = 1'b0;
        order = SHORT_HOP ? 4'd6 : 4'd8;
        stim_impulses(8, 20000.0, 50000.0);
        send_symbols(3000, 1, 0);
        stim_impulses(0, 0.0, 0.0);
        section("impulses on the chains");

        drain();
        if (loop_queue.size() != 0 || ref_queue.size() != 0 || angle_queue.size() != 0) begin
            $display("  %0d loop, %0d refined outputs and %0d angles never appeared", loop_queue.size(),
                     ref_queue.size(), angle_queue.size());
            failed++;
        end
        $display("tracker phase ready %0d clocks before use, LMS signs %0d clocks spare",
                 phase_margin, sign_margin);
        $display("fast-stage angles ready %0d clocks before use, path steps %0d clocks before their read",
                 angle_margin, step_margin);
        $display("in-loop outputs %0d clocks after the rotator load", monitor_delay);
        $display("integral gain saturated in %0d symbols, estimate weight in %0d", gain_saturated,
                 estimate_saturated);
        if (gain_saturated == 0 || estimate_saturated == 0) begin
            $display("  gain saturation never exercised");
            failed++;
        end
        $display("box value above its limit on %0d updating symbols (%0d training, %0d decision directed)",
                 box_above[1] + box_above[0], box_above[1], box_above[0]);
        $display("box value below its limit on %0d updating symbols (%0d training, %0d decision directed)",
                 box_below[1] + box_below[0], box_below[1], box_below[0]);
        if (box_above[0] == 0 || box_above[1] == 0 || box_below[0] == 0 || box_below[1] == 0) begin
            $display("  box saturation never exercised in one of the modes");
            failed++;
        end
        if (phase_margin == 1000 || sign_margin == 1000 || angle_margin == 1000 || step_margin == 1000) begin
            $display("  feedback timing never measured");
            failed++;
        end
        if (phase_margin < 1 || sign_margin < 1 || angle_margin < 0 || step_margin < 0) begin
            $display("  feedback timing margin too small");
            failed++;
        end
        $display("checked %0d tentative outputs (%0d with detector outputs) and %0d refined outputs",
                 loop_checked, detector_checked, ref_checked);
        $display("checked %0d fast-stage angle sets, %0d of them not zero", angle_checked, angle_nonzero);
        if (loop_checked < 20000 || ref_checked < 20000 || detector_checked < 5000 || angle_checked < 20000 ||
            angle_nonzero < 5000) begin
            $display("  too few outputs compared");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "eq_tracker unit test failed");
        $finish;
    end

endmodule
