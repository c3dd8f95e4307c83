// Frame sync of one stream

module fs_sync #(
    parameter int STREAM = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  order,
    input  logic [5:0]  sync_tolerance,
    input  logic        drop,

    input  logic        in_valid,
    input  logic [1:0]  in_sign,
    input  logic [11:0] in_index,
    input  logic        in_frame,

    output logic        locked,
    output logic        lock_lost,
    output logic        header_done,
    output logic        header_good,
    output logic        header_mismatch,
    output logic [3:0]  header_order,
    output logic [3:0]  header_next_order,
    output logic [15:0] frame_counter
);

    import rx_params_pkg::*;

    localparam int LOCK_HEADERS = 2;
    localparam int LOSS_HEADERS = 3;

    typedef enum logic [1:0] {HUNT, CHECK, LOCK} state_t;

    state_t      state;
    logic [1:0]  good_count;
    logic [1:0]  bad_count;
    logic [5:0]  sync_errors;
    logic [5:0]  known_count;
    logic [31:0] header_word;
    logic        evaluate;

    // Decide QPSK bits from the signs of re and im, zero counts as positive
    logic [1:0] symbol_bits;
    logic [1:0] sync_bits;
    logic [1:0] bit_errors;

    assign symbol_bits = ~in_sign;
    assign sync_bits   = sync_symbol(STREAM, int'(in_index[3:0]));
    assign bit_errors  = symbol_bits ^ sync_bits;

    // Collect the sync word errors and the header word at their positions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_errors <= '0;
            known_count <= '0;
            header_word <= '0;
            evaluate    <= 1'b0;
        end else begin
            evaluate <= 1'b0;
            if (evaluate) known_count <= '0;
            if (in_valid && in_frame) begin
                if (in_index == 12'(SYNC_START)) begin
                    sync_errors <= 6'(bit_errors[1]) + 6'(bit_errors[0]);
                    known_count <= 6'd1;
                end else if (in_index < 12'(SYNC_START + SYNC_LEN)) begin
                    sync_errors <= sync_errors + 6'(bit_errors[1]) + 6'(bit_errors[0]);
                    known_count <= known_count + 6'd1;
                end else if (in_index >= 12'(HEADER_START) && in_index < 12'(PAYLOAD_START)) begin
                    header_word <= {header_word[29:0], symbol_bits};
                    known_count <= known_count + 6'd1;
                    evaluate    <= (in_index == 12'(PAYLOAD_START - 1));
                end
            end
        end
    end

    // Check the header word
    logic [31:0] header_plain;
    logic        header_ok;

    assign header_plain = header_word ^ header_mask(STREAM);
    assign header_ok = (known_count == 6'(SYNC_LEN + HEADER_LEN)) &&
                       (sync_errors <= sync_tolerance) &&
                       (dfm_pkg::crc8_header(header_plain) == header_plain[7:0]) &&
                       (header_plain[31:28] >= 4'd2) && (header_plain[31:28] <= 4'd10);

    // Run the lock state machine once per header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= HUNT;
            good_count        <= '0;
            bad_count         <= '0;
            lock_lost         <= 1'b0;
            header_done       <= 1'b0;
            header_good       <= 1'b0;
            header_mismatch   <= 1'b0;
            header_order      <= '0;
            header_next_order <= '0;
            frame_counter     <= '0;
        end else begin
            lock_lost       <= 1'b0;
            header_done     <= 1'b0;
            header_mismatch <= 1'b0;

            if (evaluate) begin
                header_done <= 1'b1;
                header_good <= header_ok;
                if (header_ok) begin
                    header_order      <= header_plain[31:28];
                    header_next_order <= header_plain[27:24];
                    header_mismatch   <= (header_plain[31:28] != order);
                end

                // Carry the counter over a bad header while locked
                frame_counter <= header_ok ? header_plain[23:8] : frame_counter + 16'd1;

                case (state)
                    HUNT: begin
                        if (header_ok) begin
                            state      <= CHECK;
                            good_count <= 2'd1;
                        end
                    end
                    CHECK: begin
                        if (!header_ok) begin
                            state <= HUNT;
                        end else if (header_plain[23:8] != frame_counter + 16'd1) begin
                            good_count <= 2'd1;
                        end else if (good_count + 2'd1 >= 2'(LOCK_HEADERS)) begin
                            state     <= LOCK;
                            bad_count <= '0;
                        end else begin
                            good_count <= good_count + 2'd1;
                        end
                    end
                    default: begin
                        if (header_ok) begin
                            bad_count <= '0;
                        end else if (bad_count + 2'd1 >= 2'(LOSS_HEADERS)) begin
                            state     <= HUNT;
                            lock_lost <= 1'b1;
                        end else begin
                            bad_count <= bad_count + 2'd1;
                        end
                    end
                endcase
            end

            // Drop lock on command or when the frame timing goes away
            if (drop || (in_valid && !in_frame)) begin
                state <= HUNT;
                if (state == LOCK) lock_lost <= 1'b1;
            end
        end
    end

    assign locked = (state == LOCK);

endmodule
