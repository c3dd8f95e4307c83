// Core registers

module core_regs #(
    parameter bit SHORT_HOP = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        creg_wr,
    input  logic        creg_rd,
    input  logic [7:0]  creg_addr,
    input  logic [31:0] creg_wdata,
    output logic        creg_ack,
    output logic [31:0] creg_rdata,

    output logic [3:0]  order,
    output logic        train_force,
    output logic        capture_enable,
    output logic        acq_enable,
    output logic        acq_restart,
    output logic        snapshot,
    output logic        hist_clear,
    output logic [4:0]  timing_kp_shift,
    output logic [4:0]  timing_ki_shift,
    output logic [7:0]  hdr_threshold,
    output logic [3:0]  tracker_kp_shift,
    output logic [4:0]  tracker_ki_shift,
    output logic [2:0]  tracker_est_shift,
    output logic [4:0]  lms_shift,
    output logic        tap_write,
    output logic [3:0]  tap_select,
    output logic [35:0] tap_value,
    output logic [5:0]  sync_tolerance,
    output logic [4:0]  low_threshold,
    output logic [7:0]  timing_ticks,
    output logic [7:0]  align_ticks,
    output logic [7:0]  train_frames,
    output logic [7:0]  lock_ticks,
    output logic        hist_enable,
    output logic        hist_imag,
    output logic [7:0]  hist_addr,

    input  logic [31:0] status,
    input  logic [15:0] events,
    input  logic [7:0]  irq_events,
    input  logic [31:0] view_word,
    output logic        irq
);

    // Word offsets within the core range
    localparam logic [7:0] VARIANT      = 8'h00;
    localparam logic [7:0] CONTROL      = 8'h01;
    localparam logic [7:0] COMMAND      = 8'h02;
    localparam logic [7:0] STATUS       = 8'h03;
    localparam logic [7:0] IRQ_FLAGS    = 8'h04;
    localparam logic [7:0] IRQ_ENABLE   = 8'h05;
    localparam logic [7:0] TIMING_LOOP  = 8'h08;
    localparam logic [7:0] TRACKER_LOOP = 8'h09;
    localparam logic [7:0] LMS_STEP     = 8'h0A;
    localparam logic [7:0] FRAME_SYNC   = 8'h0B;
    localparam logic [7:0] ACQ_TIMES    = 8'h0C;
    localparam logic [7:0] MONITOR      = 8'h0D;
    localparam logic [7:0] TAP_REAL     = 8'h0E;
    localparam logic [7:0] TAP_WRITE    = 8'h0F;
    localparam logic [7:0] COUNTERS     = 8'h10;
    localparam logic [7:0] VIEW         = 8'h20;

    localparam logic [3:0] TOP_ORDER = SHORT_HOP ? 4'd8 : 4'd10;

    logic [7:0]  irq_flags;
    logic [7:0]  irq_enable;
    logic        clear_counters;

    // Clamp the order to what the variant carries
    function automatic logic [3:0] legal_order(input logic [3:0] k);
        if (k < 4'd2) return 4'd2;
        if (k > TOP_ORDER) return TOP_ORDER;
        return k;
    endfunction

    // On-time tap of the orthogonal line-of-sight inverse for each order. It
    // scales the sum of both paths of a stream to the grid of the order at the
    // matched-filter level of 505 RMS and the equalizer input shift of 3,
    // 2^14 R_k / (sqrt(2) 2^3 505) rounded, with R_k the RMS of the points.
    function automatic logic [17:0] default_tap(input logic [3:0] k);
        case (k)
            4'd2:    return 18'd66444;
            4'd3:    return 18'd57543;
            4'd4:    return 18'd74287;
            4'd5:    return 18'd59892;
            4'd6:    return 18'd76122;
            4'd7:    return 18'd60465;
            4'd8:    return 18'd76573;
            4'd9:    return 18'd60608;
            default: return 18'd76686;
        endcase
    endfunction

    logic        host_tap_write;
    logic [3:0]  host_tap_select;
    logic [35:0] host_tap_value;
    logic        host_taps;

    // Load the default taps after reset and after each order write, until the
    // host writes a tap of its own. Paths 00 and 11 get c and paths 01 and 10
    // get -jc, on tap 1 only. The other taps stay at their reset value of 0.
    logic [2:0]  load_step;
    logic        load_write;
    logic [1:0]  load_path;
    logic [17:0] load_gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_step  <= 3'd0;
            load_write <= 1'b0;
            load_path  <= '0;
            load_gain  <= '0;
        end else begin
            load_write <= 1'b0;
            if (creg_wr && creg_addr == CONTROL) begin
                load_step <= 3'd0;
            end else if (host_taps || (creg_wr && creg_addr == TAP_WRITE)) begin
                load_step <= 3'd4;
            end else if (load_step != 3'd4) begin
                load_write <= 1'b1;
                load_path  <= load_step[1:0];
                load_gain  <= default_tap(order);
                load_step  <= load_step + 3'd1;
            end
        end
    end

    always_comb begin
        tap_write  = host_tap_write || load_write;
        tap_select = host_tap_write ? host_tap_select : {load_path, 2'd1};
        if (host_tap_write)
            tap_value = host_tap_value;
        else if (load_path == 2'd1 || load_path == 2'd2)
            tap_value = {18'(-load_gain), 18'd0};
        else
            tap_value = {18'd0, load_gain};
    end

    // Write side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order            <= 4'd2;
            train_force      <= 1'b0;
            capture_enable   <= 1'b0;
            acq_enable       <= 1'b1;
            acq_restart      <= 1'b0;
            clear_counters   <= 1'b0;
            snapshot         <= 1'b0;
            hist_clear       <= 1'b0;
            timing_kp_shift  <= 5'd2;
            timing_ki_shift  <= 5'd14;
            hdr_threshold    <= 8'd96;
            tracker_kp_shift <= 4'd4;
            tracker_ki_shift <= 5'd13;
            tracker_est_shift <= 3'd1;
            lms_shift        <= 5'd0;
            host_tap_write   <= 1'b0;
            host_tap_select  <= '0;
            host_tap_value   <= '0;
            host_taps        <= 1'b0;
            sync_tolerance   <= 6'd4;
            low_threshold    <= 5'd2;
            timing_ticks     <= SHORT_HOP ? 8'd18 : 8'd37;
            align_ticks      <= 8'd37;
            train_frames     <= 8'd4;
            lock_ticks       <= 8'd55;
            hist_enable      <= 1'b0;
            hist_imag        <= 1'b0;
            hist_addr        <= '0;
            irq_enable       <= '0;
        end else begin
            acq_restart    <= 1'b0;
            clear_counters <= 1'b0;
            snapshot       <= 1'b0;
            hist_clear     <= 1'b0;
            host_tap_write <= 1'b0;
            if (creg_wr) begin
                case (creg_addr)
                    CONTROL: begin
                        order          <= legal_order(creg_wdata[3:0]);
                        train_force    <= creg_wdata[4];
                        capture_enable <= creg_wdata[5];
                        acq_enable     <= creg_wdata[6];
                    end
                    COMMAND: begin
                        acq_restart    <= creg_wdata[0];
                        clear_counters <= creg_wdata[1];
                        snapshot       <= creg_wdata[2];
                        hist_clear     <= creg_wdata[3];
                    end
                    IRQ_ENABLE: irq_enable <= creg_wdata[7:0];
                    TIMING_LOOP: begin
                        timing_kp_shift <= creg_wdata[4:0];
                        timing_ki_shift <= creg_wdata[12:8];
                        hdr_threshold   <= creg_wdata[23:16];
                    end
                    TRACKER_LOOP: begin
                        tracker_kp_shift  <= creg_wdata[3:0];
                        tracker_ki_shift  <= creg_wdata[12:8];
                        tracker_est_shift <= creg_wdata[18:16];
                    end
                    LMS_STEP: lms_shift <= creg_wdata[4:0];
                    TAP_REAL: host_tap_value[17:0] <= creg_wdata[17:0];
                    TAP_WRITE: begin
                        host_tap_value[35:18] <= creg_wdata[17:0];
                        host_tap_select       <= creg_wdata[27:24];
                        host_tap_write        <= 1'b1;
                        host_taps             <= 1'b1;
                    end
                    FRAME_SYNC: begin
                        sync_tolerance <= creg_wdata[5:0];
                        low_threshold  <= creg_wdata[12:8];
                    end
                    ACQ_TIMES: begin
                        timing_ticks <= creg_wdata[7:0];
                        align_ticks  <= creg_wdata[15:8];
                        train_frames <= creg_wdata[23:16];
                        lock_ticks   <= creg_wdata[31:24];
                    end
                    MONITOR: begin
                        hist_enable <= creg_wdata[0];
                        hist_imag   <= creg_wdata[1];
                        hist_addr   <= creg_wdata[15:8];
                    end
                    default: ;
                endcase
            end
        end
    end

    // Register the events, which come from every corner of the core
    logic [15:0] events_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) events_seen <= '0;
        else events_seen <= events;
    end

    // Count events in distributed RAM with one shared adder. Each counter
    // collects its events in a small pending count and takes them into its
    // word on its turn, one counter per clock, so a counter shows an event at
    // most 18 clocks after its strobe. A pending count never exceeds 16.
    logic [31:0] counts [16];
    logic [4:0]  pending [16];
    logic [15:0] stale;
    logic [3:0]  turn;
    logic [31:0] turn_count;
    logic [31:0] turn_total;

    assign turn_count = stale[turn] ? '0 : counts[turn];
    assign turn_total = turn_count + 32'(pending[turn]);

    always_ff @(posedge clk)
        counts[turn] <= turn_total;

    // Collect the events of each counter, restarting its pending count on its turn
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= '0;
            for (int i = 0; i < 16; i++) pending[i] <= '0;
        end else begin
            turn <= turn + 4'd1;
            for (int i = 0; i < 16; i++) begin
                if (clear_counters) pending[i] <= '0;
                else if (turn == 4'(i)) pending[i] <= 5'(events_seen[i]);
                else if (events_seen[i]) pending[i] <= pending[i] + 5'd1;
            end
        end
    end

    // Read a word as zero until its turn has written it after a clear or reset,
    // because the RAM itself is never cleared
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) stale <= '1;
        else if (clear_counters) stale <= '1;
        else stale[turn] <= 1'b0;
    end

    // Latch interrupt causes, a written one clears its flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_flags <= '0;
            irq       <= 1'b0;
        end else begin
            if (creg_wr && creg_addr == IRQ_FLAGS) irq_flags <= (irq_flags & ~creg_wdata[7:0]) | irq_events;
            else irq_flags <= irq_flags | irq_events;
            irq <= |(irq_flags & irq_enable);
        end
    end

    // Read side. The first stage selects within the counters and the
    // settings, beside the view word that the core selects, and the second
    // stage picks one of them. A read is answered two cycles after its strobe
    // and a write one cycle after.
    logic [31:0] counter_value;
    logic [31:0] setting_value;
    logic [31:0] setting_value_seen;
    logic [1:0]  read_group;
    logic        read_pending;

    always_comb begin
        case (creg_addr)
            VARIANT:      setting_value = {8'(rx_params_pkg::fast_delay(SHORT_HOP)),
                                           8'(rx_params_pkg::lms_delay(SHORT_HOP)),
                                           8'(rx_params_pkg::track_delay(SHORT_HOP)),
                                           7'b0, SHORT_HOP};
            CONTROL:      setting_value = {25'b0, acq_enable, capture_enable, train_force, order};
            STATUS:       setting_value = status;
            IRQ_FLAGS:    setting_value = {24'b0, irq_flags};
            IRQ_ENABLE:   setting_value = {24'b0, irq_enable};
            TIMING_LOOP:  setting_value = {8'b0, hdr_threshold, 3'b0, timing_ki_shift, 3'b0, timing_kp_shift};
            TRACKER_LOOP: setting_value = {13'b0, tracker_est_shift, 3'b0, tracker_ki_shift, 4'b0,
                                           tracker_kp_shift};
            LMS_STEP:     setting_value = {27'b0, lms_shift};
            TAP_REAL:     setting_value = {14'b0, host_tap_value[17:0]};
            TAP_WRITE:    setting_value = {4'b0, host_tap_select, 6'b0, host_tap_value[35:18]};
            FRAME_SYNC:   setting_value = {19'b0, low_threshold, 2'b0, sync_tolerance};
            ACQ_TIMES:    setting_value = {lock_ticks, train_frames, align_ticks, timing_ticks};
            MONITOR:      setting_value = {16'b0, hist_addr, 6'b0, hist_imag, hist_enable};
            default:      setting_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        counter_value <= stale[creg_addr[3:0]] ? '0 : counts[creg_addr[3:0]];
        setting_value_seen <= setting_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_group   <= '0;
            creg_ack     <= 1'b0;
            creg_rdata   <= '0;
        end else begin
            read_pending <= creg_rd;
            if (creg_addr >= VIEW && creg_addr < VIEW + 8'd32) read_group <= 2'd1;
            else if (creg_addr >= COUNTERS && creg_addr < COUNTERS + 8'd16) read_group <= 2'd2;
            else read_group <= 2'd0;

            creg_ack <= creg_wr || read_pending;
            if (!read_pending) creg_rdata <= '0;
            else if (read_group == 2'd1) creg_rdata <= view_word;
            else if (read_group == 2'd2) creg_rdata <= counter_value;
            else creg_rdata <= setting_value_seen;
        end
    end

endmodule
