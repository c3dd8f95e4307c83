// MDIO management master

module mdio_master #(
    parameter int HALF_PERIOD = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        read,
    input  logic [4:0]  phy_address,
    input  logic [4:0]  register_address,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in
);

    localparam int FRAME_BITS = 64;

    logic [$clog2(HALF_PERIOD)-1:0] divider;
    logic [6:0]  bit_index;
    logic [63:0] shift;
    logic        reading;
    logic        mdio_sync;

    sync_bits sync_mdio (.clk, .rst_n, .d(mdio_in), .q(mdio_sync));

    // Load and shift the frame
    // These flops have no reset, because every start loads them.
    always_ff @(posedge clk) begin
        if (!busy) begin
            if (start) begin
                // Preamble, start, opcode, addresses, turnaround, data
                shift     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01,
                              phy_address, register_address, 2'b10, write_data};
                bit_index <= '0;
                divider   <= '0;
            end
        end else begin
            divider <= divider + 1'b1;
            if (divider == $bits(divider)'(HALF_PERIOD - 1)) begin
                divider <= '0;
                if (mdc) begin
                    shift     <= {shift[62:0], 1'b0};
                    bit_index <= bit_index + 7'd1;
                end
            end
        end
    end

    // Drive MDC and MDIO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            reading    <= 1'b0;
            read_data  <= '0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_drive <= 1'b0;
        end else if (!busy) begin
            mdc        <= 1'b0;
            mdio_drive <= 1'b0;
            if (start) begin
                busy    <= 1'b1;
                reading <= read;
            end
        end else begin
            if (divider == '0 && !mdc) begin
                // Present the next bit while MDC is low
                mdio_out   <= shift[63];
                mdio_drive <= !(reading && bit_index >= 7'd46);
            end

            if (divider == $bits(divider)'(HALF_PERIOD - 1)) begin
                mdc <= !mdc;
                if (mdc) begin
                    if (bit_index == 7'(FRAME_BITS - 1)) begin
                        busy       <= 1'b0;
                        mdio_drive <= 1'b0;
                    end
                end else if (reading && bit_index >= 7'd48) begin
                    // Sample read data at the rising edge
                    read_data <= {read_data[14:0], mdio_sync};
                end
            end
        end
    end

endmodule
