// ----------------------------------------------------------------------
// block.v  Small netlist for the ECO pin-net check
// ----------------------------------------------------------------------

module eco_block (
  input  clk,
  input  a,
  input  b,
  input  c,
  output q
);

  wire nand_y;
  wire nor_y;
  wire inv_y;
  wire state_n;

  NAND2x1_ASAP7_75t_L   u_nand (.A(a),      .B(b), .Y(nand_y));
  NOR2x1_ASAP7_75t_L    u_nor  (.A(nand_y), .B(c), .Y(nor_y));
  INVx1_ASAP7_75t_L     u_inv  (.A(nor_y),  .Y(inv_y));
  DFFHQNx1_ASAP7_75t_L  u_reg  (.CLK(clk),  .D(inv_y), .QN(state_n));
  INVx2_ASAP7_75t_L     u_out  (.A(state_n), .Y(q));

endmodule
