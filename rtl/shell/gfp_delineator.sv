// GFP frame delineation and FCS check

module gfp_delineator (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       in_valid,
    input  logic [7:0] in_data,
    input  logic       in_break,

    output logic       out_valid,
    output logic [7:0] out_data,
    output logic       out_last,
    output logic       out_good,
    output logic       out_abort,

    output logic [1:0] sync_state,
    output logic       event_header_error,
    output logic       event_oversize,
    output logic       event_sync_loss
);

    localparam logic [1:0] HUNT    = 2'd0;
    localparam logic [1:0] PRESYNC = 2'd1;
    localparam logic [1:0] SYNC    = 2'd2;

    localparam int MIN_LENGTH = 64;
    localparam int MAX_LENGTH = 2000;
    localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

    function automatic logic [15:0] crc16_pli(input logic [15:0] pli);
        logic [15:0] crc;
        crc = '0;
        for (int i = 15; i >= 0; i--) begin
            if (crc[15] ^ pli[i]) crc = {crc[14:0], 1'b0} ^ 16'h1021;
            else                  crc = {crc[14:0], 1'b0};
        end
        return crc;
    endfunction

    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++) begin
            if (next[0] ^ data[i]) next = (next >> 1) ^ 32'hEDB88320;
            else                   next = next >> 1;
        end
        return next;
    endfunction

    logic [1:0]  state;
    logic [7:0]  previous;
    logic [1:0]  fill;
    logic [15:0] pli_1, pli_2;
    logic [15:0] hec_1, hec_2;
    logic        length_ok_1, length_ok_2;
    logic        oversize_1, oversize_2;
    logic [1:0]  header_count;
    logic [10:0] remaining;
    logic        in_payload;
    logic        in_frame;
    logic [31:0] fcs;

    // Delineated bytes, one cycle ahead of the outputs
    logic       byte_valid, byte_last, byte_abort;
    logic [7:0] byte_data;

    // Header check on the byte that arrives now
    logic [15:0] pair;
    logic        header_match;
    logic        header_valid;
    logic        header_oversize;

    // Compare the cHEC byte of the previous byte a clock ahead, so that only
    // the byte that arrives now is compared in the header decision
    logic high_match;

    assign pair            = {previous, in_data};
    assign header_match    = high_match && hec_2[7:0] == in_data;
    assign header_valid    = header_match && length_ok_2;
    assign header_oversize = header_match && oversize_2;

    // Position of the header bytes
    logic at_header_end;
    assign at_header_end = !in_payload && header_count == 2'd3;

    logic [31:0] fcs_next;
    assign fcs_next = crc32_byte(fcs, in_data);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= HUNT;
            previous     <= '0;
            high_match   <= 1'b1;
            fill         <= '0;
            pli_1        <= '0;
            pli_2        <= '0;
            hec_1        <= '0;
            hec_2        <= '0;
            length_ok_1  <= 1'b0;
            length_ok_2  <= 1'b0;
            oversize_1   <= 1'b0;
            oversize_2   <= 1'b0;
            header_count <= '0;
            remaining    <= '0;
            in_payload   <= 1'b0;
            in_frame     <= 1'b0;
            fcs          <= '1;
            byte_valid   <= 1'b0;
            byte_data    <= '0;
            byte_last    <= 1'b0;
            byte_abort   <= 1'b0;
            event_header_error <= 1'b0;
            event_oversize     <= 1'b0;
            event_sync_loss    <= 1'b0;
        end else begin
            byte_valid         <= 1'b0;
            byte_last          <= 1'b0;
            byte_abort         <= 1'b0;
            event_header_error <= 1'b0;
            event_oversize     <= 1'b0;
            event_sync_loss    <= 1'b0;

            if (in_break) begin
                // Restart the hunt and drop the frame in progress
                byte_abort   <= in_frame;
                if (state == SYNC) event_sync_loss <= 1'b1;
                state        <= HUNT;
                fill         <= {1'b0, in_valid};
                previous     <= in_data;
                high_match   <= hec_2[15:8] == in_data;
                in_payload   <= 1'b0;
                in_frame     <= 1'b0;
                header_count <= '0;
            end else if (in_valid) begin
                // Keep the last two byte pairs and their cHEC
                previous    <= in_data;
                high_match  <= hec_1[15:8] == in_data;
                pli_1       <= pair;
                hec_1       <= crc16_pli(pair);
                length_ok_1 <= pair == 16'd0 || (pair >= 16'(MIN_LENGTH) && pair <= 16'(MAX_LENGTH));
                oversize_1  <= pair > 16'(MAX_LENGTH);
                pli_2       <= pli_1;
                hec_2       <= hec_1;
                length_ok_2 <= length_ok_1;
                oversize_2  <= oversize_1;
                if (fill != 2'd3) fill <= fill + 2'd1;

                case (state)
                    HUNT: begin
                        if (fill == 2'd3 && header_valid) begin
                            state        <= PRESYNC;
                            in_payload   <= pli_2 != 16'd0;
                            remaining    <= pli_2[10:0];
                            header_count <= '0;
                        end
                    end

                    default: begin
                        if (in_payload) begin
                            // Deliver the frame in SYNC, skip it in PRESYNC
                            if (state == SYNC) begin
                                byte_valid <= 1'b1;
                                byte_data  <= in_data;
                                fcs       <= fcs_next;
                                if (remaining == 11'd1) begin
                                    byte_last <= 1'b1;
                                    in_frame  <= 1'b0;
                                end
                            end
                            remaining <= remaining - 11'd1;
                            if (remaining == 11'd1) begin
                                in_payload   <= 1'b0;
                                header_count <= '0;
                            end
                        end else begin
                            header_count <= header_count + 2'd1;
                            if (at_header_end) begin
                                if (header_valid) begin
                                    state      <= SYNC;
                                    in_payload <= pli_2 != 16'd0;
                                    in_frame   <= pli_2 != 16'd0;
                                    remaining  <= pli_2[10:0];
                                    fcs        <= '1;
                                end else begin
                                    state              <= HUNT;
                                    event_header_error <= !header_oversize;
                                    event_oversize     <= header_oversize;
                                    event_sync_loss    <= state == SYNC;
                                end
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Compare the residue a cycle after the last byte to keep it off the CRC path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
            out_last  <= 1'b0;
            out_good  <= 1'b0;
            out_abort <= 1'b0;
        end else begin
            out_valid <= byte_valid;
            out_data  <= byte_data;
            out_last  <= byte_last;
            out_good  <= byte_last && fcs == FCS_RESIDUE;
            out_abort <= byte_abort;
        end
    end

    assign sync_state = state;

endmodule
