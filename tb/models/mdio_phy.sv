// Clause-22 PHY management model
`timescale 1ns / 1ps

module mdio_phy #(
    parameter logic [4:0] ADDRESS = 5'd1,
    parameter real        OUTPUT_DELAY = 100.0,
    parameter real        SETUP = 10.0
) (
    input  wire mdc,
    inout  wire mdio,
    input  wire rst_n
);

    localparam logic [15:0] CONTROL_RESET   = 16'h1140;
    localparam logic [15:0] STATUS_VALUE    = 16'h796D;
    localparam logic [15:0] ID1_VALUE       = 16'h2A5C;
    localparam logic [15:0] ID2_VALUE       = 16'h9C31;
    localparam logic [15:0] ADVERTISE_RESET = 16'h01E1;

    typedef enum int {PREAMBLE, START, OPCODE, PHY, REGISTER, TURNAROUND, DATA} phase_t;

    // Registers 0 and 4 are writable, 1 to 3 read only, the rest read as zero
    logic [15:0] control = CONTROL_RESET;
    logic [15:0] advertise = ADVERTISE_RESET;

    // Frames seen, for the bench
    int unsigned reads = 0;
    int unsigned writes = 0;
    int unsigned errors = 0;
    int unsigned resets = 0;
    int unsigned line_changes = 0;
    logic [4:0]  last_phy;
    logic [4:0]  last_register;
    logic [15:0] last_data;
    bit          last_read;
    real         mdc_period_min = 1.0e9, mdc_period_max = 0.0;
    real         mdc_high_min = 1.0e9, mdc_low_min = 1.0e9;

    // Output driver of the PHY side
    logic drive_enable = 1'b0;
    logic drive_value = 1'b1;
    assign mdio = drive_enable ? drive_value : 1'bz;

    phase_t phase = PREAMBLE;
    int     ones = 0;
    int     count = 0;
    logic [1:0]  opcode;
    logic [4:0]  phy;
    logic [4:0]  register;
    logic [15:0] shift;
    bit     ours;
    bit     master_drives = 1'b1;
    bit     release_pending = 1'b0;
    realtime last_rise = -1.0, last_fall = -1.0, last_change = -1.0;

    function automatic void error(string text);
        errors++;
        if (errors <= 5) $display("[%0d ns] .... mdio phy: %s", $time, text);
    endfunction

    function automatic logic [15:0] read_register(logic [4:0] number);
        case (number)
            5'd0: return control;
            5'd1: return STATUS_VALUE;
            5'd2: return ID1_VALUE;
            5'd3: return ID2_VALUE;
            5'd4: return advertise;
            default: return 16'h0000;
        endcase
    endfunction

    // Drive a bit after the rising edge, as a PHY does
    task automatic drive_after_edge(logic enable, logic value);
        fork
            begin
                #(OUTPUT_DELAY);
                drive_enable = enable;
                drive_value = value;
            end
        join_none
    endtask

    // Measure MDC, the period only inside a frame because MDC may pause between frames
    always @(posedge mdc) begin
        if (last_rise >= 0.0 && phase != PREAMBLE) begin
            if ($realtime - last_rise < mdc_period_min) mdc_period_min = $realtime - last_rise;
            if ($realtime - last_rise > mdc_period_max) mdc_period_max = $realtime - last_rise;
        end
        if (last_fall >= 0.0 && $realtime - last_fall < mdc_low_min) mdc_low_min = $realtime - last_fall;
        last_rise = $realtime;
    end

    always @(negedge mdc) begin
        if (last_rise >= 0.0 && $realtime - last_rise < mdc_high_min) mdc_high_min = $realtime - last_rise;
        last_fall = $realtime;
    end

    // The master drives the line only while MDC is low. Verilator sees the
    // changes of the tristate port only through a plain net.
    wire mdio_level = mdio;
    always @(mdio_level) begin
        last_change = $realtime;
        line_changes++;
    end

    always @(negedge mdc) begin
        if (master_drives && last_rise >= 0.0 && last_change > last_rise && last_change < $realtime)
            error($sformatf("MDIO changed %0.1f ns after a rising MDC edge, while MDC was high", last_change - last_rise));
        if (release_pending) begin
            master_drives = 1'b1;
            release_pending = 1'b0;
        end
    end

    // Decode the frame at every rising edge, reset the registers while the pin is low
    always @(posedge mdc or negedge rst_n) begin
        logic bit_value;
        if (rst_n === 1'b0) begin
            control = CONTROL_RESET;
            advertise = ADVERTISE_RESET;
            resets++;
        end else begin
            bit_value = mdio === 1'b0 ? 1'b0 : 1'b1;
            if (master_drives && last_change >= 0.0 && $realtime - last_change < SETUP)
                error($sformatf("MDIO changed %0.1f ns before a rising MDC edge", $realtime - last_change));
            case (phase)
                PREAMBLE: begin
                    if (bit_value) begin
                        ones++;
                    end else begin
                        if (ones < 32) error($sformatf("start after a preamble of %0d ones", ones));
                        phase = START;
                    end
                end
                START: begin
                    if (!bit_value) error("second start bit is 0");
                    phase = OPCODE;
                    count = 0;
                end
                OPCODE: begin
                    opcode[1 - count] = bit_value;
                    count++;
                    if (count == 2) begin
                        if (opcode != 2'b10 && opcode != 2'b01) error($sformatf("opcode %b", opcode));
                        phase = PHY;
                        count = 0;
                    end
                end
                PHY: begin
                    phy[4 - count] = bit_value;
                    count++;
                    if (count == 5) begin
                        phase = REGISTER;
                        count = 0;
                    end
                end
                REGISTER: begin
                    register[4 - count] = bit_value;
                    count++;
                    if (count == 5) begin
                        phase = TURNAROUND;
                        count = 0;
                        ours = phy == ADDRESS;
                        // The master releases the line for the turnaround of a read
                        if (opcode == 2'b10) master_drives = 1'b0;
                    end
                end
                TURNAROUND: begin
                    if (opcode == 2'b01) begin
                        if (bit_value != (count == 0)) error($sformatf("write turnaround bit %0d is %0d", count, bit_value));
                    end else if (opcode == 2'b10 && count == 0) begin
                        if (!bit_value) error("line driven low in the first turnaround bit of a read");
                        shift = read_register(register);
                        if (ours) drive_after_edge(1'b1, 1'b0);
                    end
                    count++;
                    if (count == 2) begin
                        phase = DATA;
                        count = 0;
                        if (opcode == 2'b10 && ours) drive_after_edge(1'b1, shift[15]);
                    end
                end
                DATA: begin
                    if (opcode == 2'b01) begin
                        shift[15 - count] = bit_value;
                    end else if (opcode == 2'b10 && ours && count < 15) begin
                        drive_after_edge(1'b1, shift[14 - count]);
                    end
                    count++;
                    if (count == 16) begin
                        last_phy = phy;
                        last_register = register;
                        last_read = opcode == 2'b10;
                        if (opcode == 2'b10) begin
                            reads++;
                            last_data = read_register(register);
                            drive_after_edge(1'b0, 1'b1);
                        end else if (opcode == 2'b01) begin
                            writes++;
                            last_data = shift;
                            if (ours && register == 5'd0) control = shift;
                            if (ours && register == 5'd4) advertise = shift;
                        end
                        phase = PREAMBLE;
                        ones = 0;

                        // Hand the line back to the master after the next falling edge
                        if (opcode == 2'b10) release_pending = 1'b1;
                    end
                end
                default: phase = PREAMBLE;
            endcase
        end
    end

endmodule
