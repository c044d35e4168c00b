// Script memory port proof stubs
module d2dx_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule

module d2dx_sram_256x64 (input logic clk, input logic enable, input logic write, input logic [7:0] addr, input logic [63:0] wdata, output logic [63:0] rdata);
  (* anyseq *) logic [63:0] free_data;
  assign rdata = free_data;
endmodule
