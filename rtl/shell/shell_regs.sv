// Shell registers and register bus

module shell_regs
    import shell_pkg::*;
(
    input  logic        bus_clk,
    input  logic        bus_rst_n,

    input  logic        host_start,
    input  logic        host_write,
    input  logic [15:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_done,
    output logic        host_error,
    output logic [31:0] host_rdata,

    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        creg_wr,
    output logic        creg_rd,
    output logic [7:0]  creg_addr,
    output logic [31:0] creg_wdata,
    input  logic        creg_ack,
    input  logic [31:0] creg_rdata,
    input  logic [15:0] core_status,
    input  logic        core_irq,

    input  logic        eth_clk,
    input  logic        eth_rst_n,
    output logic        ereg_wr,
    output logic        ereg_rd,
    output logic [6:0]  ereg_addr,
    output logic [31:0] ereg_wdata,
    input  logic        ereg_ack,
    input  logic        ereg_error,
    input  logic [31:0] ereg_rdata,

    input  logic        sdram_clk,
    input  logic        sdram_rst_n,
    output logic        sreg_wr,
    output logic        sreg_rd,
    output logic [6:0]  sreg_addr,
    output logic [31:0] sreg_wdata,
    input  logic        sreg_ack,
    input  logic        sreg_error,
    input  logic [31:0] sreg_rdata,
    output logic        breg_wr,
    output logic        breg_rd,
    input  logic        breg_ack,
    input  logic        breg_error,
    input  logic [31:0] breg_rdata,

    output logic [4:0]  soft_reset,
    output logic        bus_reset_request,
    output logic [3:0]  flag_clear,
    output logic        flag_clear_toggle,
    input  logic [3:0]  flags_ref,
    input  logic [1:0]  pll_locked_ref,
    input  logic [1:0]  adc_rst_n,
    input  logic [1:0]  adc_running,
    input  logic [1:0]  adc_hold,
    input  logic [1:0]  adc_overflow,
    input  logic [1:0]  chain_in_reset,
    input  logic [15:0] adc_rate [2],
    output logic [19:0] stop_cycles,
    output logic [19:0] stable_cycles,
    output iq_coeffs_t  iq_coeffs [2],
    output logic        iq_update_toggle,

    output logic [1:0]  adc_sclk,
    output logic [1:0]  adc_cs_n,
    output logic [1:0]  adc_pdwn,
    output logic [1:0]  adc_sdio_out,
    output logic [1:0]  adc_sdio_oe,
    input  logic [1:0]  adc_sdio_in,

    output logic [3:0]  led,
    output logic        host_irq_n
);

    localparam int TIMEOUT_CYCLES = 32;
    localparam logic [15:0] READBACK_DATA = 16'h02C1;
    localparam int TARGETS = 3;

    // Word addresses of the shell registers
    localparam logic [7:0] REG_ID             = 8'h00;
    localparam logic [7:0] REG_VERSION        = 8'h01;
    localparam logic [7:0] REG_CORE_STATUS    = 8'h02;
    localparam logic [7:0] REG_RESET_STATUS   = 8'h03;
    localparam logic [7:0] REG_FLAGS          = 8'h04;
    localparam logic [7:0] REG_SOFT_RESET     = 8'h05;
    localparam logic [7:0] REG_IRQ_ENABLE     = 8'h06;
    localparam logic [7:0] REG_IRQ_STATUS     = 8'h07;
    localparam logic [7:0] REG_LED            = 8'h08;
    localparam logic [7:0] REG_SCRATCH        = 8'h09;
    localparam logic [7:0] REG_ADC0_CLOCK     = 8'h10;
    localparam logic [7:0] REG_ADC1_CLOCK     = 8'h11;
    localparam logic [7:0] REG_MONITOR_STOP   = 8'h12;
    localparam logic [7:0] REG_MONITOR_STABLE = 8'h13;
    localparam logic [7:0] REG_ADC0_CONTROL   = 8'h18;
    localparam logic [7:0] REG_ADC1_CONTROL   = 8'h19;
    localparam logic [7:0] REG_IQ0_DC_I       = 8'h20;
    localparam logic [7:0] REG_IQ0_DC_Q       = 8'h21;
    localparam logic [7:0] REG_IQ0_GAIN_Q     = 8'h22;
    localparam logic [7:0] REG_IQ0_PHASE_Q    = 8'h23;
    localparam logic [7:0] REG_IQ1_DC_I       = 8'h24;
    localparam logic [7:0] REG_IQ1_DC_Q       = 8'h25;
    localparam logic [7:0] REG_IQ1_GAIN_Q     = 8'h26;
    localparam logic [7:0] REG_IQ1_PHASE_Q    = 8'h27;
    localparam logic [7:0] REG_IQ_COMMIT      = 8'h28;

    typedef enum logic [1:0] {IDLE, WAIT, WAIT_READBACK, ANSWER} state_t;

    state_t      state;
    logic [5:0]  timer;
    logic [1:0]  target;
    logic        local_access, unused_access, readback_access;

    logic [TARGETS-1:0] target_clk, target_rst_n;
    logic [TARGETS-1:0] src_rst_n, dst_rst_n, target_up, target_ok;
    logic [TARGETS-1:0] xing_start, xing_busy, xing_done, xing_error;
    logic [31:0]        xing_rdata [TARGETS];
    logic [TARGETS-1:0] dst_wr, dst_rd, dst_ack, dst_error;
    logic [7:0]         dst_addr [TARGETS];
    logic [31:0]        dst_wdata [TARGETS], dst_rdata [TARGETS];

    logic [15:0] core_status_bus;
    logic        core_irq_bus;
    logic [3:0]  flags;
    logic [1:0]  pll_locked;
    logic [2:0]  domain_up, domain_in_reset;
    logic [1:0]  adc_up_bus, chain_reset_bus, chain_in_reset_bus, overflow_bus, sdio_in_bus;

    logic [4:0]  irq_enable;
    logic [8:0]  led_control;
    logic [31:0] scratch;
    logic [4:0]  adc_control [2];
    iq_coeffs_t  iq_written [2];
    logic [31:0] local_rdata;
    logic [4:0]  irq_status;

    // Register crossings to the core, eth and sdram domains
    assign target_clk   = {sdram_clk, eth_clk, core_clk};
    assign target_rst_n = {sdram_rst_n, eth_rst_n, core_rst_n};

    for (genvar t = 0; t < TARGETS; t++) begin : crossing
        reset_sync src_reset (.clk(bus_clk),       .arst_n(bus_rst_n),       .rst_n(src_rst_n[t]));
        reset_sync dst_reset (.clk(target_clk[t]), .arst_n(target_rst_n[t]), .rst_n(dst_rst_n[t]));

        // Copy the crossing reset for use as data
        reset_sync status_copy (.clk(bus_clk), .arst_n(bus_rst_n & target_rst_n[t]), .rst_n(target_up[t]));

        sync_bits sync_ok (
            .clk(bus_clk), .rst_n(bus_rst_n), .d(target_up[t]), .q(target_ok[t])
        );

        reg_crossing #(.ADDR_WIDTH(8), .DATA_WIDTH(32)) xing (
            .src_clk(bus_clk), .src_rst_n(src_rst_n[t]),
            .src_start(xing_start[t]), .src_write(host_write),
            .src_addr(host_addr[7:0]), .src_wdata(host_wdata),
            .src_busy(xing_busy[t]), .src_done(xing_done[t]),
            .src_error(xing_error[t]), .src_rdata(xing_rdata[t]),
            .dst_clk(target_clk[t]), .dst_rst_n(dst_rst_n[t]),
            .dst_wr(dst_wr[t]), .dst_rd(dst_rd[t]),
            .dst_addr(dst_addr[t]), .dst_wdata(dst_wdata[t]),
            .dst_ack(dst_ack[t]), .dst_error(dst_error[t]), .dst_rdata(dst_rdata[t])
        );
    end

    assign creg_wr    = dst_wr[0];
    assign creg_rd    = dst_rd[0];
    assign creg_addr  = dst_addr[0];
    assign creg_wdata = dst_wdata[0];
    assign dst_ack[0]   = creg_ack;
    assign dst_error[0] = 1'b0;
    assign dst_rdata[0] = creg_rdata;

    assign ereg_wr    = dst_wr[1];
    assign ereg_rd    = dst_rd[1];
    assign ereg_addr  = dst_addr[1][6:0];
    assign ereg_wdata = dst_wdata[1];
    assign dst_ack[1]   = ereg_ack;
    assign dst_error[1] = ereg_error;
    assign dst_rdata[1] = ereg_rdata;

    assign sreg_wr    = dst_wr[2];
    assign sreg_rd    = dst_rd[2];
    assign sreg_addr  = dst_addr[2][6:0];
    assign sreg_wdata = dst_wdata[2];
    assign dst_ack[2]   = sreg_ack;
    assign dst_error[2] = sreg_error;
    assign dst_rdata[2] = sreg_rdata;

    // Decode the host address
    assign local_access  = (host_addr[15:8] == 8'h00);
    assign unused_access = (host_addr[15:10] != 6'd0) || (host_addr[9:8] == 2'd3);

    assign readback_access = (host_addr == READBACK_DATA);

    always_comb begin
        if (host_addr[9:8] == 2'd1)  target = 2'd0;
        else if (!host_addr[7])      target = 2'd1;
        else                         target = 2'd2;
    end

    // Run one access at a time
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            state      <= IDLE;
            timer      <= '0;
            xing_start <= '0;
            breg_wr    <= 1'b0;
            breg_rd    <= 1'b0;
            host_done  <= 1'b0;
            host_error <= 1'b0;
            host_rdata <= '0;
        end else begin
            xing_start <= '0;
            breg_wr    <= 1'b0;
            breg_rd    <= 1'b0;
            host_done  <= 1'b0;

            case (state)
                IDLE: begin
                    if (host_start) begin
                        if (local_access || unused_access) begin
                            state <= ANSWER;
                        end else if (readback_access) begin
                            breg_wr <= host_write;
                            breg_rd <= !host_write;
                            timer   <= '0;
                            state   <= WAIT_READBACK;
                        end else if (!target_ok[target] || xing_busy[target]) begin
                            host_done  <= 1'b1;
                            host_error <= 1'b1;
                            host_rdata <= ERROR_DATA;
                        end else begin
                            xing_start[target] <= 1'b1;
                            timer <= '0;
                            state <= WAIT;
                        end
                    end
                end

                WAIT: begin
                    timer <= timer + 6'd1;
                    if (xing_done[target]) begin
                        host_done  <= 1'b1;
                        host_error <= xing_error[target];
                        host_rdata <= xing_error[target] ? ERROR_DATA : xing_rdata[target];
                        state      <= IDLE;
                    end else if (!target_ok[target] || timer == 6'(TIMEOUT_CYCLES)) begin
                        host_done  <= 1'b1;
                        host_error <= 1'b1;
                        host_rdata <= ERROR_DATA;
                        state      <= IDLE;
                    end
                end

                WAIT_READBACK: begin
                    timer <= timer + 6'd1;
                    if (breg_ack) begin
                        host_done  <= 1'b1;
                        host_error <= breg_error;
                        host_rdata <= breg_rdata;
                        state      <= IDLE;
                    end else if (timer == 6'(TIMEOUT_CYCLES)) begin
                        host_done  <= 1'b1;
                        host_error <= 1'b1;
                        host_rdata <= ERROR_DATA;
                        state      <= IDLE;
                    end
                end

                ANSWER: begin
                    host_done  <= 1'b1;
                    host_error <= 1'b0;
                    host_rdata <= unused_access ? '0 : local_rdata;
                    state      <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Bring status into the bus domain
    // Each synchronizer takes a flop of its source domain, and the levels are
    // combined after it. A core reset reaches the core status through the
    // core's own flops, not through the synchronizer's reset.
    sync_bits #(.WIDTH(17)) sync_core (
        .clk(bus_clk), .rst_n(bus_rst_n),
        .d({core_irq, core_status}), .q({core_irq_bus, core_status_bus})
    );

    sync_bits #(.WIDTH(6)) sync_ref (
        .clk(bus_clk), .rst_n(bus_rst_n),
        .d({pll_locked_ref, flags_ref}), .q({pll_locked, flags})
    );

    sync_bits #(.WIDTH(3)) sync_domains (
        .clk(bus_clk), .rst_n(bus_rst_n),
        .d({sdram_rst_n, eth_rst_n, core_rst_n}), .q(domain_up)
    );

    assign domain_in_reset = ~domain_up;

    sync_bits #(.WIDTH(8), .RESET_VALUE(8'b0000_0011)) sync_chains (
        .clk(bus_clk), .rst_n(bus_rst_n),
        .d({adc_sdio_in, adc_overflow, adc_rst_n, chain_in_reset}),
        .q({sdio_in_bus, overflow_bus, adc_up_bus, chain_reset_bus})
    );

    assign chain_in_reset_bus = chain_reset_bus | ~adc_up_bus;

    // Read the local registers
    assign irq_status = {core_irq_bus, flags};

    always_comb begin
        local_rdata = '0;
        case (host_addr[7:0])
            REG_ID:             local_rdata = SHELL_ID;
            REG_VERSION:        local_rdata = SHELL_VERSION;
            REG_CORE_STATUS:    local_rdata = domain_in_reset[0] ? '0 : {15'd0, core_irq_bus, core_status_bus};
            REG_RESET_STATUS:   local_rdata = {22'd0, pll_locked, 3'd0, chain_in_reset_bus, domain_in_reset};
            REG_FLAGS:          local_rdata = {28'd0, flags};
            REG_SOFT_RESET:     local_rdata = {27'd0, soft_reset};
            REG_IRQ_ENABLE:     local_rdata = {27'd0, irq_enable};
            REG_IRQ_STATUS:     local_rdata = {27'd0, irq_status};
            REG_LED:            local_rdata = {23'd0, led_control};
            REG_SCRATCH:        local_rdata = scratch;
            REG_ADC0_CLOCK:     local_rdata = {adc_rate[0], 13'd0, overflow_bus[0], adc_hold[0], adc_running[0]};
            REG_ADC1_CLOCK:     local_rdata = {adc_rate[1], 13'd0, overflow_bus[1], adc_hold[1], adc_running[1]};
            REG_MONITOR_STOP:   local_rdata = {12'd0, stop_cycles};
            REG_MONITOR_STABLE: local_rdata = {12'd0, stable_cycles};
            REG_ADC0_CONTROL:   local_rdata = {23'd0, sdio_in_bus[0], 3'd0, adc_control[0]};
            REG_ADC1_CONTROL:   local_rdata = {23'd0, sdio_in_bus[1], 3'd0, adc_control[1]};
            REG_IQ0_DC_I:       local_rdata = 32'(iq_written[0].dc_i);
            REG_IQ0_DC_Q:       local_rdata = 32'(iq_written[0].dc_q);
            REG_IQ0_GAIN_Q:     local_rdata = 32'(iq_written[0].gain_q);
            REG_IQ0_PHASE_Q:    local_rdata = 32'(iq_written[0].phase_q);
            REG_IQ1_DC_I:       local_rdata = 32'(iq_written[1].dc_i);
            REG_IQ1_DC_Q:       local_rdata = 32'(iq_written[1].dc_q);
            REG_IQ1_GAIN_Q:     local_rdata = 32'(iq_written[1].gain_q);
            REG_IQ1_PHASE_Q:    local_rdata = 32'(iq_written[1].phase_q);
            default:            local_rdata = '0;
        endcase
    end

    // Write the local registers
    logic local_write;
    assign local_write = host_start && host_write && local_access;

    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            soft_reset        <= '0;
            bus_reset_request <= 1'b0;
            flag_clear        <= '0;
            flag_clear_toggle <= 1'b0;
            irq_enable        <= '0;
            led_control       <= '0;
            scratch           <= '0;
            stop_cycles       <= 20'd100;
            stable_cycles     <= 20'd1000;
            adc_control[0]    <= 5'b01000;
            adc_control[1]    <= 5'b01000;
            iq_written[0]     <= IQ_COEFFS_DEFAULT;
            iq_written[1]     <= IQ_COEFFS_DEFAULT;
            iq_coeffs[0]      <= IQ_COEFFS_DEFAULT;
            iq_coeffs[1]      <= IQ_COEFFS_DEFAULT;
            iq_update_toggle  <= 1'b0;
        end else if (local_write) begin
            case (host_addr[7:0])
                REG_FLAGS: begin
                    flag_clear        <= host_wdata[3:0];
                    flag_clear_toggle <= !flag_clear_toggle;
                end
                REG_SOFT_RESET: begin
                    soft_reset        <= host_wdata[4:0];
                    bus_reset_request <= host_wdata[8];
                end
                REG_IRQ_ENABLE:     irq_enable     <= host_wdata[4:0];
                REG_LED:            led_control    <= host_wdata[8:0];
                REG_SCRATCH:        scratch        <= host_wdata;
                REG_MONITOR_STOP:   stop_cycles    <= host_wdata[19:0];
                REG_MONITOR_STABLE: stable_cycles  <= host_wdata[19:0];
                REG_ADC0_CONTROL:   adc_control[0] <= host_wdata[4:0];
                REG_ADC1_CONTROL:   adc_control[1] <= host_wdata[4:0];
                REG_IQ0_DC_I:       iq_written[0].dc_i    <= host_wdata[11:0];
                REG_IQ0_DC_Q:       iq_written[0].dc_q    <= host_wdata[11:0];
                REG_IQ0_GAIN_Q:     iq_written[0].gain_q  <= host_wdata[15:0];
                REG_IQ0_PHASE_Q:    iq_written[0].phase_q <= host_wdata[15:0];
                REG_IQ1_DC_I:       iq_written[1].dc_i    <= host_wdata[11:0];
                REG_IQ1_DC_Q:       iq_written[1].dc_q    <= host_wdata[11:0];
                REG_IQ1_GAIN_Q:     iq_written[1].gain_q  <= host_wdata[15:0];
                REG_IQ1_PHASE_Q:    iq_written[1].phase_q <= host_wdata[15:0];

                // Hand the written sets over as one bundle. The core copies the
                // bundle within five core clocks of the toggle, well before the
                // next host transaction can change it.
                REG_IQ_COMMIT: begin
                    if (host_wdata[0]) iq_coeffs[0] <= iq_written[0];
                    if (host_wdata[1]) iq_coeffs[1] <= iq_written[1];
                    if (host_wdata[1:0] != 2'b00) iq_update_toggle <= !iq_update_toggle;
                end
                default: ;
            endcase
        end
    end

    // Drive ADC control pins
    for (genvar j = 0; j < 2; j++) begin : adc_pins
        assign adc_sclk[j]     = adc_control[j][0];
        assign adc_sdio_out[j] = adc_control[j][1];
        assign adc_sdio_oe[j]  = adc_control[j][2];
        assign adc_cs_n[j]     = adc_control[j][3];
        assign adc_pdwn[j]     = adc_control[j][4];
    end

    // Drive LEDs and interrupt
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            led        <= '0;
            host_irq_n <= 1'b1;
        end else begin
            led        <= led_control[8] ? led_control[3:0]
                                         : {core_status_bus[0], &adc_running, pll_locked};
            host_irq_n <= !(|(irq_status & irq_enable));
        end
    end

endmodule
