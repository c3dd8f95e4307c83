// ADC pin driver
`timescale 1ps / 1ps

module adc_driver #(
  parameter int CHAIN = 0
) (
  output logic [11:0] data,
  output logic        dco,
  output longint      edges
);
  import tb_pkg::*;

  int i_code, q_code;
  int next_i, next_q;
  longint edge_ps, next_ps;
  longint period, half;
  int nominal;
  bit running;

  // Map one sample to the pairs for one DCO phase
  function automatic logic [11:0] lanes(int i_value, int q_value, bit second);
    logic [11:0] i_bits, q_bits, out;
    i_bits = i_value[11:0];
    q_bits = q_value[11:0];
    for (int p = 0; p < 6; p++) begin
      out[p]     = second ? i_bits[2*p]     : i_bits[2*p + 1];
      out[p + 6] = second ? q_bits[2*p]     : q_bits[2*p + 1];
    end
    return out;
  endfunction

  // Wait until an absolute time in ps
  task automatic wait_until(longint when);
    if (when > longint'($time)) #(when - longint'($time));
  endtask

  initial begin
    data = '0;
    dco = 1'b0;
    edges = 0;
    wait (tb_ready);
    nominal = tb_adc_period_ps(CHAIN);
    running = tb_adc_next(CHAIN, i_code, q_code, edge_ps) != 0;

    // Put each bit a quarter period ahead of its edge, so the edge is centred in the eye
    while (running) begin
      running = tb_adc_next(CHAIN, next_i, next_q, next_ps) != 0;
      period = running ? next_ps - edge_ps : longint'(nominal);
      half = (period * 2 > nominal * 3) ? nominal / 2 : period / 2;

      wait_until(edge_ps - half / 2);
      data = lanes(i_code, q_code, 1'b0);
      wait_until(edge_ps);
      dco = 1'b1;
      edges++;
      wait_until(edge_ps + half / 2);
      data = lanes(i_code, q_code, 1'b1);
      wait_until(edge_ps + half);
      dco = 1'b0;

      i_code = next_i;
      q_code = next_q;
      edge_ps = next_ps;
    end
    progress($sformatf("adc%0d samples exhausted after %0d edges", CHAIN, edges));
  end

endmodule
