// Gigabit MAC transmit and RGMII output

module mac_tx (
    input  logic       eth_clk,
    input  logic       eth_clk90,
    input  logic       eth_rst_n,

    input  logic       tx_enable,
    input  logic       hold,

    input  logic       frame_ready,
    output logic       frame_start,
    input  logic       byte_valid,
    input  logic [7:0] byte_data,
    input  logic       byte_last,
    output logic       byte_next,

    output logic       sending,
    output logic       event_sent,
    output logic       event_underrun,

    output logic       rgmii_txc,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl
);

    localparam int PREAMBLE_BYTES = 7;
    localparam int GAP_BYTES      = 12;

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] PREAMBLE = 2'd1;
    localparam logic [1:0] DATA     = 2'd2;
    localparam logic [1:0] GAP      = 2'd3;

    logic [1:0] state;
    logic [3:0] count;
    logic [7:0] tx_data;
    logic       tx_en;
    logic       tx_er;

    assign frame_start = state == IDLE && tx_enable && frame_ready && !hold;
    assign byte_next   = state == DATA;
    assign sending     = state != IDLE;

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            state          <= IDLE;
            count          <= '0;
            tx_data        <= '0;
            tx_en          <= 1'b0;
            tx_er          <= 1'b0;
            event_sent     <= 1'b0;
            event_underrun <= 1'b0;
        end else begin
            event_sent     <= 1'b0;
            event_underrun <= 1'b0;
            tx_er          <= 1'b0;

            case (state)
                IDLE: begin
                    tx_en   <= 1'b0;
                    tx_data <= '0;
                    if (frame_start) begin
                        state   <= PREAMBLE;
                        count   <= '0;
                        tx_en   <= 1'b1;
                        tx_data <= 8'h55;
                    end
                end

                PREAMBLE: begin
                    count   <= count + 4'd1;
                    tx_data <= (count == 4'(PREAMBLE_BYTES - 1)) ? 8'hD5 : 8'h55;
                    if (count == 4'(PREAMBLE_BYTES - 1)) state <= DATA;
                end

                DATA: begin
                    // An empty queue here is a design fault, so mark the byte
                    // as an error and let the link partner drop the frame.
                    tx_data <= byte_data;
                    if (!byte_valid) begin
                        tx_er          <= 1'b1;
                        event_underrun <= 1'b1;
                    end
                    if (byte_valid && byte_last) begin
                        state      <= GAP;
                        count      <= '0;
                        event_sent <= 1'b1;
                    end
                end

                default: begin
                    tx_en   <= 1'b0;
                    tx_data <= '0;
                    count   <= count + 4'd1;
                    if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
                end
            endcase
        end
    end

    // DDR output cells
    ODDRX1F txd_cell [3:0] (
        .D0(tx_data[3:0]), .D1(tx_data[7:4]), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_txd)
    );

    ODDRX1F tx_ctl_cell (
        .D0(tx_en), .D1(tx_en ^ tx_er), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_tx_ctl)
    );

    ODDRX1F txc_cell (
        .D0(1'b1), .D1(1'b0), .SCLK(eth_clk90), .RST(1'b0), .Q(rgmii_txc)
    );

endmodule
