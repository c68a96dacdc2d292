module sarp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic enable_latch;

  // A gate in front of registers with a reset also opens while that reset is asserted, so that they see clock
  // edges in reset as ungated registers do. In simulation an asynchronous reset that is low from time zero acts
  // only at a clock edge.

  // Behaves as sg13g2_slgcp_1, which the synthesis flow puts in place of this latch and gate.
  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_en;
    end
  end

  assign gclk = clk & enable_latch;

endmodule
