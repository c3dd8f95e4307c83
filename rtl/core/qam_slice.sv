// QAM slicer

module qam_slice (
    input  logic [3:0]         order,
    input  logic signed [17:0] y_re,
    input  logic signed [17:0] y_im,
    output logic signed [17:0] d_re,
    output logic signed [17:0] d_im,
    output logic [9:0]         bits
);

    logic [3:0] k;
    logic [2:0] k_i, k_q;
    logic [3:0] step;
    logic [4:0] level_i, level_q;
    logic [4:0] gray_i, gray_q;

    // Clamp the order to the supported range
    always_comb begin
        if (order < 4'd2)
            k = 4'd2;
        else if (order > 4'd10)
            k = 4'd10;
        else
            k = order;
        k_i = 3'((k + 4'd1) >> 1);
        k_q = 3'(k >> 1);
        step = 4'(4'd15 - 4'(k_i));
    end

    // Slice one axis. The box edge is 2^(levels + step), so clamping to it
    // and forcing bit "step" high gives the nearest odd multiple of A_k. The
    // edge is a power of two, so the clamp tests the bits at and above it
    // instead of comparing, and the level takes its top bit by an inversion
    // instead of an adder.
    function automatic logic signed [17:0] axis_point(input logic signed [17:0] y,
                                                      input logic [3:0] s,
                                                      input logic [2:0] m,
                                                      output logic [4:0] level);
        logic [4:0]         edge_bit;
        logic [17:0]        high;
        logic signed [17:0] y_c, d;
        logic [4:0]         half, mask;
        edge_bit = 5'(s) + 5'(m);
        for (int b = 0; b < 18; b++)
            high[b] = b >= int'(edge_bit);
        if (!y[17] && |(y & high))
            y_c = ~high;
        else if (y[17] && |(~y & high))
            y_c = high;
        else
            y_c = y;

        for (int b = 0; b < 18; b++)
            d[b] = (b > int'(s)) ? y_c[b] : (b == int'(s));

        half = 5'(6'd1 << (m - 3'd1));
        mask = 5'((6'd1 << m) - 6'd1);
        level = (5'(y_c >>> (s + 4'd1)) & mask) ^ half;
        return d;
    endfunction

    // Decide both axes
    always_comb begin
        d_re = axis_point(y_re, step, k_i, level_i);
        d_im = axis_point(y_im, step, k_q, level_q);
        gray_i = level_i ^ (level_i >> 1);
        gray_q = level_q ^ (level_q >> 1);
        bits = 10'((10'(gray_i) << k_q) | 10'(gray_q));
    end

endmodule
