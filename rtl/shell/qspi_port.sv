// QSPI host port

module qspi_port
    import shell_pkg::*;
(
    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    input  logic        por_n,

    input  logic        bus_clk,
    input  logic        bus_active,
    output logic        host_start,
    output logic        host_write,
    output logic [15:0] host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_done,
    input  logic        host_error,
    input  logic [31:0] host_rdata
);

    localparam int DUMMY_CYCLES = 24;

    localparam logic [7:0] OP_WRITE        = 8'h02;
    localparam logic [7:0] OP_WRITE_QUAD   = 8'h32;
    localparam logic [7:0] OP_READ         = 8'h0B;
    localparam logic [7:0] OP_READ_QUAD    = 8'hEB;
    localparam logic [7:0] OP_READ_RESULT  = 8'h05;

    typedef enum logic [2:0] {OPCODE, ADDRESS, DATA, DUMMY, OUTPUT, IGNORE} phase_t;

    // Cleared while CS# is high
    phase_t      phase;
    logic [5:0]  count;
    logic [6:0]  opcode;
    logic        quad, read;
    logic [46:0] shift_in;
    logic [39:0] reply;
    logic [39:0] out_shift;
    logic        out_started;
    logic [3:0]  io_out, io_enable;

    // Kept until the bus domain has answered
    logic        request_toggle;
    logic        hold_write;
    logic [15:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        dropped;
    logic [1:0]  answer_sync;

    // Bus-domain side
    logic        request_at_bus, request_seen, answer_toggle;
    logic        bus_ok, busy;
    logic [31:0] result_data;
    logic        result_error;

    logic [3:0]  io_in;
    logic [47:0] shifted;
    logic        address_last, data_last, pending, done;
    logic [7:0]  status;

    assign io_in   = qspi_io;
    assign shifted = quad ? {shift_in[43:0], io_in} : {shift_in, io_in[0]};
    assign address_last = quad ? count == 6'd3 : count == 6'd15;
    assign data_last    = quad ? count == 6'd7 : count == 6'd31;
    assign pending = (answer_sync[1] != request_toggle);
    assign done    = !pending;
    assign status  = {4'hA, 1'b0, dropped, result_error, done};

    // Decode and shift in on the rising edge
    always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            phase    <= OPCODE;
            count    <= '0;
            opcode   <= '0;
            quad     <= 1'b0;
            read     <= 1'b0;
            shift_in <= '0;
            reply    <= '0;
        end else begin
            count <= count + 6'd1;

            case (phase)
                OPCODE: begin
                    opcode <= {opcode[5:0], io_in[0]};
                    if (count == 6'd7) begin
                        count <= '0;
                        case ({opcode, io_in[0]})
                            OP_WRITE:       begin phase <= ADDRESS; quad <= 1'b0; read <= 1'b0; end
                            OP_WRITE_QUAD:  begin phase <= ADDRESS; quad <= 1'b1; read <= 1'b0; end
                            OP_READ:        begin phase <= ADDRESS; quad <= 1'b0; read <= 1'b1; end
                            OP_READ_QUAD:   begin phase <= ADDRESS; quad <= 1'b1; read <= 1'b1; end
                            OP_READ_RESULT: begin phase <= OUTPUT;  quad <= 1'b0; reply <= {result_data, status}; end
                            default:        phase <= IGNORE;
                        endcase
                    end
                end

                ADDRESS: begin
                    shift_in <= shifted[46:0];
                    if (address_last) begin
                        count <= '0;
                        phase <= read ? DUMMY : DATA;
                    end
                end

                DATA: begin
                    shift_in <= shifted[46:0];
                    if (data_last) phase <= IGNORE;
                end

                DUMMY: begin
                    if (count == 6'(DUMMY_CYCLES - 1)) begin
                        phase <= OUTPUT;
                        reply <= {result_data, status};
                    end
                end

                default: ;
            endcase
        end
    end

    // Hand a request to the bus domain
    // CS# does not clear these registers, so a write whose last edge comes
    // just before CS# rises still reaches the bus.
    always_ff @(posedge qspi_sck or negedge por_n) begin
        if (!por_n) begin
            request_toggle <= 1'b0;
            hold_write     <= 1'b0;
            hold_addr      <= '0;
            hold_wdata     <= '0;
            dropped        <= 1'b0;
            answer_sync    <= '0;
        end else begin
            answer_sync <= {answer_sync[0], answer_toggle};

            if ((phase == ADDRESS && address_last && read) || (phase == DATA && data_last)) begin
                if (pending) begin
                    dropped <= 1'b1;
                end else begin
                    dropped        <= 1'b0;
                    request_toggle <= !request_toggle;
                    hold_write     <= !read;
                    hold_addr      <= read ? shifted[15:0] : shifted[47:32];
                    hold_wdata     <= shifted[31:0];
                end
            end
        end
    end

    // Drive read data on the falling edge
    always_ff @(negedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            out_started <= 1'b0;
            out_shift   <= '0;
            io_out      <= '0;
            io_enable   <= '0;
        end else if (phase == OUTPUT) begin
            out_started <= 1'b1;
            io_enable   <= quad ? 4'b1111 : 4'b0010;
            if (!out_started) begin
                io_out    <= quad ? reply[39:36] : {2'b00, reply[39], 1'b0};
                out_shift <= quad ? reply << 4 : reply << 1;
            end else begin
                io_out    <= quad ? out_shift[39:36] : {2'b00, out_shift[39], 1'b0};
                out_shift <= quad ? out_shift << 4 : out_shift << 1;
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : pad
        assign qspi_io[k] = io_enable[k] ? io_out[k] : 1'bz;
    end

    // Bus side of the crossing
    sync_bits sync_request (
        .clk(bus_clk), .rst_n(por_n), .d(request_toggle), .q(request_at_bus)
    );

    sync_bits sync_bus_reset (
        .clk(bus_clk), .rst_n(por_n), .d(bus_active), .q(bus_ok)
    );

    // Answer requests that meet a bus reset with an error, so the host port
    // never waits for an access that the reset has dropped.
    always_ff @(posedge bus_clk or negedge por_n) begin
        if (!por_n) begin
            request_seen  <= 1'b0;
            answer_toggle <= 1'b0;
            busy          <= 1'b0;
            host_start    <= 1'b0;
            host_write    <= 1'b0;
            host_addr     <= '0;
            host_wdata    <= '0;
            result_data   <= '0;
            result_error  <= 1'b0;
        end else begin
            host_start <= 1'b0;

            if (!bus_ok) begin
                request_seen  <= request_at_bus;
                answer_toggle <= request_at_bus;
                busy          <= 1'b0;
                result_data   <= ERROR_DATA;
                result_error  <= 1'b1;
            end else if (!busy && request_at_bus != request_seen) begin
                request_seen <= request_at_bus;
                busy         <= 1'b1;
                host_start   <= 1'b1;
                host_write   <= hold_write;
                host_addr    <= hold_addr;
                host_wdata   <= hold_wdata;
            end else if (busy && host_done) begin
                busy          <= 1'b0;
                result_data   <= host_rdata;
                result_error  <= host_error;
                answer_toggle <= request_seen;
            end
        end
    end

endmodule
