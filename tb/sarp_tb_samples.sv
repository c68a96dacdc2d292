module sarp_tb_samples (
  input  logic        clk,
  input  longint      period_ps,
  output logic        smp_valid,
  output logic        smp_start,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  localparam longint PHASE_PS = 1000;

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

  // one pulse of count valid samples from edge at, one every stride edges (stride 0 gives random
  // gaps of 0 to 3 edges). Samples past the 256th carry random data. Returns with the last sample driven.
  task automatic pulse(input sarp_tb_case source, input int row, input int count, input int stride,
                       input longint at, input bit count_done);
    int          gap;
    logic [31:0] word;

    wait_for(at);
    for (int index = 0; index < count; index++) begin
      if (index > 0) begin
        gap = (stride == 0) ? $urandom_range(3) : stride - 1;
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
      latest = core_edge() + 1;
      if (index == 0)
        first_sample.push_back(core_edge() + 1);
      if (index == 255) begin
        last_sample.push_back(core_edge() + 1);
        if (count_done)
          counted.push_back(core_edge() + 1);
      end
      if (index < count - 1)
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
