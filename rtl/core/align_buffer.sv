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

    // A read that meets a write of its address is undefined in the block
    // RAM, so the memory skips the bypass logic that Yosys would add. Such a
    // read is never used, because an entry becomes readable two cycles after
    // its write and the head is read again in every cycle.
    (* no_rw_check *) logic [WIDTH-1:0] memory [2**ADDRESS_BITS];
    logic [ADDRESS_BITS-1:0] write_pointer, read_pointer, read_next;
    logic [ADDRESS_BITS-1:0] read_after, read_skipped;
    logic signed [ADDRESS_BITS+1:0] visible;
    logic written;

    // Advance the head by a pop or a skip. The address after a pop is kept in
    // a register, so a late pop only selects and never waits for a carry.
    assign read_skipped = read_pointer + skip_count;

    always_comb begin
        read_next = read_pointer;
        if (flush)
            read_next = '0;
        else if (skip)
            read_next = read_skipped;
        else if (pop)
            read_next = read_after;
    end

    // Count entries and readable entries in registers to keep the pointers
    // out of the flag logic. An entry becomes readable two cycles after its
    // write, because the read issued in the write cycle returns old contents.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            read_after <= ADDRESS_BITS'(1);
            occupancy <= '0;
            visible <= '0;
            written <= 1'b0;
        end else begin
            read_pointer <= read_next;
            read_after <= read_next + 1'b1;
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

    logic [ADDRESS_BITS-1:0] write_address;
    assign write_address = flush ? '0 : write_pointer;

    always_ff @(posedge clk)
        if (write) memory[write_address] <= write_data;

    // The read address is the next head, so head_data always shows the head.
    // Simulation inverts a read that meets a write, so any bench fails that
    // uses such a head.
`ifdef VERILATOR
    always_ff @(posedge clk)
        head_data <= (write && write_address == read_next) ? ~memory[read_next] : memory[read_next];
`else
    always_ff @(posedge clk) head_data <= memory[read_next];
`endif

    assign head_valid = visible > 0;

endmodule
