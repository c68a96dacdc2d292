module sarp_clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
