// Payload path and Ethernet MAC

module mac_top #(
    parameter int FIFO_ADDR_WIDTH = 14
) (
    input  logic        core_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        pay_valid,
    input  logic [15:0] pay_data,
    input  logic        pay_pair,
    input  logic        pay_break,
    output logic        pay_ready,

    input  logic        eth_clk,
    input  logic        eth_clk90,
    input  logic        eth_rst_n,
    input  logic        reset_request,
    output logic        reset_ready,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_rst_n,

    input  logic        xreg_wr,
    input  logic        xreg_rd,
    input  logic [6:0]  xreg_addr,
    input  logic [31:0] xreg_wdata,
    output logic        xreg_ack,
    output logic        xreg_error,
    output logic [31:0] xreg_rdata
);

    // Local Ethernet domain resets
    // Each unit takes its own copy of the domain reset, synchronized again
    // next to its logic, because one reset net across the die misses 8 ns.
    logic link_rst_n, delineator_rst_n, store_rst_n, transmitter_rst_n;

    reset_sync link_reset (.clk(eth_clk), .arst_n(eth_rst_n), .rst_n(link_rst_n));
    reset_sync delineator_reset (.clk(eth_clk), .arst_n(eth_rst_n), .rst_n(delineator_rst_n));
    reset_sync store_reset (.clk(eth_clk), .arst_n(eth_rst_n), .rst_n(store_rst_n));
    reset_sync transmitter_reset (.clk(eth_clk), .arst_n(eth_rst_n), .rst_n(transmitter_rst_n));

    // Link bytes into the Ethernet domain
    logic       link_valid, link_break, link_backlog;
    logic [7:0] link_data;

    pay_link_fifo link_fifo (
        .core_clk, .core_rst_n,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .eth_clk, .eth_rst_n(link_rst_n),
        .out_valid(link_valid), .out_data(link_data), .out_break(link_break),
        .backlog(link_backlog)
    );

    // Delineation and FCS check
    logic       frame_valid, frame_last, frame_good, frame_abort;
    logic [7:0] frame_data;
    logic [1:0] sync_state;
    logic       event_header_error, event_oversize, event_sync_loss;
    logic       event_commit, event_discard, event_overflow;

    gfp_delineator delineator (
        .clk(eth_clk), .rst_n(delineator_rst_n),
        .in_valid(link_valid), .in_data(link_data), .in_break(link_break),
        .out_valid(frame_valid), .out_data(frame_data), .out_last(frame_last),
        .out_good(frame_good), .out_abort(frame_abort),
        .sync_state,
        .event_header_error, .event_oversize, .event_sync_loss
    );

    // Frame store
    logic       fifo_frame_ready, fifo_start;
    logic       fifo_valid, fifo_last, fifo_next;
    logic [7:0] fifo_data;

    pay_fifo #(.ADDR_WIDTH(FIFO_ADDR_WIDTH)) fifo (
        .clk(eth_clk), .rst_n(store_rst_n),
        .wr_valid(frame_valid), .wr_data(frame_data), .wr_last(frame_last),
        .wr_good(frame_good), .wr_abort(frame_abort),
        .event_commit, .event_discard, .event_overflow,
        .rd_frame_ready(fifo_frame_ready), .rd_start(fifo_start),
        .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_last(fifo_last), .rd_next(fifo_next)
    );

    // Transmit
    logic tx_enable, sending, event_sent, event_underrun;

    mac_tx transmitter (
        .eth_clk, .eth_clk90, .eth_rst_n(transmitter_rst_n),
        .tx_enable, .hold(reset_request),
        .frame_ready(fifo_frame_ready), .frame_start(fifo_start),
        .byte_valid(fifo_valid), .byte_data(fifo_data), .byte_last(fifo_last),
        .byte_next(fifo_next),
        .sending, .event_sent, .event_underrun,
        .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
    );

    // Finish the frame on the wire before a soft reset
    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) reset_ready <= 1'b0;
        else            reset_ready <= reset_request && !sending;
    end

    // Management interface
    logic        mdio_start, mdio_busy, mdio_out, mdio_drive;
    logic [15:0] mdio_read_data;
    logic        mdc;

    mdio_master management (
        .clk(eth_clk), .rst_n(eth_rst_n),
        .start(mdio_start), .read(xreg_wdata[26]),
        .phy_address(xreg_wdata[25:21]), .register_address(xreg_wdata[20:16]),
        .write_data(xreg_wdata[15:0]),
        .busy(mdio_busy), .read_data(mdio_read_data),
        .mdc, .mdio_out, .mdio_drive, .mdio_in(phy_mdio)
    );

    logic unused_wdata;
    assign unused_wdata = &{1'b0, xreg_wdata[31:27]};

    assign phy_mdc  = mdc;
    assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

    // Count core resets as the Ethernet side sees them
    logic core_running, core_running_previous, event_core_reset;

    sync_bits sync_core_reset (
        .clk(eth_clk), .rst_n(eth_rst_n), .d(core_rst_n), .q(core_running)
    );

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) core_running_previous <= 1'b0;
        else            core_running_previous <= core_running;
    end

    assign event_core_reset = core_running_previous && !core_running;

    // Counters
    localparam int COUNTERS = 9;

    logic [COUNTERS-1:0]       counter_events, counter_clear;
    logic [COUNTERS-1:0][31:0] counts;

    assign counter_events = {event_core_reset, event_sent, event_sync_loss, event_header_error,
                             event_overflow, event_oversize, frame_abort, event_discard,
                             event_commit};

    // Registers
    localparam logic [6:0] MAC_CONTROL   = 7'h00;
    localparam logic [6:0] MAC_STATUS    = 7'h01;
    localparam logic [6:0] COUNTER_CLEAR = 7'h02;
    localparam logic [6:0] FIRST_COUNTER = 7'h08;
    localparam logic [6:0] MDIO_COMMAND  = 7'h18;
    localparam logic [6:0] MDIO_STATUS   = 7'h19;

    logic phy_reset;
    logic underrun_seen;

    assign phy_rst_n     = !phy_reset;

    // Register the counter clear, so the address decode does not drive the counter enables
    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) counter_clear <= '0;
        else            counter_clear <= (xreg_wr && xreg_addr == COUNTER_CLEAR) ? xreg_wdata[COUNTERS-1:0] : '0;
    end

    // Take the count at a clear as the new zero, keeping an event of that cycle
    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            counts <= '0;
        end else begin
            for (int i = 0; i < COUNTERS; i++) begin
                if (counter_clear[i])        counts[i] <= 32'(counter_events[i]);
                else if (counter_events[i])  counts[i] <= counts[i] + 32'd1;
            end
        end
    end

    // Start the MDIO master one clock after the write
    // The address decode is registered because the crossing's address
    // register is placed far from the master. The write data stays held
    // until the next strobe, which is at least the answer time away.
    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) mdio_start <= 1'b0;
        else            mdio_start <= xreg_wr && xreg_addr == MDIO_COMMAND && !mdio_busy;
    end

    // Remember whether an MDIO command found the master busy
    logic mdio_was_busy;

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) mdio_was_busy <= 1'b0;
        else if (xreg_wr) mdio_was_busy <= mdio_busy;
    end

    // Select a counter one cycle ahead of the answer
    logic        read_pending, write_pending;
    logic [6:0]  pending_addr;
    logic [31:0] selected_count;
    logic        selected_is_counter;
    logic [3:0]  counter_index;

    // The counters sit at 0x08 to 0x10, so the index needs no subtraction
    assign counter_index = xreg_addr[4] ? 4'd8 : {1'b0, xreg_addr[2:0]};

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            read_pending        <= 1'b0;
            write_pending       <= 1'b0;
            pending_addr        <= '0;
            selected_count      <= '0;
            selected_is_counter <= 1'b0;
        end else begin
            read_pending        <= xreg_rd;
            write_pending       <= xreg_wr;
            pending_addr        <= xreg_addr;
            selected_count      <= counts[counter_index];
            selected_is_counter <= xreg_addr >= FIRST_COUNTER
                                   && xreg_addr < FIRST_COUNTER + 7'(COUNTERS);
        end
    end

    always_ff @(posedge eth_clk or negedge eth_rst_n) begin
        if (!eth_rst_n) begin
            tx_enable     <= 1'b1;
            phy_reset     <= 1'b0;
            underrun_seen <= 1'b0;
            xreg_ack      <= 1'b0;
            xreg_error    <= 1'b0;
            xreg_rdata    <= '0;
        end else begin
            xreg_ack   <= read_pending || write_pending;
            xreg_error <= 1'b0;
            xreg_rdata <= '0;

            if (event_underrun) underrun_seen <= 1'b1;

            if (xreg_wr) begin
                case (xreg_addr)
                    MAC_CONTROL: begin
                        tx_enable <= xreg_wdata[0];
                        phy_reset <= xreg_wdata[1];
                    end
                    MAC_STATUS: if (xreg_wdata[4]) underrun_seen <= 1'b0;
                    default: ;
                endcase
            end

            if (write_pending && pending_addr == MDIO_COMMAND) xreg_error <= mdio_was_busy;

            if (read_pending) begin
                case (pending_addr)
                    MAC_CONTROL:  xreg_rdata <= {30'd0, phy_reset, tx_enable};
                    MAC_STATUS:   xreg_rdata <= {26'd0, !core_running, underrun_seen, link_backlog,
                                                 sync_state, sending};
                    MDIO_STATUS:  xreg_rdata <= {15'd0, mdio_busy, mdio_read_data};
                    default: if (selected_is_counter) xreg_rdata <= selected_count;
                endcase
            end
        end
    end

endmodule
