// Register view with two loops of the same text
module view (
    input  logic [7:0]  status [2],
    input  logic [15:0] metric [2],
    output logic [15:0] word [6]
);

    always_comb begin
        for (int n = 0; n < 6; n++) word[n] = '0;
        for (int i = 0; i < 2; i++) begin
            word[i] = {8'b0, status[i]};
        end
        word[2] = 16'hA5A5;
        for (int i = 0; i < 2; i++) begin
            word[3 + i] = metric[i];
        end
    end

endmodule
