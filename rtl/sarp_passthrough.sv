module sarp_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  // stage1_q is placed at the west edge, stage2_q at the east edge
  logic [143:0] stage1_q;
  logic [143:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= pt_in;
      stage2_q <= stage1_q;
    end
  end

  assign pt_out = stage2_q;

endmodule
