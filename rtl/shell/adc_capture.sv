// ADC capture

module adc_capture (
    input  logic        adc_clk,
    input  logic        rst_n,
    input  logic [11:0] adc_data,
    output logic        word_valid,
    output logic [47:0] word
);

    // Delay every pair by 116 taps (about 2.9 ns) to match the DCO's path
    // through the primary clock network, which the data pins lack. The value
    // is set in USER_DEFINED mode, because Yosys passes the default DEL_VALUE
    // of 0 along, and nextpnr then lets it override the preset of any other
    // DEL_MODE.
    localparam int DATA_DELAY_TAPS = 116;

    logic [11:0] delayed;
    logic [11:0] rise_bits, fall_bits;
    logic [11:0] sample_i, sample_q;
    logic [23:0] first_sample;
    logic        second;

    // Capture both edges of every pair
    for (genvar n = 0; n < 12; n++) begin : pair
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_TAPS)) delay (
            .A(adc_data[n]), .Z(delayed[n])
        );

        IDDRX1F ddr (
            .D(delayed[n]), .SCLK(adc_clk), .RST(1'b0),
            .Q0(rise_bits[n]), .Q1(fall_bits[n])
        );
    end

    // Interleave odd bits from the rising edge and even bits from the falling edge
    for (genvar n = 0; n < 6; n++) begin : bits
        assign sample_i[2*n+1] = rise_bits[n];
        assign sample_i[2*n]   = fall_bits[n];
        assign sample_q[2*n+1] = rise_bits[6+n];
        assign sample_q[2*n]   = fall_bits[6+n];
    end

    // Pack two samples per word
    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            second       <= 1'b0;
            word_valid   <= 1'b0;
            first_sample <= '0;
            word         <= '0;
        end else begin
            second     <= !second;
            word_valid <= second;
            if (!second) first_sample <= {sample_q, sample_i};
            else         word <= {sample_q, sample_i, first_sample};
        end
    end

endmodule
