// Saturating counter step

module cma_counter_step (
  input  logic [15:0] value,
  input  logic        negative,
  output logic [15:0] next
);

  logic [15:0] incremented;
  logic [15:0] decremented;
  logic        at_top;
  logic        at_bottom;

  // Add each weight as a constant step
  // Two constant steps settle faster than one adder with a selected operand,
  // which matters on the slice's path round the macro to din0.
  assign incremented = value + 16'd2;
  assign decremented = value - 16'd1;

  // Find the ends of the signed range from the value alone
  assign at_top = value[15:1] == 15'h3FFF;
  assign at_bottom = value == 16'h8000;

  // Select the step and saturate
  always_comb begin
    if (negative)
      next = at_bottom ? 16'h8000 : decremented;
    else
      next = at_top ? 16'h7FFF : incremented;
  end

endmodule
