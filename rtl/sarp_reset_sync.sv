module sarp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // The stages have no asynchronous clear. Assertion passes through them like the release, so that every
  // register of the domain, and every SRAM input behind it, changes just after a clock edge.
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // scan drives the reset from the port so that it can hold it inactive
  assign rst_out_n = scan_mode ? rst_in_n : stage2_q;

endmodule
