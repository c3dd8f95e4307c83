// Flat cell map against the installed cell models
`timescale 1ps / 1ps

// One input changes at a time to 0, 1, X or Z, and both forms of the sample
// must then agree on every output, with Z read as X. The two clocks (in[1:0])
// change between 0 and 1 only, because the flat form holds its state when a
// clock passes through X. With +x_start the flat form starts its reset
// flip-flops unknown, and each of those outputs is compared from its first
// agreement on.
module tb_four_state_cells;

  reg  [15:0] in = 16'd0;
  wire [87:0] installed, flat;

  four_state_sample reference (.in(in), .out(installed));
  four_state_sample_flat converted (.in(in), .out(flat));

  // Read Z as X, since a primitive cannot hold Z
  function [87:0] unknown_as_x;
    input [87:0] value;
    integer n;
    begin
      for (n = 0; n < 88; n = n + 1)
        unknown_as_x[n] = value[n] === 1'bz ? 1'bx : value[n];
    end
  endfunction

  integer steps, step, bit_index, pick, mismatches = 0, compares = 0;
  reg x_start, start;
  reg [87:0] compared, installed_x, flat_x;
  reg [1:0] choice;

  initial begin
    if (!$value$plusargs("steps=%d", steps)) steps = 20000;
    x_start = $test$plusargs("x_start");
    compared = x_start ? {16'hFFFF, 8'hFF, 64'd0} : {88{1'b1}};

    // Check the start values. An asynchronous reset that is asserted from
    // the start (inverted, flip-flops 33, 35 and on) gives its value at once.
    #5;
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      start = bit_index % 2 && bit_index >= 32 ? bit_index / 2 % 2 : 1'bx;
      if (x_start && flat[bit_index] !== start) begin
        $display("[%0d ps] .... flip-flop %0d starts at %b, not %b", $time, bit_index, flat[bit_index], start);
        mismatches = mismatches + 1;
      end
    end

    for (step = 0; step < steps; step = step + 1) begin
      // Compare every output that is in step
      installed_x = unknown_as_x(installed);
      flat_x = unknown_as_x(flat);
      for (bit_index = 0; bit_index < 88; bit_index = bit_index + 1) begin
        if (!compared[bit_index] && installed_x[bit_index] === flat_x[bit_index] && flat_x[bit_index] !== 1'bx)
          compared[bit_index] = 1'b1;
        if (compared[bit_index]) begin
          compares = compares + 1;
          if (installed_x[bit_index] !== flat_x[bit_index]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 10)
              $display("[%0d ps] .... output %0d: installed model %b, flat map %b, inputs %b",
                       $time, bit_index, installed[bit_index], flat[bit_index], in);
          end
        end
      end

      // Change one input
      pick = $urandom % 16;
      choice = $urandom % 8 == 0 && pick > 1 ? 2'd2 + $urandom % 2 : $urandom % 2;
      in[pick] = choice == 2'd0 ? 1'b0 : choice == 2'd1 ? 1'b1 : choice == 2'd2 ? 1'bx : 1'bz;
      #5;
    end

    $display("%0s four_state_cells %0d steps, %0d compares, %0d mismatches%0s",
             mismatches == 0 && compares > 0 ? "PASS" : "FAIL", steps, compares, mismatches,
             x_start ? " (flip-flops with a reset start unknown)" : "");
    $finish;
  end

endmodule
