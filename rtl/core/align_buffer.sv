// Symbol buffer of one chain

module align_buffer #(
    parameter int WIDTH = 64,
    parameter int ADDRESS_BITS = 9
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    flush,
    input  logic                    write,
    input  logic [WIDTH-1:0]        write_data,
    input  logic                    pop,
    input  logic                    skip,
    input  logic [ADDRESS_BITS-1:0] skip_count,
    output logic [WIDTH-1:0]        head_data,
    output logic                    head_valid,
    output logic [ADDRESS_BITS:0]   occupancy
);

    logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] write_pointer, read_pointer, read_next;
    logic signed [ADDRESS_BITS+1:0] visible;
    logic written;

    // Advance the head by a pop or a skip
    always_comb begin
        read_next = read_pointer;
        if (flush)
            read_next = '0;
        else if (skip)
            read_next = read_pointer + skip_count;
        else if (pop)
            read_next = read_pointer + 1'b1;
    end

    // Count entries and readable entries in registers to keep the pointers
    // out of the flag logic. An entry becomes readable two cycles after its
    // write, because the read issued in the write cycle returns old contents.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            occupancy <= '0;
            visible <= '0;
            written <= 1'b0;
        end else begin
            read_pointer <= read_next;
            written <= write;
            if (flush) begin
                write_pointer <= ADDRESS_BITS'(write);
                occupancy <= (ADDRESS_BITS + 1)'(write);
                visible <= '0;
            end else begin
                if (write) write_pointer <= write_pointer + 1'b1;
                occupancy <= occupancy + (ADDRESS_BITS + 1)'(write)
                             - (skip ? (ADDRESS_BITS + 1)'(skip_count) : (ADDRESS_BITS + 1)'(pop));
                visible <= visible + (ADDRESS_BITS + 2)'(written)
                           - (skip ? (ADDRESS_BITS + 2)'(skip_count) : (ADDRESS_BITS + 2)'(pop));
            end
        end

    always_ff @(posedge clk)
        if (write) memory[flush ? '0 : write_pointer] <= write_data;

    // The read address is the next head, so head_data always shows the head
    always_ff @(posedge clk) head_data <= memory[read_next];

    assign head_valid = visible > 0;

endmodule
