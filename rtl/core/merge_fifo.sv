// Link byte FIFO

module merge_fifo #(
    parameter int WIDTH = 9,
    parameter int DEPTH = 4096,
    localparam int AW = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [AW:0]      free,

    input  logic             read,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    logic [WIDTH-1:0] memory [DEPTH];
    logic [AW-1:0]    write_pointer;
    logic [AW-1:0]    read_pointer;
    logic [AW:0]      stored;

    // Read the memory into its output register, then move the word to the
    // head register. The memory output is slow, so the head register keeps it
    // out of the read decision.
    logic             memory_valid;
    logic [WIDTH-1:0] memory_data;
    logic             move;
    logic             fetch;

    assign move  = memory_valid && (!head_valid || read);
    assign fetch = (stored != '0) && (!memory_valid || move);

    always_ff @(posedge clk) begin
        if (write) memory[write_pointer] <= write_data;
        if (fetch) memory_data <= memory[read_pointer];
        if (move) head_data <= memory_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
            memory_valid  <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            if (write) write_pointer <= write_pointer + 1'b1;
            if (fetch) read_pointer <= read_pointer + 1'b1;
            stored <= stored + (AW+1)'(write) - (AW+1)'(fetch);
            if (fetch) memory_valid <= 1'b1;
            else if (move) memory_valid <= 1'b0;
            if (move) head_valid <= 1'b1;
            else if (read) head_valid <= 1'b0;
        end
    end

    assign free = (AW+1)'(DEPTH) - stored;

endmodule
