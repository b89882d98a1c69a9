// Netlist flops with a clock-to-Q delay
`timescale 1ns/1ps

// Delay Q by 10 ps around the kit's model.
// In Icarus a flop behind a clock gate sees its edge a few delta cycles after an ungated flop has
// already changed, and can capture the new value without this delay.
module four_state_dfrbpq_1 (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B
);

  wire q_cell;

  sg13g2_dfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.01 Q = q_cell;

endmodule
