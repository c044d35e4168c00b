// Sticky event bits with write-one-to-clear

module d2dx_cfg_sticky #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] event_pulse,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic [WIDTH-1:0] clear,
  output logic [WIDTH-1:0] status
);

  // A one-cycle core pulse can fall between two cfg_clk edges, so each pulse is
  // held for one more core cycle and cfg_clk samples the pulse or its copy.
  logic [WIDTH-1:0] event_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_held <= '0;
    end else begin
      event_held <= event_pulse;
    end
  end

  // set wins over a clear in the same cycle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~clear) | event_pulse | event_held;
    end
  end

endmodule
