// Link frame admission

module dfm_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        deliver,
    input  logic [1:0]  locked,
    input  logic        header_done,
    input  logic [1:0]  header_mismatch,
    input  logic [15:0] counter_0,
    input  logic [15:0] counter_1,

    input  logic [1:0]  busy,
    input  logic [1:0]  frame_end,
    input  logic [1:0]  frame_complete,
    input  logic [1:0]  room,

    output logic        start,
    output logic        start_break,
    output logic [15:0] start_counter,
    output logic        cancel,

    output logic        accepted,
    output logic        refused,
    output logic        no_room
);

    logic        continuous;
    logic [15:0] last_counter;

    logic in_lock;
    logic admit;

    assign in_lock = deliver && (locked == 2'b11);
    assign admit   = in_lock && (header_mismatch == 2'b00) && (counter_0 == counter_1) &&
                     (busy == 2'b00) && (room == 2'b11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            continuous    <= 1'b0;
            last_counter  <= '0;
            start         <= 1'b0;
            start_break   <= 1'b0;
            start_counter <= '0;
            cancel        <= 1'b0;
            accepted      <= 1'b0;
            refused       <= 1'b0;
            no_room       <= 1'b0;
        end else begin
            start    <= 1'b0;
            cancel   <= 1'b0;
            accepted <= 1'b0;
            refused  <= 1'b0;
            no_room  <= 1'b0;

            if ((frame_end & ~frame_complete) != 2'b00) continuous <= 1'b0;

            if (header_done) begin
                if (admit) begin
                    start         <= 1'b1;
                    start_break   <= !(continuous && counter_0 == last_counter + 16'd1);
                    start_counter <= counter_0;
                    last_counter  <= counter_0;
                    continuous    <= 1'b1;
                    accepted      <= 1'b1;
                end else begin
                    // A frame still open at the next header never ended whole
                    continuous <= 1'b0;
                    cancel     <= (busy != 2'b00);
                    refused    <= in_lock;
                    no_room    <= in_lock && (room != 2'b11);
                end
            end else if (busy != 2'b00 && !deliver) begin
                cancel <= 1'b1;
            end
        end
    end

endmodule
