// QSPI host model
`timescale 1ps / 1ps

module qspi_host (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);
  import tb_pkg::*;

  logic [3:0] drive_value = '0;
  logic [3:0] drive_enable = '0;
  longint half_period_ps = 10000;
  semaphore lock = new(1);

  assign io[0] = drive_enable[0] ? drive_value[0] : 1'bz;
  assign io[1] = drive_enable[1] ? drive_value[1] : 1'bz;
  assign io[2] = drive_enable[2] ? drive_value[2] : 1'bz;
  assign io[3] = drive_enable[3] ? drive_value[3] : 1'bz;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
  end

  // Shift bits out, one or four per SCK cycle, MSB first
  task automatic send(logic [63:0] value, int bits, bit quad);
    int step = quad ? 4 : 1;
    drive_enable = quad ? 4'b1111 : 4'b0001;
    for (int position = bits - step; position >= 0; position -= step) begin
      if (quad) drive_value = value[position +: 4];
      else drive_value = {3'b000, value[position]};
      #(half_period_ps);
      sck = 1'b1;
      #(half_period_ps);
      sck = 1'b0;
    end
  endtask

  // Release the lines and clock through the turnaround
  task automatic idle_cycles(int cycles);
    drive_enable = '0;
    repeat (cycles) begin
      #(half_period_ps);
      sck = 1'b1;
      #(half_period_ps);
      sck = 1'b0;
    end
  endtask

  // Sample bits on the rising edge, MSB first
  task automatic receive(output logic [63:0] value, input int bits, input bit quad);
    int step = quad ? 4 : 1;
    value = '0;
    drive_enable = '0;
    for (int position = bits - step; position >= 0; position -= step) begin
      #(half_period_ps);
      sck = 1'b1;
      if (quad) value[position +: 4] = io;
      else value[position] = io[1];
      #(half_period_ps);
      sck = 1'b0;
    end
  endtask

  // The first rising edge follows CS# by half a period, the minimum setup at 50 MHz
  task automatic select();
    cs_n = 1'b0;
  endtask

  // Raise CS# a hold time after the last rising edge, then keep it high for the gap
  task automatic deselect(longint hold_ps, longint gap_ps);
    if (hold_ps > half_period_ps) #(hold_ps - half_period_ps);
    drive_enable = '0;
    cs_n = 1'b1;
    #(gap_ps);
  endtask

endmodule
