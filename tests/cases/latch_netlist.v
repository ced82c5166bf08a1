// Bad input for check_cells: a latch among approved cells
module latch_netlist (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire held;

  sg13g2_dlhq_1 u_hold (
    .D    (d),
    .GATE (enable),
    .Q    (held)
  );

  sg13g2_dfrbp_1 u_flop (
    .CLK     (clk),
    .D       (held),
    .RESET_B (1'b1),
    .Q       (q),
    .Q_N     ()
  );

endmodule
