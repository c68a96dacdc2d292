module sarp_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      period_ps,
  input  logic        img_valid,
  output logic        img_ready,
  input  logic [63:0] img_data,
  input  logic        img_last,
  input  logic [5:0]  img_exponent
);

  localparam longint PHASE_PS = 1000;

  function automatic longint core_edge();
    return (longint'($realtime / 1ps) - PHASE_PS) / period_ps;
  endfunction

  sarp_tb_case expected [$];
  int          beat = 0;
  int          images_done = 0;
  longint      first_beat [$];
  longint      last_beat [$];
  int          errors = 0;
  int          mismatches = 0;

  // back-pressure: percentage of cycles with img_ready high, or held low
  int          ready_percent = 100;
  bit          hold = 1'b0;

  // edges with img_valid high and img_ready low since the previous image ended, up to the last beat of row 0,
  // for each image
  int          ready_low = 0;
  int          row0_ready_low [$];

  // rst_n as sampled by the latest edges, newest in bit 0
  logic [3:0]  sampled = '1;
  bit          held = 1'b0;

  bit          judged = 1'b0;
  logic        stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic        stalled_last = 1'b0;
  logic [5:0]  stalled_exponent = '0;

  initial img_ready = 1'b0;

  function automatic void fail(input string message);
    if (errors < 12)
      $display("BENCH FAIL image: %s (cycle %0d)", message, core_edge());
    errors++;
  endfunction

  // forget the image being read, which a core reset loses
  function automatic void flush();
    if (expected.size() > 0 && beat > 0)
      void'(expected.pop_front());
    beat = 0;
    stalled = 1'b0;
  endfunction

  function automatic void expect_image(input sarp_tb_case source);
    expected.push_back(source);
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  always @(posedge clk) begin
    img_ready <= !hold && ($urandom_range(99) < 32'(ready_percent));
  end

  // The reader takes its reset state just after the second edge that samples rst_n low and leaves it at the
  // third edge that samples it high, so a beat can still transfer at the two edges after the assertion.
  always @(posedge clk) begin
    sampled = {sampled[2:0], rst_n};
    held = !sampled[2] || !sampled[3];
    if (held) begin
      judged = 1'b1;
      if (img_valid)
        fail("img_valid high while the core domain is in reset");
      flush();
      stalled <= 1'b0;
      ready_low = 0;
    end else if (judged) begin

      // a held beat stays until it transfers
      if (stalled) begin
        if (!img_valid)
          fail("img_valid fell without a transfer");
        else if (img_data != stalled_data || img_last != stalled_last || img_exponent != stalled_exponent)
          fail("beat changed while img_ready was low");
      end
      stalled <= img_valid && !img_ready;
      stalled_data <= img_data;
      stalled_last <= img_last;
      stalled_exponent <= img_exponent;

      if (img_valid && !img_ready && beat < 128)
        ready_low++;
      if (img_valid && img_ready)
        take();
    end
  end

  function automatic void take();
    sarp_tb_case source;
    logic        want_last;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected image beat %h", img_data));
      return;
    end
    source = expected[0];
    want_last = (beat == 4095);
    if (img_data != source.image[beat] || img_exponent != source.exponent[beat] || img_last != want_last) begin
      mismatches++;
      fail($sformatf("%s beat %0d (row %0d, word %0d): data %h exponent %0d last %0b, expected %h %0d %0b",
                     source.name, beat, beat / 128, beat % 128, img_data, img_exponent, img_last,
                     source.image[beat], source.exponent[beat], want_last));
    end
    if (beat == 0)
      first_beat.push_back(core_edge());
    beat++;
    if (beat == 128)
      row0_ready_low.push_back(ready_low);
    if (beat == 4096) begin
      void'(expected.pop_front());
      beat = 0;
      ready_low = 0;
      images_done++;
      last_beat.push_back(core_edge());
    end
  endfunction

endmodule
