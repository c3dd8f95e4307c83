// Deframer functions

package dfm_pkg;

    // Clocks from a refined symbol to its decision and soft metrics
    localparam int SOFT_LATENCY = 8;

    // Link FIFO entry: a byte, or a mark with these flags in the low bits
    localparam int ENTRY_WIDTH = 9;
    localparam int MARK_ABORT = 0;
    localparam int MARK_BREAK = 1;
    localparam int MARK_START = 2;

    function automatic logic [8:0] byte_entry(input logic [7:0] value);
        return {1'b0, value};
    endfunction

    function automatic logic [8:0] start_mark(input logic break_before);
        return {1'b1, 5'b0, 1'b1, break_before, 1'b0};
    endfunction

    function automatic logic [8:0] end_mark(input logic aborted);
        return {1'b1, 5'b0, 1'b0, 1'b0, aborted};
    endfunction

    // Ethernet CRC-32, reflected, one byte
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] c;
        c = crc ^ {24'b0, value};
        for (int i = 0; i < 8; i++)
            c = c[0] ? ((c >> 1) ^ rx_params_pkg::CRC32_POLY_REFLECTED) : (c >> 1);
        return c;
    endfunction

    // Header check, CRC-8 over bits 31:8, MSB first
    function automatic logic [7:0] crc8_header(input logic [31:0] word);
        logic [7:0] c;
        c = 8'h00;
        for (int i = 31; i >= 8; i--)
            c = (c[7] ^ word[i]) ? ((c << 1) ^ rx_params_pkg::CRC8_POLY) : (c << 1);
        return c;
    endfunction

    // Scrambler seed of stream i
    function automatic logic [22:0] scrambler_seed(input logic stream, input logic [15:0] counter);
        return {1'b1, stream, 5'b0, counter};
    endfunction

    // Advance the scrambler by k steps. Its next k output bits are the top k
    // bits of the state. The next ten feedback bits all come from the current
    // state, so k steps are one shift of the state followed by those bits.
    function automatic logic [22:0] scrambler_advance(input logic [22:0] state, input logic [3:0] k);
        logic [9:0] feedback;
        for (int j = 0; j < 10; j++) feedback[9 - j] = state[22 - j] ^ state[17 - j];
        return 23'({state, feedback} >> (4'd10 - k));
    endfunction

endpackage
