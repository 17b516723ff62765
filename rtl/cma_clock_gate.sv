// Clock gate wrapper

module cma_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_enable,
  output logic gated_clk
);

  logic open_gate;

  // Open the gate while the domain is in reset
  // Registers behind it then see clock edges during reset, so a register whose
  // reset value was never latched (a simulation that starts with the reset
  // already low) still takes it. Tie reset_n high where a gated register must
  // keep its value through the reset.
  assign open_gate = enable | ~reset_n;

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clk),
    .GATE (open_gate),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
