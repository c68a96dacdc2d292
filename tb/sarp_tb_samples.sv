module sarp_tb_samples (
  input  logic        clk,
  input  longint      period_ps,
  output logic        smp_valid,
  output logic        smp_start,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  localparam longint PHASE_PS = 1000;

  // latest edge of the 256th sample, counted from the start sample
  localparam int PULSE_LENGTH = 600;

  function automatic longint core_edge();
    return (longint'($realtime / 1ps) - PHASE_PS) / period_ps;
  endfunction

  // edges that take the start sample and the 256th sample of every pulse sent
  longint first_sample [$];
  longint last_sample [$];

  // last-sample edges of the pulses that must each give one evt_pulse_done, in order
  longint counted [$];

  // edge that took the latest valid sample
  longint latest = 0;
  int     errors = 0;

  initial begin
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_i = '0;
    smp_q = '0;
  end

  // drivers change their outputs 1 ns after a rising edge, never at the edge itself, so that the slice
  // takes them at the next edge whatever order the simulator runs processes in.
  task automatic step();
    @(posedge clk);
    #1ns;
  endtask

  function automatic void fail(input string message);
    if (errors < 12)
      $display("BENCH FAIL samples: %s (cycle %0d)", message, core_edge());
    errors++;
  endfunction

  // smp_start is driven at random where smp_valid is low, because it must be ignored there
  task automatic drive_idle();
    smp_valid <= 1'b0;
    smp_start <= 1'($urandom);
    smp_i <= 16'($urandom);
    smp_q <= 16'($urandom);
  endtask

  // idle until the edge before at, so that the next sample driven is taken at edge at.
  task automatic wait_for(input longint at);
    step();
    if (core_edge() > at - 1)
      fail($sformatf("sample due at edge %0d comes late", at));
    while (core_edge() < at - 1) begin
      drive_idle();
      step();
    end
  endtask

  task automatic idle_after();
    step();
    drive_idle();
  endtask

  // sample edges and the pulse length check
  function automatic void taken(input int index, input bit count_done);
    latest = core_edge() + 1;
    if (index == 0)
      first_sample.push_back(core_edge() + 1);
    if (index == 255) begin
      last_sample.push_back(core_edge() + 1);
      if (latest - first_sample[$] > PULSE_LENGTH)
        fail($sformatf("256th sample %0d edges after the start sample", latest - first_sample[$]));
      if (count_done)
        counted.push_back(core_edge() + 1);
    end
  endfunction

  // one pulse of count valid samples from edge at, one every stride edges. Stride 0 gives random gaps of 0 to 3
  // edges, shortened where the 256th sample would come later than PULSE_LENGTH edges after the start.
  // Samples past the 256th carry random data. Returns with the last sample driven.
  task automatic pulse(input sarp_tb_case source, input int row, input int count, input int stride,
                       input longint at, input bit count_done);
    int          gap;
    int          spare;
    logic [31:0] word;

    wait_for(at);
    spare = PULSE_LENGTH - 255;
    for (int index = 0; index < count; index++) begin
      if (index > 0) begin
        gap = stride - 1;
        if (stride == 0) begin
          gap = $urandom_range(3);
          if (gap > spare)
            gap = spare;
          spare -= gap;
        end
        repeat (gap) begin
          drive_idle();
          step();
        end
      end
      word = (index < 256 && source != null) ? source.sample(row, index) : $urandom;
      smp_valid <= 1'b1;
      smp_start <= (index == 0);
      smp_i <= word[15:0];
      smp_q <= word[31:16];
      taken(index, count_done);
      if (index < count - 1)
        step();
    end
    idle_after();
  endtask

  // one counted pulse of 256 samples in two unbroken parts, samples 0 to split - 1 taken from edge at and the
  // rest from edge resume on
  task automatic split_pulse(input sarp_tb_case source, input int row, input int split, input longint at,
                             input longint resume);
    logic [31:0] word;

    wait_for(at);
    for (int index = 0; index < 256; index++) begin
      if (index == split) begin
        drive_idle();
        wait_for(resume);
      end
      word = source.sample(row, index);
      smp_valid <= 1'b1;
      smp_start <= (index == 0);
      smp_i <= word[15:0];
      smp_q <= word[31:16];
      taken(index, 1'b1);
      if (index < 255)
        step();
    end
    idle_after();
  endtask

  // a pulse of count unbroken samples from edge at, cut by a start sample of random data at the next edge
  task automatic pulse_and_start(input sarp_tb_case source, input int row, input int count, input longint at);
    logic [31:0] word;

    wait_for(at);
    for (int index = 0; index <= count; index++) begin
      word = (index < count) ? source.sample(row, index) : $urandom;
      smp_valid <= 1'b1;
      smp_start <= (index == 0) || (index == count);
      smp_i <= word[15:0];
      smp_q <= word[31:16];
      latest = core_edge() + 1;
      if (index == 0 || index == count)
        first_sample.push_back(core_edge() + 1);
      if (index == 255)
        last_sample.push_back(core_edge() + 1);
      if (index < count)
        step();
    end
    idle_after();
  endtask

  // one valid sample without smp_start, taken at edge at
  task automatic lone(input longint at);
    wait_for(at);
    smp_valid <= 1'b1;
    smp_start <= 1'b0;
    smp_i <= 16'($urandom);
    smp_q <= 16'($urandom);
    latest = core_edge() + 1;
    idle_after();
  endtask

  // rows first to last of a patch, row first starting at edge at, one pulse every spacing edges.
  // the first counted rows give evt_pulse_done.
  task automatic rows(input sarp_tb_case source, input longint at, input int spacing, input int stride,
                      input int first, input int last, input int counted_rows);
    for (int row = first; row <= last; row++)
      pulse(source, row, 256, stride, at + longint'(row - first) * spacing, row - first < counted_rows);
  endtask

  task automatic patch(input sarp_tb_case source, input longint at, input int spacing, input int stride);
    rows(source, at, spacing, stride, 0, 31, 32);
  endtask

endmodule
