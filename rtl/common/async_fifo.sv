// Asynchronous FIFO

module async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 16,
    localparam int AW = $clog2(DEPTH)
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_clear,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic [AW:0]      wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_clear,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty,
    output logic [AW:0]      rd_level
);

    logic [WIDTH-1:0] mem [DEPTH];

    logic [AW:0] wr_bin, wr_gray, wr_bin_next;
    logic [AW:0] rd_bin, rd_gray;
    logic [AW:0] rd_gray_at_wr, wr_gray_at_rd;
    logic [AW:0] rd_bin_at_wr, wr_bin_at_rd;

    function automatic logic [AW:0] to_gray(input logic [AW:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [AW:0] from_gray(input logic [AW:0] value);
        logic [AW:0] result;
        result[AW] = value[AW];
        for (int i = AW - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // Write side
    assign wr_full = (wr_gray == {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]});
    assign wr_bin_next = wr_bin + (AW+1)'(wr_en && !wr_full);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_clear) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= to_gray(wr_bin_next);
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_en && !wr_full) mem[wr_bin[AW-1:0]] <= wr_data;
    end

    sync_bits #(.WIDTH(AW + 1)) sync_rd_pointer (
        .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr)
    );

    assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
    assign wr_level = wr_bin - rd_bin_at_wr;

    // Read side, first word shown ahead. The empty flag and the next pointer
    // are registered for both outcomes of a read, so rd_en only selects and
    // the flag never feeds its own pointer increment.
    logic [AW:0] rd_bin_plus, rd_gray_plus;
    logic        rd_take;
    logic [AW-1:0] rd_address;

    assign rd_take     = rd_en && !rd_empty;
    assign rd_address  = rd_take ? rd_bin_plus[AW-1:0] : rd_bin[AW-1:0];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin       <= '0;
            rd_gray      <= '0;
            rd_bin_plus  <= (AW+1)'(1);
            rd_gray_plus <= (AW+1)'(1);
            rd_empty     <= 1'b1;
        end else if (rd_clear) begin
            rd_bin       <= '0;
            rd_gray      <= '0;
            rd_bin_plus  <= (AW+1)'(1);
            rd_gray_plus <= (AW+1)'(1);
            rd_empty     <= 1'b1;
        end else begin
            if (rd_take) begin
                rd_bin       <= rd_bin_plus;
                rd_gray      <= rd_gray_plus;
                rd_bin_plus  <= rd_bin_plus + (AW+1)'(1);
                rd_gray_plus <= to_gray(rd_bin_plus + (AW+1)'(1));
            end
            rd_empty <= rd_take ? rd_gray_plus == wr_gray_at_rd : rd_gray == wr_gray_at_rd;
        end
    end

    // Read the next slot every cycle. A word written while the FIFO looks
    // empty is read again before the write pointer reaches this side.
    always_ff @(posedge rd_clk) begin
        rd_data <= mem[rd_address];
    end

    sync_bits #(.WIDTH(AW + 1)) sync_wr_pointer (
        .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
    );

    assign wr_bin_at_rd = from_gray(wr_gray_at_rd);
    assign rd_level = wr_bin_at_rd - rd_bin;

endmodule
