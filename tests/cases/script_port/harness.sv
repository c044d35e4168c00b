// Script memory port proof
module script_port_proof (
  input logic clk, input logic rst_n, input logic scan_en, input logic script_enable, input logic flit_start,
  input logic script_taken, input logic mem_request, input logic mem_write, input logic [9:0] mem_addr,
  input logic [31:0] mem_wdata
);
  logic started = 1'b0;
  logic [1:0] enable_last;
  d2dx_script u_script (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .script_enable(script_enable), .flit_start(flit_start),
    .script_taken(script_taken), .script_due(), .script_entry(), .script_fired(), .mem_request(mem_request),
    .mem_write(mem_write), .mem_addr(mem_addr), .mem_wdata(mem_wdata), .mem_done(), .mem_error(), .mem_rdata(),
    .status(), .tx_flit_count(), .done_event(), .error_event()
  );
  always_ff @(posedge clk) begin
    started <= 1'b1;
    enable_last <= rst_n ? {u_script.u_ram_b1.enable, u_script.u_ram_b0.enable} : 2'b00;
  end
  always_comb begin
    if (!started) assume (!rst_n);
    if (started && rst_n) assert (!((|enable_last) && (u_script.u_ram_b1.enable || u_script.u_ram_b0.enable)));
  end
endmodule
