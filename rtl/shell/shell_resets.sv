// Reset and flag supervision

module shell_resets (
    input  logic       ref_clk,
    input  logic       reset_n,
    input  logic       pll_a_lock,
    input  logic       pll_b_lock,

    input  logic       core_clk,
    input  logic       eth_clk,
    input  logic       bus_clk,
    input  logic       sdram_clk,
    input  logic [1:0] adc_clk,

    input  logic [4:0] soft_reset,
    input  logic       bus_reset_request,
    input  logic [1:0] adc_hold,
    input  logic [1:0] adc_running,
    input  logic [3:0] flag_clear,
    input  logic       flag_clear_toggle,
    input  logic       eth_reset_ready,
    output logic       eth_reset_request,

    output logic       por_n,
    output logic       core_rst_n,
    output logic       eth_rst_n,
    output logic       bus_rst_n,
    output logic       bus_active,
    output logic       sdram_rst_n,
    output logic [1:0] adc_rst_n,
    output logic [1:0] adc_por_n,
    output logic [3:0] flags_ref,
    output logic [1:0] pll_locked_ref
);

    localparam int LOCK_CYCLES = 1024;
    localparam int BUS_RESET_CYCLES = 64;

    // Power up at the configuration values, which are the power-on reset
    /* verilator lint_off PROCASSINIT */
    logic [7:0]  por_count = '0;
    logic        por_done = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        pin_rst_n;
    logic        system_n;
    logic [1:0]  lock_raw, lock_sync;
    logic [10:0] lock_count [2];
    logic [1:0]  locked, locked_before;
    logic [4:0]  soft_sync;
    logic        bus_request_sync;
    logic [6:0]  bus_hold_count;
    logic [1:0]  hold_sync, running_sync, running_before;
    logic        clear_toggle_sync, clear_seen, clear_now;
    logic [3:0]  loss;
    logic        core_arst_n, eth_arst_n, bus_arst_n, sdram_arst_n;
    logic [1:0]  adc_arst_n;
    logic        eth_base_n, eth_requested, eth_soft_take, eth_soft_active;

    // Count out power-on reset from configuration
    always_ff @(posedge ref_clk) begin
        if (por_count != 8'hFF) por_count <= por_count + 8'd1;
        por_done <= (por_count == 8'hFF);
    end

    assign por_n = por_done;

    reset_sync pin_reset (.clk(ref_clk), .arst_n(reset_n & por_n), .rst_n(pin_rst_n));
    assign system_n = pin_rst_n;

    // Qualify PLL locks
    assign lock_raw = {pll_b_lock, pll_a_lock};

    sync_bits #(.WIDTH(2)) sync_lock (
        .clk(ref_clk), .rst_n(por_n), .d(lock_raw), .q(lock_sync)
    );

    for (genvar p = 0; p < 2; p++) begin : lock_filter
        always_ff @(posedge ref_clk or negedge por_n) begin
            if (!por_n) begin
                lock_count[p] <= '0;
                locked[p]     <= 1'b0;
            end else if (!lock_sync[p]) begin
                lock_count[p] <= '0;
                locked[p]     <= 1'b0;
            end else if (lock_count[p] != 11'(LOCK_CYCLES)) begin
                lock_count[p] <= lock_count[p] + 11'd1;
            end else begin
                locked[p] <= 1'b1;
            end
        end
    end

    assign pll_locked_ref = locked;

    // Bring bus-domain requests over
    sync_bits #(.WIDTH(5)) sync_soft (
        .clk(ref_clk), .rst_n(system_n), .d(soft_reset), .q(soft_sync)
    );

    sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_hold (
        .clk(ref_clk), .rst_n(system_n), .d(adc_hold), .q(hold_sync)
    );

    sync_bits #(.WIDTH(2)) sync_running (
        .clk(ref_clk), .rst_n(por_n), .d(adc_running), .q(running_sync)
    );

    sync_bits sync_bus_request (
        .clk(ref_clk), .rst_n(system_n), .d(bus_reset_request), .q(bus_request_sync)
    );

    sync_bits sync_clear (
        .clk(ref_clk), .rst_n(por_n), .d(flag_clear_toggle), .q(clear_toggle_sync)
    );

    // Stretch a bus soft reset
    always_ff @(posedge ref_clk or negedge system_n) begin
        if (!system_n)             bus_hold_count <= '0;
        else if (bus_request_sync) bus_hold_count <= 7'(BUS_RESET_CYCLES);
        else if (bus_hold_count != 0) bus_hold_count <= bus_hold_count - 7'd1;
    end

    // Register domain reset sources
    always_ff @(posedge ref_clk or negedge system_n) begin
        if (!system_n) begin
            core_arst_n  <= 1'b0;
            eth_arst_n   <= 1'b0;
            bus_arst_n   <= 1'b0;
            sdram_arst_n <= 1'b0;
            adc_arst_n   <= '0;
        end else begin
            core_arst_n  <= locked[0] && !soft_sync[0];
            eth_arst_n   <= locked[0];
            bus_arst_n   <= locked[0] && bus_hold_count == 0 && !bus_request_sync;
            sdram_arst_n <= locked[1] && !soft_sync[2];
            adc_arst_n   <= ~soft_sync[4:3] & ~hold_sync;
        end
    end

    reset_sync core_reset  (.clk(core_clk),  .arst_n(core_arst_n),  .rst_n(core_rst_n));
    reset_sync bus_reset   (.clk(bus_clk),   .arst_n(bus_arst_n),   .rst_n(bus_rst_n));
    reset_sync bus_status  (.clk(bus_clk),   .arst_n(bus_arst_n),   .rst_n(bus_active));
    reset_sync sdram_reset (.clk(sdram_clk), .arst_n(sdram_arst_n), .rst_n(sdram_rst_n));

    // Defer a soft Ethernet reset to the end of the frame on the wire
    // The request is kept until the MAC reports idle, so a SOFT_RESET.ETH pulse
    // shorter than the frame still resets the domain once. The request
    // synchronizer starts at 1, which keeps the domain in reset after a board
    // reset or lock loss until the real request is known.
    reset_sync eth_base (.clk(eth_clk), .arst_n(eth_arst_n), .rst_n(eth_base_n));

    sync_bits #(.RESET_VALUE(1'b1)) sync_eth_request (
        .clk(eth_clk), .rst_n(eth_base_n), .d(soft_sync[1]), .q(eth_requested)
    );

    assign eth_soft_take = eth_reset_request && (eth_reset_ready || !eth_rst_n);

    always_ff @(posedge eth_clk or negedge eth_base_n) begin
        if (!eth_base_n) begin
            eth_reset_request <= 1'b0;
            eth_soft_active   <= 1'b1;
        end else begin
            eth_reset_request <= (eth_reset_request || eth_requested) && !eth_soft_take;
            eth_soft_active   <= (eth_soft_active && eth_requested) || eth_soft_take;
        end
    end

    reset_sync eth_reset (.clk(eth_clk), .arst_n(eth_base_n & !eth_soft_active), .rst_n(eth_rst_n));

    for (genvar j = 0; j < 2; j++) begin : adc_reset
        reset_sync domain (.clk(adc_clk[j]), .arst_n(adc_arst_n[j]), .rst_n(adc_rst_n[j]));
        reset_sync power_on (.clk(adc_clk[j]), .arst_n(por_n), .rst_n(adc_por_n[j]));
    end

    // Keep sticky loss flags
    // A monitor that restarts with the bus domain is not a clock loss, so ADC
    // losses count only while the bus domain runs. A loss in the same cycle as
    // a clear wins, so no event is missed.
    assign clear_now = (clear_toggle_sync != clear_seen);
    assign loss = {running_before & ~running_sync & {2{bus_arst_n}}, locked_before & ~locked};

    always_ff @(posedge ref_clk or negedge por_n) begin
        if (!por_n) begin
            flags_ref      <= '0;
            locked_before  <= '0;
            running_before <= '0;
            clear_seen     <= 1'b0;
        end else begin
            locked_before  <= locked;
            running_before <= running_sync;
            clear_seen     <= clear_toggle_sync;
            flags_ref      <= (clear_now ? flags_ref & ~flag_clear : flags_ref) | loss;
        end
    end

endmodule
