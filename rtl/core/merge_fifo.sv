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
    output logic             room,

    input  logic [1:0]       read,
    output logic [1:0]       head_valid,
    output logic [WIDTH-1:0] head_data [2]
);

    // Entries alternate between two banks, so the two oldest entries always
    // sit in different banks and both can leave in one clock. read is the
    // number of entries taken from the head (0, 1 or 2).
    localparam int BANK_DEPTH = DEPTH / 2;
    localparam int BW = AW - 1;

    logic             write_bank;
    logic             read_bank;
    logic [1:0]       bank_read;
    logic [1:0]       bank_head_valid;
    logic [WIDTH-1:0] bank_head_data [2];
    logic [AW-1:0]    bank_stored [2];

    // Pop the oldest bank first
    always_comb begin
        bank_read = 2'b00;
        if (read != 2'd0) bank_read[read_bank] = 1'b1;
        if (read == 2'd2) bank_read[!read_bank] = 1'b1;
    end

    assign head_valid[0] = bank_head_valid[read_bank];
    assign head_valid[1] = bank_head_valid[read_bank] && bank_head_valid[!read_bank];
    assign head_data[0]  = bank_head_data[read_bank];
    assign head_data[1]  = bank_head_data[!read_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            read_bank  <= 1'b0;
        end else begin
            if (write) write_bank <= !write_bank;
            if (read == 2'd1) read_bank <= !read_bank;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : bank
        logic [WIDTH-1:0] memory [BANK_DEPTH];
        logic [BW-1:0]    write_pointer;
        logic [BW-1:0]    read_pointer;
        logic             bank_write;

        // Read the memory into its output register, then move the word to
        // the head register. The memory output is slow, so the head register
        // keeps it out of the read decision.
        logic             memory_valid;
        logic [WIDTH-1:0] memory_data;
        logic             move;
        logic             fetch;

        assign bank_write = write && (write_bank == 1'(b));
        assign move  = memory_valid && (!bank_head_valid[b] || bank_read[b]);
        assign fetch = (bank_stored[b] != '0) && (!memory_valid || move);

        always_ff @(posedge clk) begin
            if (bank_write) memory[write_pointer] <= write_data;
            if (fetch) memory_data <= memory[read_pointer];
            if (move) bank_head_data[b] <= memory_data;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_pointer      <= '0;
                read_pointer       <= '0;
                bank_stored[b]     <= '0;
                memory_valid       <= 1'b0;
                bank_head_valid[b] <= 1'b0;
            end else begin
                if (bank_write) write_pointer <= write_pointer + 1'b1;
                if (fetch) read_pointer <= read_pointer + 1'b1;
                bank_stored[b] <= bank_stored[b] + AW'(bank_write) - AW'(fetch);
                if (fetch) memory_valid <= 1'b1;
                else if (move) memory_valid <= 1'b0;
                if (move) bank_head_valid[b] <= 1'b1;
                else if (bank_read[b]) bank_head_valid[b] <= 1'b0;
            end
        end
    end

    // Count free entries including the fetch and head registers, and flag
    // room for a byte and the end mark. Writes and reads both alternate, so
    // the banks never differ by more than one entry and a free count of two
    // leaves room in each bank. The flag is registered from the next count,
    // so it has the timing of a decode of the count without its carry chains.
    logic [AW:0] free;
    logic [AW:0] free_next;

    assign free_next = free - (AW+1)'(write) + (AW+1)'(bank_read[0]) + (AW+1)'(bank_read[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= (AW+1)'(DEPTH);
            room <= 1'b1;
        end else begin
            free <= free_next;
            room <= free_next >= (AW+1)'(2);
        end
    end

endmodule
