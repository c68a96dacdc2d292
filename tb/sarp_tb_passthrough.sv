module sarp_tb_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  output logic [143:0] pt_in,
  input  logic [143:0] pt_out
);

  // pt_out shows the word driven three edges earlier (two register stages)
  localparam int DEPTH = 3;

  logic [143:0] sent [DEPTH];
  bit           armed = 1'b0;
  bit           cleared;
  int           errors = 0;
  longint       checked = 0;

  // rst_n as sampled by the latest edges, newest in bit 0
  logic [4:0]   sampled = '1;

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

    // A stage takes its reset state just after the second edge that samples rst_n low and leaves it at the
    // third edge that samples it high, so pt_out is 0 where either stage was in reset on the word's way.
    // It is judged once a reset has acted, because both stages power up unknown.
    sampled = {sampled[3:0], rst_n};
    cleared = !sampled[2] || !sampled[3] || !sampled[4];
    if (!sampled[2] || !sampled[3])
      armed = 1'b1;
    if (armed) begin
      if (cleared) begin
        if (pt_out != '0)
          fail($sformatf("pt_out %h is not zero in or just after a fabric reset", pt_out));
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
