// Register port probe
`timescale 1ps / 1ps

module reg_port_probe #(
  parameter int DOMAIN = 0,
  parameter int MAX_WAIT = 8
) (
  input logic clk,
  input logic rst_n,
  input logic wr,
  input logic rd,
  input logic ack
);
  import tb_pkg::*;

  int cycles_since_release = 0;
  bit first_strobe_seen = 1'b1;
  int pending = 0;
  int waited = 0;
  int reported = 0;

  // Count a handshake fault, report the first few
  function automatic void fault(string text);
    port_faults++;
    reported++;
    if (reported <= 5) $display("[%0t ns] .... %s register %s", $time / 1000, domain_name(DOMAIN), text);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_since_release <= 0;
      first_strobe_seen <= 1'b0;
      pending <= 0;
      waited <= 0;
    end else begin
      cycles_since_release <= cycles_since_release + 1;
      if (cycles_since_release == 0) release_ps[DOMAIN] = $time;
      if ((wr | rd) === 1'b1) strobe_ps[DOMAIN] = $time;

      // Note how soon after release the first strobe came
      if ((wr | rd) === 1'b1 && !first_strobe_seen) begin
        first_strobe_seen <= 1'b1;
        release_strobe_cycles[DOMAIN].push_back(cycles_since_release);
      end

      // Every strobe gets exactly one answer in time
      if (ack === 1'b1 && pending == 0 && (wr | rd) !== 1'b1) begin
        fault("answer without a request");
      end
      if ((wr | rd) === 1'b1) begin
        if (pending != 0 && ack !== 1'b1) begin
          fault("strobe before the last was answered");
        end
        pending <= ack === 1'b1 ? 0 : 1;
        waited <= 0;
      end else if (ack === 1'b1) begin
        pending <= 0;
      end else if (pending != 0) begin
        waited <= waited + 1;
        if (waited == MAX_WAIT) begin
          fault($sformatf("answer missing %0d cycles after the strobe", MAX_WAIT));
        end
      end
    end
  end

  // Flag strobes that reach a domain in reset
  always @(posedge clk) begin
    if (!rst_n && (wr | rd) === 1'b1) begin
      fault("strobe during reset");
    end
  end

endmodule

bind rx_core reg_port_probe #(.DOMAIN(0), .MAX_WAIT(4)) core_register_probe (
  .clk(clk), .rst_n(rst_n), .wr(creg_wr), .rd(creg_rd), .ack(creg_ack)
);
bind mac_top reg_port_probe #(.DOMAIN(1), .MAX_WAIT(8)) eth_register_probe (
  .clk(eth_clk), .rst_n(eth_rst_n), .wr(xreg_wr), .rd(xreg_rd), .ack(xreg_ack)
);
bind capture_top reg_port_probe #(.DOMAIN(2), .MAX_WAIT(8)) sdram_register_probe (
  .clk(sdram_clk), .rst_n(sdram_rst_n), .wr(xreg_wr), .rd(xreg_rd), .ack(xreg_ack)
);

// Register bus dispatch probe
// Counts bus cycles from the first edge at which the bus takes a domain as out
// of reset to the edge at which it decides to send an access into the crossing.
// The start strobe is registered, so the decision lies one bus cycle earlier.
module bus_dispatch_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] target_ok,
  input logic [2:0] start
);
  import tb_pkg::*;

  int cycles_up [3] = '{0, 0, 0};

  always @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      if (rst_n !== 1'b1 || target_ok[t] !== 1'b1) begin
        cycles_up[t] <= 0;
      end else begin
        if (cycles_up[t] == 0) bus_release_ps[t] = $time;
        cycles_up[t] <= cycles_up[t] + 1;
        if (start[t] === 1'b1) begin
          dispatch_ps[t] = $time - 20_000;
          dispatch_cycles[t].push_back(cycles_up[t] - 1);
        end
      end
    end
  end

endmodule

bind shell_regs bus_dispatch_probe register_bus_probe (
  .clk(bus_clk), .rst_n(bus_rst_n), .target_ok(target_ok), .start(xing_start)
);
