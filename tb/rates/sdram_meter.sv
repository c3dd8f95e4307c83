// SDRAM command meter
`timescale 1ps / 1ps

module sdram_meter (
  input logic clk,
  input logic cs_n,
  input logic ras_n,
  input logic cas_n,
  input logic we_n
);

  localparam logic [2:0] WRITE   = 3'b100;
  localparam logic [2:0] ACTIVE  = 3'b011;
  localparam logic [2:0] REFRESH = 3'b001;

  longint writes = 0;
  longint activates = 0;
  longint first_write_ps = -1;
  longint last_write_ps = -1;
  longint refresh_ps[$];

  // Decode the command at the edge that the memory samples
  always @(posedge clk) begin
    logic [2:0] command;
    command = cs_n ? 3'b111 : {ras_n, cas_n, we_n};
    case (command)
      WRITE: begin
        if (first_write_ps < 0) first_write_ps = longint'($time);
        last_write_ps = longint'($time);
        writes++;
      end
      ACTIVE: activates++;
      REFRESH: refresh_ps.push_back(longint'($time));
      default: ;
    endcase
  end

  // Refreshes between the first and the last write, and the longest and
  // shortest gaps that reach into that span
  function automatic void refresh_summary(output longint count, output longint shortest, output longint longest);
    count = 0;
    shortest = 0;
    longest = 0;
    for (int n = 0; n < refresh_ps.size(); n++) begin
      if (refresh_ps[n] >= first_write_ps && refresh_ps[n] <= last_write_ps) count++;
      if (n > 0 && refresh_ps[n] >= first_write_ps && refresh_ps[n - 1] <= last_write_ps) begin
        longint gap = refresh_ps[n] - refresh_ps[n - 1];
        if (gap > longest) longest = gap;
        if (shortest == 0 || gap < shortest) shortest = gap;
      end
    end
  endfunction

endmodule
