// Event counter read in another domain

module mac_event_counter #(
    parameter int WIDTH = 32
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             event_pulse,

    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             source_in_reset,
    output logic [WIDTH-1:0] count
);

    logic [WIDTH-1:0] binary, gray, gray_at_read, decoded;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            binary <= '0;
            gray   <= '0;
        end else if (event_pulse) begin
            binary <= binary + 1'b1;
            gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
        end
    end

    // The count passes one flop more than the synchronized reset level that
    // source_in_reset must carry, so the jump to zero at a source reset is
    // hidden behind it.
    sync_bits #(.WIDTH(WIDTH), .STAGES(3)) sync_count (
        .clk(read_clk), .rst_n(read_rst_n), .d(gray), .q(gray_at_read)
    );

    // Decode every bit as its own reduction, so that synthesis builds a tree
    // instead of a chain through all the higher bits
    always_comb begin
        for (int i = 0; i < WIDTH; i++) decoded[i] = ^(gray_at_read >> i);
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) count <= '0;
        else             count <= source_in_reset ? '0 : decoded;
    end

endmodule
