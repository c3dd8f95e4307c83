// ADC clock monitor

module clock_monitor (
    input  logic        adc_clk,
    input  logic        adc_por_n,

    input  logic        bus_clk,
    input  logic        bus_rst_n,
    input  logic [19:0] stop_cycles,
    input  logic [19:0] stable_cycles,
    output logic        running,
    output logic        hold,
    output logic [15:0] rate
);

    localparam int WINDOW_BITS = 14;

    logic [2:0]             activity;
    logic                   activity_bit;
    logic                   activity_sync, activity_before, edge_seen;
    logic [19:0]            gap, stable;
    logic [WINDOW_BITS-1:0] window;
    logic [15:0]            edges;

    // Divide the ADC clock by 16
    // The counter is cleared only at power-on, so it restarts by itself when
    // the clock returns while the domain is held in reset.
    always_ff @(posedge adc_clk or negedge adc_por_n) begin
        if (!adc_por_n) activity <= '0;
        else            activity <= activity + 3'd1;
    end

    always_ff @(posedge adc_clk or negedge adc_por_n) begin
        if (!adc_por_n)          activity_bit <= 1'b0;
        else if (&activity)      activity_bit <= !activity_bit;
    end

    sync_bits sync_activity (
        .clk(bus_clk), .rst_n(bus_rst_n), .d(activity_bit), .q(activity_sync)
    );

    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) activity_before <= 1'b0;
        else            activity_before <= activity_sync;
    end

    assign edge_seen = (activity_sync != activity_before);

    // Declare the clock stopped or stable. The hold is a flop of its own,
    // because it feeds a synchronizer of the reset block.
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            gap     <= '0;
            stable  <= '0;
            running <= 1'b0;
            hold    <= 1'b1;
        end else begin
            if (edge_seen)             gap <= '0;
            else if (gap != '1)        gap <= gap + 20'd1;

            if (gap >= stop_cycles) begin
                running <= 1'b0;
                hold    <= 1'b1;
                stable  <= '0;
            end else if (!running) begin
                if (stable >= stable_cycles) begin
                    running <= 1'b1;
                    hold    <= 1'b0;
                end else begin
                    stable  <= stable + 20'd1;
                end
            end
        end
    end

    // Count activity edges per window
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            window <= '0;
            edges  <= '0;
            rate   <= '0;
        end else begin
            window <= window + 1'b1;
            if (window == '1) begin
                rate  <= edges + 16'(edge_seen);
                edges <= '0;
            end else begin
                edges <= edges + 16'(edge_seen);
            end
        end
    end

endmodule
