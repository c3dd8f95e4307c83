// Deframer of one stream

module dfm_stream #(
    parameter int STREAM = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  order,
    input  logic        start,
    input  logic        start_break,
    input  logic [15:0] start_counter,
    input  logic        cancel,

    input  logic        symbol_valid,
    input  logic [9:0]  symbol_bits,
    input  logic [11:0] symbol_index,
    input  logic        symbol_frame,

    output logic        fifo_write,
    output logic [8:0]  fifo_data,
    input  logic        fifo_room,

    output logic        busy,
    output logic        frame_end,
    output logic        frame_complete,
    output logic        crc_pass,
    output logic        crc_fail,
    output logic        byte_dropped
);

    import rx_params_pkg::*;
    import dfm_pkg::*;

    logic [3:0]  k;
    logic [12:0] data_left;
    logic [12:0] field_left;
    logic [11:0] next_index;
    logic [22:0] scrambler;
    logic [31:0] crc;
    logic [23:0] crc_received;
    logic [31:0] bit_buffer;
    logic [4:0]  bit_count;
    logic        lost;

    // Register the decisions, bits moved to the top in time order
    logic        in_valid;
    logic [9:0]  in_bits;
    logic [11:0] in_index;
    logic        in_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) in_valid <= 1'b0;
        else in_valid <= symbol_valid;
    end

    always_ff @(posedge clk) begin
        in_bits  <= symbol_bits << (4'd10 - k);
        in_index <= symbol_index;
        in_frame <= symbol_frame;
    end

    // Take the payload symbols in order and stop on a gap or a loss of frame timing
    logic is_payload;
    logic index_gap;
    logic accept;

    assign is_payload = (in_index >= 12'(PAYLOAD_START)) && (in_index[4:0] != 5'd0);
    assign index_gap  = busy && in_valid && (!in_frame || ((in_index != next_index) &&
                        !(next_index == 12'(PAYLOAD_START) && in_index < 12'(PAYLOAD_START))));
    assign accept     = busy && in_valid && !index_gap && in_index == next_index && is_payload;

    // Descramble the symbol bits
    logic [9:0] plain_bits;

    assign plain_bits = (in_bits ^ scrambler[22:13]) & ~(10'h3FF >> k);

    // Emit the top byte whenever eight bits are buffered. New bits are placed
    // below the buffered ones first, and the whole buffer then moves up by a
    // byte, so both shifts are steered by registers.
    logic        emit;
    logic [7:0]  byte_value;
    logic [31:0] merged;

    assign emit       = busy && (bit_count >= 5'd8);
    assign byte_value = bit_buffer[31:24];
    assign merged     = accept ? bit_buffer | ({plain_bits, 22'b0} >> bit_count) : bit_buffer;

    logic is_data_byte;
    logic last_byte;

    assign is_data_byte = emit && (data_left != '0);
    assign last_byte    = emit && (field_left == 13'd1);

    logic [31:0] crc_final;
    assign crc_final = {byte_value, crc_received};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            k              <= 4'd2;
            data_left      <= '0;
            field_left     <= '0;
            next_index     <= '0;
            scrambler      <= '0;
            crc            <= '0;
            crc_received   <= '0;
            bit_buffer     <= '0;
            bit_count      <= '0;
            lost           <= 1'b0;
            fifo_write     <= 1'b0;
            fifo_data      <= '0;
            frame_end      <= 1'b0;
            frame_complete <= 1'b0;
            crc_pass       <= 1'b0;
            crc_fail       <= 1'b0;
            byte_dropped   <= 1'b0;
        end else begin
            fifo_write   <= 1'b0;
            frame_end    <= 1'b0;
            crc_pass     <= 1'b0;
            crc_fail     <= 1'b0;
            byte_dropped <= 1'b0;

            if (start) begin
                // Open a frame with its start mark
                busy          <= 1'b1;
                k             <= order;
                data_left     <= 13'(n_k(int'(order)));
                field_left    <= 13'(b_k(int'(order)));
                next_index    <= 12'(PAYLOAD_START);
                scrambler     <= scrambler_seed(1'(STREAM), start_counter);
                crc           <= CRC32_INIT;
                bit_buffer    <= '0;
                bit_count     <= '0;
                lost          <= 1'b0;
                fifo_write    <= 1'b1;
                fifo_data     <= start_mark(start_break);
            end else if (busy && (cancel || index_gap)) begin
                // Close the frame early and drop the bits in flight
                busy           <= 1'b0;
                fifo_write     <= 1'b1;
                fifo_data      <= end_mark(1'b1);
                frame_end      <= 1'b1;
                frame_complete <= 1'b0;
            end else if (busy) begin
                if (in_valid && in_index == next_index) next_index <= next_index + 12'd1;

                if (accept) scrambler <= scrambler_advance(scrambler, k);
                bit_buffer <= emit ? {merged[23:0], 8'b0} : merged;
                bit_count  <= bit_count + (accept ? 5'(k) : 5'd0) - (emit ? 5'd8 : 5'd0);

                if (emit) field_left <= field_left - 13'd1;
                if (is_data_byte) data_left <= data_left - 13'd1;

                // Store payload bytes while the FIFO keeps room for the end mark.
                // After one byte is lost the rest of the frame is dropped too,
                // so the break of the end mark sits where the gap is.
                if (is_data_byte) begin
                    crc <= crc32_byte(crc, byte_value);
                    if (fifo_room && !lost) begin
                        fifo_write <= 1'b1;
                        fifo_data  <= byte_entry(byte_value);
                    end else begin
                        lost         <= 1'b1;
                        byte_dropped <= !lost;
                    end
                end else if (emit) begin
                    crc_received <= crc_final[31:8];
                end

                // Close the frame after its CRC, the pad bits go with the buffer
                if (last_byte) begin
                    busy           <= 1'b0;
                    fifo_write     <= 1'b1;
                    fifo_data      <= end_mark(lost);
                    frame_end      <= 1'b1;
                    frame_complete <= !lost;
                    crc_pass       <= (crc_final == ~crc);
                    crc_fail       <= (crc_final != ~crc);
                end
            end
        end
    end

endmodule
