module sarp_tb_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  output logic [143:0] pt_in,
  input  logic [143:0] pt_out
);

  // pt_out shows the word driven three edges earlier (two register stages)
  localparam int DEPTH = 3;

  logic [143:0] sent [DEPTH];
  int           settled = 0;
  bit           armed = 1'b0;
  int           errors = 0;
  longint       checked = 0;

  initial begin
    pt_in = '0;
    for (int i = 0; i < DEPTH; i++)
      sent[i] = '0;
  end

  function automatic void fail(input string message);
    if (errors < 12)
      $display("BENCH FAIL pass-through: %s", message);
    errors++;
  endfunction

  always @(posedge clk) begin
    logic [143:0] word;

    // judge pt_out once a reset has acted, from the second edge of the first reset on, because a
    // register that powers up with its reset already low changes only at an edge in simulation.
    if (!rst_n) begin
      if (armed && pt_out != '0)
        fail("pt_out is not zero while rst_fabric_n is low");
      armed = 1'b1;
      settled = 0;
    end else if (armed) begin
      if (settled < DEPTH + 2) begin
        if (pt_out != '0 && pt_out != sent[DEPTH - 1])
          fail($sformatf("pt_out %h after reset release is neither zero nor the word sent", pt_out));
        settled++;
      end else begin
        checked++;
        if (pt_out != sent[DEPTH - 1])
          fail($sformatf("pt_out %h, expected %h", pt_out, sent[DEPTH - 1]));
      end
    end

    word = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    for (int i = DEPTH - 1; i > 0; i--)
      sent[i] = sent[i - 1];
    sent[0] = word;
    pt_in <= word;
  end

endmodule
