module sarp_tb;

  // clocks: first rising edges at unrelated phases
  localparam longint CORE_PHASE_PS = 1000;
  localparam longint FABRIC_PS = 6666;
  localparam longint FABRIC_PHASE_PS = 2345;
  localparam longint RING_PS = 40000;
  localparam longint RING_PHASE_PS = 13579;

  // minimum reset lengths
  localparam longint CORE_RESET_PS = 160000;
  localparam longint RING_RESET_PS = 80000;
  localparam longint FABRIC_RESET_PS = 13333;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] ERROR_CLEAR = 7'h02;
  localparam logic [6:0] SCRATCH = 7'h03;
  localparam logic [6:0] REF_ADDR = 7'h04;
  localparam logic [6:0] REF_DATA = 7'h05;
  localparam logic [6:0] IDLE_LIMIT = 7'h06;
  localparam logic [63:0] ID_VALUE = 64'h5341_5250_0000_0001;

  // STATUS causes, as bits [11:8]
  localparam logic [3:0] PATCH_DROPPED = 4'b0001;
  localparam logic [3:0] QUEUE_OVERFLOW = 4'b0010;
  localparam logic [3:0] FRAMING = 4'b0100;
  localparam logic [3:0] FRAME_ERROR = 4'b1000;

  // pulse and patch timing
  localparam int PULSE_SPACING = 1300;
  localparam int PATCH_SPACING = 80000;
  localparam int PATCH_IDLE = 4096;
  localparam int GAP = (sarp_pkg::TWIDDLE_MULTIPLIERS == 3) ? 16200 : 22100;
  localparam int IDLE_PENDING = 32;
  localparam int RANGE_BOUND = 2400 / sarp_pkg::TWIDDLE_MULTIPLIERS;
  localparam int AZIMUTH_BOUND = 72000 / sarp_pkg::TWIDDLE_MULTIPLIERS;
  localparam int BUSY_PENDING = 1000;

  // ring cycles from a reset release until STATUS is fresh: a ring reset, and a core reset with a word in flight
  localparam int RING_SETTLE = 16;
  localparam int CORE_SETTLE = 20 + IDLE_PENDING;

  real    period_ns = 8.695;
  longint core_ps = 8695;
  string  test = "workload";

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rst_ring_n = 1'b1;

  logic         smp_valid;
  logic         smp_start;
  logic [15:0]  smp_i;
  logic [15:0]  smp_q;
  logic         img_valid;
  logic         img_ready;
  logic [63:0]  img_data;
  logic         img_last;
  logic [5:0]   img_exponent;
  logic         evt_pulse_done;
  logic         evt_error;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [143:0] pt_in;
  logic [143:0] pt_out;
  logic [7:0]   scan_out;

  int     errors = 0;

  // IDLE_LIMIT as the core uses it
  int     idle_edges = PATCH_IDLE;

  sarp_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .img_valid      (img_valid),
    .img_ready      (img_ready),
    .img_data       (img_data),
    .img_last       (img_last),
    .img_exponent   (img_exponent),
    .evt_pulse_done (evt_pulse_done),
    .evt_error      (evt_error),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  sarp_tb_samples samples (
    .clk       (clk_core),
    .period_ps (core_ps),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_i     (smp_i),
    .smp_q     (smp_q)
  );

  sarp_tb_sink sink (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .period_ps    (core_ps),
    .img_valid    (img_valid),
    .img_ready    (img_ready),
    .img_data     (img_data),
    .img_last     (img_last),
    .img_exponent (img_exponent)
  );

  sarp_tb_ring ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  sarp_tb_passthrough passthrough (
    .clk    (clk_fabric),
    .rst_n  (rst_fabric_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // clock generation
  initial begin
    longint high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    core_ps = longint'(period_ns * 1000.0);
    high_ps = core_ps / 2;
    #(CORE_PHASE_PS * 1ps);
    forever begin
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
      #((core_ps - high_ps) * 1ps);
    end
  end

  initial begin
    #(FABRIC_PHASE_PS * 1ps);
    forever begin
      clk_fabric = 1'b1;
      #((FABRIC_PS / 2) * 1ps);
      clk_fabric = 1'b0;
      #((FABRIC_PS - FABRIC_PS / 2) * 1ps);
    end
  end

  initial begin
    #(RING_PHASE_PS * 1ps);
    forever begin
      clk_ring = 1'b1;
      #((RING_PS / 2) * 1ps);
      clk_ring = 1'b0;
      #((RING_PS / 2) * 1ps);
    end
  end

  function automatic void fail(input string message);
    if (errors < 12)
      $display("BENCH FAIL %s (cycle %0d)", message, core_edge());
    errors++;
  endfunction

  function automatic void note(input string message);
    $display("cycle %0d: %s", core_edge(), message);
  endfunction

  // event monitor
  longint pulse_done [$];
  longint error_rise [$];
  bit     core_judged = 1'b0;
  bit     core_held = 1'b0;
  bit     error_allowed = 1'b0;
  logic   pulse_done_q = 1'b0;
  logic   error_q = 1'b0;
  // rst_core_n as sampled by the latest edges, newest in bit 0
  logic [3:0] core_sampled = '1;
  // edge R1 of the latest core reset release, and the ring edge after the latest release of any reset
  longint core_released = 0;
  longint released_ring = 0;

  // The core domain takes its reset state just after the second edge that samples rst_core_n low and leaves
  // it at the third edge that samples it high, so its outputs show the reset state two and three edges after
  // a low sample.
  always @(posedge clk_core) begin
    core_sampled = {core_sampled[2:0], rst_core_n};
    core_held = !core_sampled[2] || !core_sampled[3];
    if (core_held) begin
      core_judged = 1'b1;
      if (evt_pulse_done || evt_error)
        fail("evt_pulse_done or evt_error high while the core domain is in reset");
    end else if (core_judged) begin
      if (evt_pulse_done) begin
        if (pulse_done_q)
          fail("evt_pulse_done high for two cycles");
        pulse_done.push_back(core_edge() - 1);
      end
      if (evt_error && !error_q) begin
        error_rise.push_back(core_edge());
        if (!error_allowed)
          fail("evt_error rose where no error cause was expected");
      end
    end
    pulse_done_q <= evt_pulse_done && !core_held;
    error_q <= evt_error && !core_held;
  end

  // reset control, kept off every rising clock edge so that edge R1 is exact
  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // index of the latest rising clk_core edge, counted from time alone so that every process agrees on it
  function automatic longint core_edge();
    return (now_ps() - CORE_PHASE_PS) / core_ps;
  endfunction

  function automatic bit on_edge(input longint t);
    return ((t - CORE_PHASE_PS) % core_ps == 0) || ((t - FABRIC_PHASE_PS) % FABRIC_PS == 0)
        || ((t - RING_PHASE_PS) % RING_PS == 0);
  endfunction

  task automatic step_off_edges();
    while (on_edge(now_ps()))
      #1ps;
  endtask

  // assert the selected resets now and release each after its own length.
  task automatic reset_pulse(input bit core, input bit ring_domain, input bit fabric, input longint core_length,
                             input longint ring_length, input longint fabric_length);
    step_off_edges();
    if (core)
      rst_core_n = 1'b0;
    if (ring_domain) begin
      rst_ring_n = 1'b0;
      idle_edges = PATCH_IDLE;
    end
    if (fabric)
      rst_fabric_n = 1'b0;
    fork
      if (core) begin
        #(core_length * 1ps);
        step_off_edges();
        rst_core_n = 1'b1;
        core_released = core_edge() + 1;
        released_ring = ring.now_edge() + 1;
      end
      if (ring_domain) begin
        #(ring_length * 1ps);
        step_off_edges();
        rst_ring_n = 1'b1;
        released_ring = ring.now_edge() + 1;
      end
      if (fabric) begin
        #(fabric_length * 1ps);
        step_off_edges();
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset(input longint length);
    reset_pulse(1'b1, 1'b0, 1'b0, length, 0, 0);
  endtask

  task automatic ring_reset(input longint length);
    reset_pulse(1'b0, 1'b1, 1'b0, 0, length, 0);
  endtask

  task automatic fabric_reset(input longint length);
    reset_pulse(1'b0, 1'b0, 1'b1, 0, 0, length);
  endtask

  task automatic core_cycles(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input longint count);
    repeat (count) @(posedge clk_ring);
  endtask

  // status over the ring
  task automatic read_status(output logic [63:0] value);
    ring.read_register(STATUS, value);
  endtask

  // check the causes and the error bit, and the counters where given (-1 skips them).
  task automatic check_status(input string when, input logic [3:0] causes, input int pulses, input int patches);
    logic [63:0] value;

    ring_cycles(21);
    read_status(value);
    if (value[11:8] != causes || value[1] != (causes != 0))
      fail($sformatf("%s: STATUS causes %b error %b, expected %b", when, value[11:8], value[1], causes));
    if (value[1] != evt_error)
      fail($sformatf("%s: STATUS error %b but evt_error %b", when, value[1], evt_error));
    if (pulses >= 0 && value[31:16] != 16'(pulses))
      fail($sformatf("%s: STATUS pulses done %0d, expected %0d", when, value[31:16], pulses));
    if (patches >= 0 && value[47:32] != 16'(patches))
      fail($sformatf("%s: STATUS patches done %0d, expected %0d", when, value[47:32], patches));
    if (value[63:48] != 0 || value[15:12] != 0 || value[7:2] != 0)
      fail($sformatf("%s: STATUS unused bits set in %h", when, value));
  endtask

  // A cause from the sample input shows on evt_error three edges after the edge that shows it.
  task automatic expect_error_rise(input string when, input longint mark);
    int seen;

    while (core_edge() < mark + 4)
      @(posedge clk_core);
    seen = 0;
    foreach (error_rise[i])
      if (error_rise[i] == mark + 3)
        seen++;
    if (seen != 1)
      fail($sformatf("%s: evt_error not sampled high first at edge %0d (rises at %p)", when, mark + 3, error_rise));
  endtask

  task automatic clear_errors(input string when, input logic [3:0] causes);
    longint written;

    ring.write_register(ERROR_CLEAR, {52'd0, causes, 8'd0});
    written = ring.end_edge;
    while (ring.now_edge() < written + 4)
      @(posedge clk_ring);
    if (evt_error)
      fail($sformatf("%s: evt_error still high 4 ring cycles after ERROR_CLEAR", when));
  endtask

  task automatic wait_images(input int count, input longint limit);
    longint start;

    start = core_edge();
    while (sink.images_done < count && core_edge() - start < limit)
      @(posedge clk_core);
    if (sink.images_done < count)
      fail($sformatf("%0d of %0d images after %0d cycles", sink.images_done, count, limit));
  endtask

  task automatic wait_beats(input int count);
    while (sink.beat < count)
      @(posedge clk_core);
  endtask

  // resets are asserted before the first clock edge, so that no logic runs from its power-up state.
  task automatic power_up();
    #1ps;
    reset_pulse(1'b1, 1'b1, 1'b1, 4 * CORE_RESET_PS, 4 * RING_RESET_PS + 7777, 4 * FABRIC_RESET_PS + 555);
    ring_cycles(4);
  endtask

  task automatic check_id();
    logic [63:0] value;

    ring.read_register(ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
  endtask

  task automatic download(input sarp_tb_case source);
    int longest;

    ring.download(source, 0, 384, IDLE_PENDING, longest);
    $display("reference %s downloaded, longest pending %0d ring cycles", source.name, longest);
  endtask

  // earliest patch start: IDLE_LIMIT idle edges after the last sample, or from edge R2 of the last core reset on
  function automatic longint patch_at();
    longint at;

    at = samples.latest + idle_edges + 1;
    if (core_released + idle_edges + 1 > at)
      at = core_released + idle_edges + 1;
    if (core_edge() + 16 > at)
      at = core_edge() + 16;
    return at;
  endfunction

  // pair every counted pulse with its evt_pulse_done and return the worst latency.
  function automatic longint check_range();
    longint worst;
    longint latency;

    worst = 0;
    if (pulse_done.size() != samples.counted.size())
      fail($sformatf("%0d evt_pulse_done for %0d pulses", pulse_done.size(), samples.counted.size()));
    for (int i = 0; i < pulse_done.size() && i < samples.counted.size(); i++) begin
      latency = pulse_done[i] - samples.counted[i];
      if (latency <= 0 || latency > RANGE_BOUND)
        fail($sformatf("pulse %0d done %0d cycles after its last sample", i, latency));
      if (latency > worst)
        worst = latency;
    end
    return worst;
  endfunction

  function automatic void same_reference(input sarp_tb_case first, input sarp_tb_case second);
    foreach (first.reference[i])
      if (first.reference[i] != second.reference[i]) begin
        fail($sformatf("cases %s and %s differ in reference word %0d", first.name, second.name, i));
        return;
      end
  endfunction

  task automatic run(input string name);
    if (name != "reset_min")
      power_up();
    case (name)
      "workload": run_workload();
      "framing": run_framing();
      "limit": run_limit();
      "stalls": run_stalls();
      "references": run_references();
      "switch": run_switch();
      "resets": run_resets();
      "reset_min": run_reset_min();
      "ring": run_ring();
      "idle_limit": run_idle_limit();
      "gap": run_gap();
      "drops": run_drops();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  // sustained workload: two patches 80,000 cycles apart, pulses 1,300 cycles apart, sink always ready
  task automatic run_workload();
    sarp_tb_case first;
    sarp_tb_case second;
    longint      start;
    longint      range_worst;
    longint      azimuth_worst;
    longint      latency;

    first = new("random");
    second = new("random");
    same_reference(first, second);
    check_id();
    download(first);
    check_status("before the workload", 4'b0000, 0, 0);

    sink.expect_image(first);
    sink.expect_image(second);
    start = patch_at();
    samples.patch(first, start, PULSE_SPACING, 1);
    samples.patch(second, start + PATCH_SPACING, PULSE_SPACING, 1);
    wait_images(2, AZIMUTH_BOUND + 1000);

    range_worst = check_range();
    azimuth_worst = 0;
    for (int k = 0; k < 2 && pulse_done.size() == 64 && sink.last_beat.size() == 2; k++) begin
      latency = sink.last_beat[k] - pulse_done[32 * k + 31];
      if (latency > azimuth_worst)
        azimuth_worst = latency;
    end
    if (azimuth_worst > AZIMUTH_BOUND)
      fail($sformatf("azimuth pass and readout take %0d cycles", azimuth_worst));
    check_status("after the workload", 4'b0000, 64, 2);

    $display("FIGURE range_cycles %0d", range_worst);
    $display("FIGURE azimuth_cycles %0d", azimuth_worst);
    $display("FIGURE multipliers %0d", sarp_pkg::TWIDDLE_MULTIPLIERS);
  endtask

  // sparse pulses up to the pulse length limit and long pulses at the 1,300-cycle spacing, an incomplete patch,
  // a short pulse, a start after 4,095 idle edges and a 33rd start
  task automatic run_framing();
    sarp_tb_case first;
    sarp_tb_case second;
    longint      at;
    longint      last;

    first = new("random");
    second = new("point_targets");
    download(first);

    // an incomplete patch is dropped at its 4,096th idle edge, and a start right after it begins a patch
    error_allowed = 1'b1;
    samples.rows(second, patch_at(), PULSE_SPACING, 1, 0, 4, 5);
    last = samples.latest;
    at = last + PATCH_IDLE + 1;
    sink.expect_image(first);
    sink.ready_percent = 70;
    fork
      begin
        for (int row = 0; row < 32; row++) begin
          // one sample in two, random gaps, and a start sample with the rest ending at the limit
          case (row % 4)
            0: samples.pulse(first, row, 256, 2, at + row * PULSE_SPACING, 1'b1);
            1: samples.pulse(first, row, 256, 0, at + row * PULSE_SPACING, 1'b1);
            2: samples.split_pulse(first, row, 1, at + row * PULSE_SPACING,
                                   at + row * PULSE_SPACING + samples.PULSE_LENGTH - 254);
            default: samples.pulse(first, row, 256 + 300, 1, at + row * PULSE_SPACING, 1'b1);
          endcase
        end
      end
      begin
        expect_error_rise("incomplete patch", last + PATCH_IDLE);
        check_status("incomplete patch", FRAMING, 5, 0);
        clear_errors("incomplete patch", FRAMING);
        error_allowed = 1'b0;
      end
    join
    wait_images(1, AZIMUTH_BOUND + 20000);
    sink.ready_percent = 100;

    // short pulse: row 7 has 200 samples, so the start of row 8 is a framing error
    error_allowed = 1'b1;
    at = patch_at();
    fork
      begin
        samples.rows(second, at, PULSE_SPACING, 1, 0, 6, 7);
        samples.pulse(second, 7, 200, 1, at + 7 * PULSE_SPACING, 1'b0);
        samples.rows(second, at + 8 * PULSE_SPACING, PULSE_SPACING, 1, 8, 10, 0);
      end
      expect_error_rise("short pulse", at + 8 * PULSE_SPACING);
    join
    check_status("short pulse", FRAMING, 44, 1);
    clear_errors("short pulse", FRAMING);
    error_allowed = 1'b0;

    // 4,095 idle edges do not make a patch start; 4,096 do
    samples.pulse(second, 0, 256, 1, samples.latest + PATCH_IDLE, 1'b0);
    at = samples.latest + PATCH_IDLE + 1;
    sink.expect_image(first);
    fork
      begin
        samples.patch(first, at, PULSE_SPACING, 1);
        error_allowed = 1'b1;
        samples.pulse(second, 0, 256, 1, at + 32 * PULSE_SPACING, 1'b0);
      end
      expect_error_rise("33rd start", at + 32 * PULSE_SPACING);
    join
    wait_images(2, AZIMUTH_BOUND + 1000);
    check_status("33rd start", FRAMING, 76, 2);
    clear_errors("33rd start", FRAMING);
    void'(check_range());
  endtask

  // a patch at the operating limit, one inside it, and an unread row held by img_ready
  task automatic run_limit();
    sarp_tb_case first;
    sarp_tb_case second;
    longint      at;
    longint      last;

    first = new("random");
    second = new("random");
    same_reference(first, second);
    download(first);

    sink.expect_image(first);
    samples.patch(first, patch_at(), PULSE_SPACING, 1);
    last = samples.latest;

    // at the limit: row 0 of the image has just been read
    while (sink.images_done == 0 && sink.beat < 128)
      @(posedge clk_core);
    at = core_edge() + 2;
    $display("next patch starts %0d cycles after the last sample", at - last);
    sink.expect_image(second);
    samples.patch(second, at, PULSE_SPACING, 1);

    // inside the limit: fewer than 123 beats of the image are out
    while (sink.images_done < 1 || sink.beat < 64)
      @(posedge clk_core);
    error_allowed = 1'b1;
    at = core_edge() + 2;
    fork
      samples.rows(first, at, PULSE_SPACING, 1, 0, 2, 0);
      begin
        expect_error_rise("patch inside the limit", at);
        check_status("patch inside the limit", PATCH_DROPPED, 64, 2);
        clear_errors("patch inside the limit", PATCH_DROPPED);
      end
      begin
        wait_beats(3 * 128 + 10);
        sink.hold = 1'b1;
      end
    join

    // rows 0 to 2 of the image are read and row 3 is not, so the next patch is dropped at its row 3
    at = samples.latest + PATCH_IDLE + 1;
    fork
      samples.rows(second, at, PULSE_SPACING, 1, 0, 5, 3);
      expect_error_rise("unread row", at + 3 * PULSE_SPACING);
    join
    check_status("unread row", PATCH_DROPPED, 67, 2);
    sink.hold = 1'b0;
    wait_images(2, 20000);
    clear_errors("unread row", PATCH_DROPPED);
    error_allowed = 1'b0;

    sink.expect_image(first);
    samples.patch(first, samples.latest + PATCH_IDLE + 1, PULSE_SPACING, 1);
    wait_images(3, AZIMUTH_BOUND + 1000);
    check_status("after the limit run", 4'b0000, 99, 3);
    void'(check_range());
  endtask

  // random and bursty back-pressure on full-scale and all-zero patches
  task automatic run_stalls();
    sarp_tb_case full;
    sarp_tb_case zero;

    // an all-zero patch gives the zero image whatever the references hold
    full = new("full_scale");
    zero = new("zero");
    download(full);

    sink.ready_percent = 50;
    sink.expect_image(full);
    samples.patch(full, patch_at(), PULSE_SPACING, 1);
    while (sink.images_done == 0 && sink.beat < 200)
      @(posedge clk_core);

    // the next patch arrives while the stalled image is read
    sink.expect_image(zero);
    fork
      samples.patch(zero, core_edge() + 2, PULSE_SPACING, 1);
      begin
        wait_images(1, 40000);
        sink.ready_percent = 100;
        while (sink.images_done < 2) begin
          sink.hold = 1'b1;
          core_cycles($urandom_range(1, 300));
          sink.hold = 1'b0;
          core_cycles($urandom_range(1, 100));
        end
      end
    join
    check_status("after the stalls", 4'b0000, 64, 2);
    void'(check_range());
  endtask

  // reference downloads that wait on pending across reference passes, and one that overflows the queue
  task automatic run_references();
    sarp_tb_case units;
    sarp_tb_case scales;
    sarp_tb_case fresh;
    int          longest;
    longint      loaded;
    longint      written;
    int          address;
    bit          held;

    // tones and row_scales share their range reference and differ in the azimuth references
    units = new("tones");
    scales = new("row_scales");
    fresh = new("random");
    for (int i = 0; i < 128; i++)
      if (units.reference[i] != scales.reference[i])
        fail($sformatf("cases %s and %s differ in range reference word %0d", units.name, scales.name, i));
    download(units);

    // the azimuth references of the patch are written while it lands and its range reference passes run
    sink.expect_image(scales);
    fork
      samples.patch(scales, patch_at() + 10000, PULSE_SPACING, 1);
      begin
        ring.download(scales, 128, 256, BUSY_PENDING, longest);
        loaded = core_edge();
        note($sformatf("azimuth references loaded, longest pending %0d ring cycles", longest));
      end
    join
    while (pulse_done.size() < 32)
      @(posedge clk_core);
    if (loaded >= pulse_done[31])
      fail("the azimuth references were still loading when the azimuth pass began");

    // A new range reference across the azimuth reference pass. Once a word waits on that pass, three
    // azimuth words of another set are written without waiting; they must not land before the pass ends.
    for (int i = 381; i < 384; i++)
      if (units.reference[i] == scales.reference[i])
        fail($sformatf("cases %s and %s share azimuth reference word %0d", units.name, scales.name, i));
    held = 1'b0;
    longest = 0;
    ring.write_register(REF_ADDR, 64'd0);
    for (int i = 0; i < 128; i++) begin
      ring.write_register(REF_DATA, 64'(fresh.reference[i]));
      written = ring.end_edge;
      ring.status = 64'd1;
      while (ring.status[0] && ring.now_edge() - written < BUSY_PENDING + 40) begin
        ring.read_register(STATUS, ring.status);
        if (ring.status[0] && !held && ring.now_edge() - written > 2 * IDLE_PENDING) begin
          ring.write_register(REF_ADDR, 64'd381);
          for (int k = 381; k < 384; k++)
            ring.write_register(REF_DATA, 64'(units.reference[k]));
          ring.write_register(REF_ADDR, 64'(i + 1));
          held = 1'b1;
        end
      end
      if (ring.status[0])
        fail($sformatf("pending still set %0d ring cycles after range word %0d", ring.now_edge() - written, i));
      if (ring.now_edge() - written > longest)
        longest = int'(ring.now_edge() - written);
    end
    if (!held)
      fail("no range reference word waited on the azimuth reference pass");
    note($sformatf("range reference loaded, longest pending %0d ring cycles", longest));
    wait_images(1, AZIMUTH_BOUND + 1000);
    ring.download(fresh, 128, 256, IDLE_PENDING, longest);

    // the next patch sees the new set; during its azimuth pass REF_DATA frames ignore pending
    sink.expect_image(fresh);
    fork
      samples.patch(fresh, patch_at(), PULSE_SPACING, 1);
      begin
        while (pulse_done.size() < 64)
          @(posedge clk_core);
        error_allowed = 1'b1;
        ring.write_register(REF_ADDR, 64'd0);
        address = 0;
        while (sink.images_done < 2 && sink.beat == 0) begin
          ring.write_register(REF_DATA, 64'(fresh.reference[address]));
          address++;
          if (address == 384) begin
            ring.write_register(REF_ADDR, 64'd0);
            address = 0;
          end
        end
        ring.wait_clear(ring.now_edge(), BUSY_PENDING);
        check_status("queue overflow", QUEUE_OVERFLOW, 64, -1);
        clear_errors("queue overflow", QUEUE_OVERFLOW);
        error_allowed = 1'b0;
      end
    join
    wait_images(2, AZIMUTH_BOUND + 1000);
    check_status("after the references", 4'b0000, 64, 2);
    void'(check_range());
  endtask

  // The REF_DATA word for an address of F4 group 63 of row R reaches the core about 65 edges after its write
  // starts. SWITCH_WRITE puts it in the middle of the F4 pass of row R, which runs from about 210 to 350 edges after
  // the row's last sample with three multipliers and from about 395 to 555 with two. The engine leaves the store
  // unread in some cycles of that pass, where a queue that ignored the pass would write the word.
  localparam int SWITCH_WRITE = (sarp_pkg::TWIDDLE_MULTIPLIERS == 3) ? 215 : 410;

  task automatic run_switch();
    sarp_tb_case source;
    int          row;
    logic [8:0]  address;
    logic [47:0] word;
    int          waited;

    source = new("range_switch");
    source.read_switch(row, address, word);
    if (row > 30 || address[8:1] != 8'd63 || source.reference[address] == word)
      fail($sformatf("switch after row %0d to word %h at %0d cannot be driven", row, word, address));
    download(source);
    ring.write_register(REF_ADDR, 64'(address));

    sink.expect_image(source);
    fork
      samples.patch(source, patch_at(), PULSE_SPACING, 1);
      begin
        while (samples.last_sample.size() <= row)
          @(posedge clk_core);
        while (core_edge() < samples.last_sample[row] + SWITCH_WRITE)
          @(posedge clk_core);
        ring.write_register(REF_DATA, 64'(word));
        ring.wait_pending(BUSY_PENDING, waited);
        note($sformatf("switch word pending for %0d ring cycles", waited));
      end
    join
    wait_images(1, AZIMUTH_BOUND + 1000);
    check_status("after the switch", 4'b0000, 32, 1);
    void'(check_range());
  endtask

  // hold the ring in reset and release it just before the edge that takes byte 0 of a write.
  task automatic ring_reset_then_write(input logic [6:0] address, input logic [63:0] data);
    step_off_edges();
    rst_ring_n = 1'b0;
    idle_edges = PATCH_IDLE;
    ring_cycles(3);
    ring.eager = 1'b1;
    fork
      ring.write_register(address, data);
      begin
        @(posedge clk_ring);
        #5ns;
        step_off_edges();
        rst_ring_n = 1'b1;
        released_ring = ring.now_edge() + 1;
      end
    join
    ring.eager = 1'b0;
  endtask

  task automatic expect_register(input string when, input logic [6:0] address, input logic [63:0] expected);
    logic [63:0] value;

    ring.read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", when, address, value, expected));
  endtask

  // IDLE_LIMIT reads the core's value through the status copy. A read whose value is taken limit or more ring
  // cycles after edge since must show the value in use.
  task automatic expect_idle_limit(input string when, input longint since, input int limit);
    logic [63:0] value;

    value = ~64'(idle_edges);
    while (value != 64'(idle_edges) && ring.now_edge() < since + limit + 40) begin
      ring.read_register(IDLE_LIMIT, value);
      if (value != 64'(idle_edges) && ring.start_edge + 2 >= since + limit) begin
        fail($sformatf("%s: IDLE_LIMIT reads %0d %0d ring cycles after edge %0d, expected %0d", when, value,
                       ring.start_edge + 2 - since, since, idle_edges));
        return;
      end
    end
  endtask

  // The value crosses to the core in 4 ring cycles and its status copy returns in 16 more. A value below the
  // range bound is raised to it.
  task automatic set_idle_limit(input logic [63:0] value);
    ring.write_register(IDLE_LIMIT, value);
    idle_edges = int'(value[19:0]);
    if (idle_edges < RANGE_BOUND)
      idle_edges = RANGE_BOUND;
    expect_idle_limit($sformatf("write of %h", value), ring.end_edge, 4 + 16);
  endtask

  // assert rst_core_n just after edge mark, for length.
  task automatic core_reset_after(input longint mark, input longint length);
    while (core_edge() < mark)
      @(posedge clk_core);
    #2ns;
    core_reset(length);
  endtask

  // AF1 and AF2 take 16 cycles per column pair with three multipliers and 32 with two, and AF3 then reads the
  // reference store for 4,096 cycles. The whole azimuth pass stalls for at most 1,061 or 318 cycles, so this
  // edge, counted from the last evt_pulse_done of the patch, lies in AF3 about 2,000 cycles from either end.
  localparam int STORE_READ_EDGE = ((sarp_pkg::TWIDDLE_MULTIPLIERS == 3) ? 4096 : 8192) + 2500;

  // Assert rst_core_n 0.3 ns before that edge (edge A1) of the patch that has given done_count evt_pulse_done
  // in all. The reset must still reach the SRAM inputs only just after edge A2.
  task automatic reset_in_store_read(input int done_count);
    longint first_edge;
    longint asserted;

    while (pulse_done.size() < done_count)
      @(posedge clk_core);
    first_edge = pulse_done[done_count - 1] + STORE_READ_EDGE;
    while (core_edge() < first_edge - 1)
      @(posedge clk_core);
    if (sink.beat != 0)
      fail("the image was already being read at the reset in the azimuth reference pass");
    #((CORE_PHASE_PS + first_edge * core_ps - 300 - now_ps()) * 1ps);
    step_off_edges();
    asserted = now_ps();
    core_reset(CORE_RESET_PS);

    // a valid sample at edge R2, which still counts as an idle edge
    samples.lone(core_released + 1);
    note($sformatf("rst_core_n fell %0d ps before edge %0d, %0d cycles after the last evt_pulse_done",
                   CORE_PHASE_PS + first_edge * core_ps - asserted, first_edge, STORE_READ_EDGE));
    ring.wait_clear(released_ring, CORE_SETTLE);
    check_status("after the reset in the azimuth reference pass", 4'b0000, 0, 0);
  endtask

  // each reset alone in mid-traffic, with an access in the first cycle after it ends
  task automatic run_resets();
    sarp_tb_case first;
    sarp_tb_case second;
    longint      at;
    int          longest;

    first = new("random");
    second = new("random");
    same_reference(first, second);

    note("ring reset during a download");
    // a ring reset cuts a REF_DATA frame halfway through the download
    ring.download(first, 0, 200, IDLE_PENDING, longest);
    fork
      ring.write_register(REF_DATA, 64'(first.reference[200]));
      begin
        ring_cycles(5);
        ring_reset(2 * RING_RESET_PS);
      end
    join
    ring_reset_then_write(SCRATCH, 64'h0123_4567_89ab_cdef);
    expect_register("frame in the first cycle after a ring reset", SCRATCH, 64'd0);
    expect_register("after a ring reset", REF_ADDR, 64'd0);
    ring.wait_clear(released_ring, RING_SETTLE);
    ring.download(first, 200, 184, IDLE_PENDING, longest);
    check_status("after the download", 4'b0000, 0, 0);

    note("core reset in pulse 10");
    // core reset inside pulse 10, released just before the edge that takes the start of pulse 11;
    // a ring reset and fabric resets follow while the core runs
    at = patch_at();
    fork
      samples.rows(first, at, PULSE_SPACING, 1, 0, 14, 10);
      begin
        while (core_edge() < at + 10 * PULSE_SPACING + 100)
          @(posedge clk_core);
        #2ns;
        step_off_edges();
        rst_core_n = 1'b0;
        while (core_edge() < at + 11 * PULSE_SPACING - 1)
          @(posedge clk_core);
        #2ns;
        step_off_edges();
        rst_core_n = 1'b1;
        core_released = core_edge() + 1;
        released_ring = ring.now_edge() + 1;
        check_status("after a core reset", 4'b0000, 0, 0);
        ring_reset_then_write(SCRATCH, 64'hfedc_ba98_7654_3210);
        expect_register("frame in the first cycle after a ring reset", SCRATCH, 64'd0);
        ring.wait_clear(released_ring, RING_SETTLE);
      end
      begin
        repeat (20) begin
          core_cycles($urandom_range(50, 500));
          fabric_reset(FABRIC_RESET_PS * $urandom_range(1, 5));
        end
      end
    join

    note("core reset in the first cycle of pulse 20");
    // core reset in the first cycle of pulse 20
    at = patch_at();
    fork
      samples.rows(second, at, PULSE_SPACING, 1, 0, 23, 20);
      core_reset_after(at + 20 * PULSE_SPACING - 1, 2 * CORE_RESET_PS);
    join

    note("core reset while the azimuth pass reads the reference store");
    at = patch_at();
    fork
      samples.patch(first, at, PULSE_SPACING, 1);
      reset_in_store_read(pulse_done.size() + 32);
    join

    note("full patch after the reset in the reference pass");
    // the reference store is intact, and edge R2 and the next IDLE_LIMIT - 1 edges make a patch start
    sink.expect_image(second);
    samples.patch(second, core_released + idle_edges + 1, PULSE_SPACING, 1);
    wait_images(1, AZIMUTH_BOUND + 1000);

    note("core reset in the readout");
    // core reset during the readout, after row 5
    sink.expect_image(second);
    at = patch_at();
    fork
      samples.patch(second, at, PULSE_SPACING, 1);
      begin
        wait_beats(5 * 128 + 60);
        step_off_edges();
        rst_core_n = 1'b0;
        #(CORE_RESET_PS * 1ps);
        step_off_edges();
        rst_core_n = 1'b1;
        core_released = core_edge() + 1;
        released_ring = ring.now_edge() + 1;

        // edge R2 and the next IDLE_LIMIT - 2 edges do not make a patch start
        samples.pulse(null, 0, 256, 1, core_released + idle_edges, 1'b0);
      end
    join

    note("full patch after the resets");
    // the next full patch is correct
    sink.expect_image(first);
    samples.patch(first, patch_at(), PULSE_SPACING, 1);
    wait_images(2, AZIMUTH_BOUND + 1000);
    check_status("after the resets", 4'b0000, 32, 1);
    void'(check_range());
  endtask

  // write one reference word and reset in the given core cycle after the end edge of the frame:
  // kind 0 the core, 1 the ring, 2 both, each at its minimum length.
  task automatic transfer_reset(input sarp_tb_case source, input int kind, input int offset, input int address);
    logic [63:0] value;

    ring.write_register(REF_ADDR, 64'(address));
    ring.write_register(REF_DATA, 64'(source.reference[address]));
    while (ring.now_edge() < ring.end_edge)
      @(posedge clk_ring);
    core_cycles(offset);
    #1ns;
    reset_pulse(kind != 1, kind != 0, 1'b0, CORE_RESET_PS, RING_RESET_PS, 0);
    ring.wait_clear(released_ring, (kind == 1) ? RING_SETTLE : CORE_SETTLE);
    ring.read_register(REF_ADDR, value);
    if (value != ((kind == 0) ? 64'(address + 1) : 64'd0))
      fail($sformatf("reset kind %0d at offset %0d: REF_ADDR reads %h", kind, offset, value));
    ring.read_register(STATUS, value);
    if (value != 64'd0)
      fail($sformatf("reset kind %0d at offset %0d: STATUS reads %h", kind, offset, value));
    ring.read_register(IDLE_LIMIT, value);
    if (value != 64'(idle_edges))
      fail($sformatf("reset kind %0d at offset %0d: IDLE_LIMIT reads %0d, expected %0d", kind, offset, value,
                     idle_edges));
  endtask

  // minimum-length resets from a random start state, alone and together, and across a ring-to-core transfer
  task automatic run_reset_min();
    sarp_tb_case first;
    int          longest;

    first = new("random");
    #1ps;
    reset_pulse(1'b1, 1'b1, 1'b1, CORE_RESET_PS, RING_RESET_PS, FABRIC_RESET_PS);
    ring.wait_clear(released_ring, CORE_SETTLE);
    check_id();
    check_status("after the first reset", 4'b0000, 0, 0);
    expect_register("after the first reset", IDLE_LIMIT, 64'(PATCH_IDLE));
    ring.write_register(SCRATCH, 64'h0f0f_f0f0_3c3c_c3c3);
    expect_register("scratch", SCRATCH, 64'h0f0f_f0f0_3c3c_c3c3);

    core_reset(CORE_RESET_PS);
    fabric_reset(FABRIC_RESET_PS);
    ring_reset(RING_RESET_PS);
    ring.wait_clear(released_ring, RING_SETTLE);
    expect_register("after a ring reset", SCRATCH, 64'd0);
    expect_register("after a ring reset", IDLE_LIMIT, 64'(PATCH_IDLE));
    check_status("after each reset alone", 4'b0000, 0, 0);

    ring.download(first, 0, 384, IDLE_PENDING, longest);
    $display("reference %s downloaded, longest pending %0d ring cycles", first.name, longest);

    // every core cycle of one reference word's transfer, which ends within the longest wait; the core reset
    // alone must keep an IDLE_LIMIT other than the reset value
    for (int offset = 0; offset < (longest + 4) * RING_PS / core_ps; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 0)
          set_idle_limit(64'(PATCH_IDLE + 1 + offset));
        transfer_reset(first, kind, offset, (offset * 37 + kind * 128) % 384);
      end
    end

    // a full patch shows that no reference word was lost or misplaced
    sink.expect_image(first);
    samples.patch(first, patch_at(), PULSE_SPACING, 1);
    wait_images(1, AZIMUTH_BOUND + 1000);
    check_status("after the sweep", 4'b0000, 32, 1);
    void'(check_range());
  endtask

  // send a frame of another length than ten and expect a ring frame error, reported at the end edge
  // or at the eleventh byte, with no write executed.
  task automatic bad_frame(input int length, input logic [7:0] head, input logic [7:0] command);
    logic [7:0] bytes [16];
    logic [7:0] back [16];
    int         back_length;
    longint     reported;

    for (int i = 0; i < 16; i++)
      bytes[i] = 8'($urandom);
    bytes[0] = head;
    bytes[1] = command;
    error_allowed = 1'b1;
    fork
      ring.frame(bytes, length, 1'b1, back, back_length);
      begin
        @(posedge clk_ring);
        reported = ring.now_edge() + 1 + ((length > 10) ? 10 : length);
        while (ring.now_edge() < reported + 4)
          @(posedge clk_ring);
        if (!evt_error)
          fail($sformatf("no evt_error 4 ring cycles after a frame of %0d bytes", length));
      end
    join
    if (back_length != length)
      fail($sformatf("a frame of %0d bytes came back with %0d", length, back_length));
    check_status("frame error", FRAME_ERROR, 0, 0);
    clear_errors("frame error", FRAME_ERROR);
    error_allowed = 1'b0;
  endtask

  task automatic bad_frame_only(input int length);
    logic [7:0] bytes [16];
    logic [7:0] back [16];
    int         back_length;

    for (int i = 0; i < 16; i++)
      bytes[i] = 8'($urandom);
    bytes[0] = 8'h00;
    ring.frame(bytes, length, 1'b0, back, back_length);
  endtask

  // ring registers, frames for other slices and bad frames; fabric resets in pass-through traffic
  task automatic run_ring();
    logic [63:0] value;
    logic [63:0] pattern;
    int          waited;
    longint      written;

    ring.wait_clear(released_ring, CORE_SETTLE);
    check_id();
    check_status("after reset", 4'b0000, 0, 0);
    expect_register("reset value", SCRATCH, 64'd0);
    expect_register("reset value", REF_ADDR, 64'd0);
    expect_register("reset value", IDLE_LIMIT, 64'(PATCH_IDLE));

    // a read in the frame right after a write sees the new value
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: pattern = '1;
        1: pattern = 64'h5555_5555_5555_5555;
        2: pattern = 64'haaaa_aaaa_aaaa_aaaa;
        default: pattern = {$urandom, $urandom};
      endcase
      ring.write_register(SCRATCH, pattern);
      expect_register("scratch", SCRATCH, pattern);
    end

    // REF_ADDR keeps nine bits and wraps after 511
    ring.write_register(REF_ADDR, '1);
    expect_register("nine bits", REF_ADDR, 64'h1ff);
    ring.write_register(REF_DATA, {$urandom, $urandom});
    ring.wait_pending(IDLE_PENDING, waited);
    expect_register("wrap", REF_ADDR, 64'd0);

    // IDLE_LIMIT keeps 20 bits, and a value below the range bound reads as the bound. Each write changes the
    // value in use, so that every read-back shows a value that has crossed.
    set_idle_limit('1);
    set_idle_limit(64'd0);
    set_idle_limit(64'(RANGE_BOUND + 1));
    set_idle_limit(64'(RANGE_BOUND - 1));
    set_idle_limit(64'(PATCH_IDLE));
    set_idle_limit(64'(RANGE_BOUND));
    set_idle_limit(64'(RANGE_BOUND + 1));
    set_idle_limit(64'h1_0000_0001);
    set_idle_limit(64'(PATCH_IDLE));

    // write-only and unused addresses read 0, and writes to ID, STATUS and unused addresses do nothing
    expect_register("write-only", ERROR_CLEAR, 64'd0);
    expect_register("write-only", REF_DATA, 64'd0);
    expect_register("unused", 7'h07, 64'd0);
    expect_register("unused", 7'h2a, 64'd0);
    expect_register("unused", 7'h7f, 64'd0);
    ring.write_register(ID, '1);
    ring.write_register(STATUS, '1);
    ring.write_register(7'h07, '1);
    ring.write_register(7'h7f, '1);
    check_id();
    check_status("after ignored writes", 4'b0000, 0, 0);
    expect_register("after ignored writes", SCRATCH, pattern);

    // frames for later slices lose one hop, done frames pass unchanged, and neither is executed
    ring.access(7'd1, 1'b0, 1'b1, SCRATCH, 64'd1, 1'b1, value);
    ring.access(7'd5, 1'b0, 1'b0, ID, 64'h1122_3344_5566_7788, 1'b1, value);
    if (value != 64'h1122_3344_5566_7788)
      fail("a read for a later slice came back changed");
    ring.access(7'd127, 1'b0, 1'b1, SCRATCH, 64'd2, 1'b1, value);
    ring.access(7'd0, 1'b1, 1'b1, SCRATCH, 64'd3, 1'b1, value);
    ring.access(7'd3, 1'b1, 1'b0, SCRATCH, 64'h99, 1'b1, value);
    if (value != 64'h99)
      fail("a done read came back changed");
    expect_register("frames not for this slice", SCRATCH, pattern);
    check_status("frames not for this slice", 4'b0000, 0, 0);

    // short, long and endless frames
    bad_frame(5, 8'h00, {1'b1, SCRATCH});
    bad_frame(9, 8'h00, {1'b1, SCRATCH});
    bad_frame(1, 8'h00, 8'h00);
    bad_frame(6, 8'h00, {1'b0, STATUS});
    bad_frame(4, 8'h02, {1'b1, SCRATCH});
    bad_frame(12, 8'h00, {1'b1, SCRATCH});
    bad_frame(11, 8'h80, {1'b1, SCRATCH});
    bad_frame(16, 8'h00, {1'b0, SCRATCH});
    expect_register("after bad frames", SCRATCH, pattern);

    // messages to the core cross one at a time and in order: a word, a frame error and a clear
    error_allowed = 1'b1;
    ring.write_register(REF_DATA, {$urandom, $urandom});
    bad_frame_only(5);
    ring.write_register(ERROR_CLEAR, {52'd0, FRAME_ERROR, 8'd0});
    written = ring.end_edge;
    while (ring.now_edge() < written + 4 + 2 * 12)
      @(posedge clk_ring);
    if (evt_error)
      fail("evt_error high after a word, a bad frame and a clear sent back to back");
    ring.wait_clear(written, IDLE_PENDING + 2 * 12);
    check_status("messages in order", 4'b0000, 0, 0);

    // messages wait in the bridge while the core is in reset: a second word is dropped, a clear sent after
    // it removes the overflow it causes, and the later of two IDLE_LIMIT values is used
    for (int clear = 0; clear < 2; clear++) begin
      step_off_edges();
      rst_core_n = 1'b0;
      ring.write_register(REF_ADDR, 64'd400);
      ring.write_register(REF_DATA, {$urandom, $urandom});
      ring.write_register(REF_DATA, {$urandom, $urandom});
      if (clear == 1) begin
        ring.write_register(ERROR_CLEAR, {52'd0, QUEUE_OVERFLOW, 8'd0});
        ring.write_register(IDLE_LIMIT, 64'd1234);
        ring.write_register(IDLE_LIMIT, 64'h5678a);
      end
      ring_cycles(20);

      // the first word still waits for the core, so pending stays set, and the status copy keeps its value
      read_status(value);
      if (!value[0])
        fail($sformatf("pending clear in a core reset with a word waiting (clear %0d)", clear));
      expect_register("in a core reset", IDLE_LIMIT, 64'(idle_edges));

      step_off_edges();
      rst_core_n = 1'b1;
      core_released = core_edge() + 1;
      released_ring = ring.now_edge() + 1;
      ring.wait_clear(released_ring, CORE_SETTLE + 2 * 12);
      check_status("messages held in a core reset", (clear == 1) ? 4'b0000 : QUEUE_OVERFLOW, 0, 0);
      if (clear == 0)
        clear_errors("messages held in a core reset", QUEUE_OVERFLOW);
    end
    idle_edges = 'h5678a;
    expect_idle_limit("messages held in a core reset", released_ring, CORE_SETTLE + 2 * 12);
    set_idle_limit(64'(PATCH_IDLE));
    expect_register("messages held in a core reset", REF_ADDR, 64'd402);
    error_allowed = 1'b0;

    // fabric resets alone, at random lengths from the minimum
    repeat (40) begin
      core_cycles($urandom_range(5, 60));
      fabric_reset(FABRIC_RESET_PS + longint'($urandom_range(0, 3 * FABRIC_PS)));
    end
    core_cycles(20);
    if (passthrough.checked < 1000)
      fail("pass-through traffic was hardly checked");
    check_status("end of the ring run", 4'b0000, 0, 0);
  endtask

  // Pulses 4,500 cycles apart hold 4,244 idle edges, which only an IDLE_LIMIT above 4,096 keeps inside a
  // patch. The core reset keeps the limit, and the ring reset returns it to 4,096.
  localparam int WIDE_SPACING = 4500;
  localparam int WIDE_PATCH = 160000;
  localparam int WIDE_IDLE = 10000;

  task automatic run_idle_limit();
    sarp_tb_case first;
    sarp_tb_case second;
    longint      at;
    longint      last;
    int          sent;

    first = new("random");
    second = new("random");
    same_reference(first, second);
    download(first);
    expect_register("reset value", IDLE_LIMIT, 64'(PATCH_IDLE));
    set_idle_limit(64'(WIDE_IDLE));

    note("core reset in pulse 10 of a patch with wide pulse spacing");
    // the interrupted patch is lost, and its later pulses are discarded without an error
    at = patch_at();
    fork
      samples.rows(first, at, WIDE_SPACING, 1, 0, 31, 10);
      begin
        core_reset_after(at + 10 * WIDE_SPACING + 100, CORE_RESET_PS);
        check_status("after the core reset", 4'b0000, 0, 0);
        expect_register("after the core reset", IDLE_LIMIT, 64'(WIDE_IDLE));
      end
    join

    note("next patch, 160,000 cycles after the interrupted one");
    sink.expect_image(second);
    samples.patch(second, at + WIDE_PATCH, WIDE_SPACING, 1);
    wait_images(1, AZIMUTH_BOUND + 1000);
    check_status("after the patch", 4'b0000, 32, 1);

    note("ring reset, then the same pulse spacing with IDLE_LIMIT at 4,096");
    ring_reset(RING_RESET_PS);
    ring.wait_clear(released_ring, RING_SETTLE);
    expect_register("after a ring reset", IDLE_LIMIT, 64'(PATCH_IDLE));

    // Row 0 is dropped at its 4,096th idle edge. Row 1 then starts a patch of its own, which is dropped
    // the same way; both rows are range-compressed before their drop.
    error_allowed = 1'b1;
    at = patch_at();
    sent = samples.last_sample.size();
    fork
      samples.rows(first, at, WIDE_SPACING, 1, 0, 1, 2);
      begin
        while (samples.last_sample.size() <= sent)
          @(posedge clk_core);
        last = samples.last_sample[sent];
        expect_error_rise("wide pulse spacing", last + PATCH_IDLE);
      end
    join
    while (core_edge() < samples.latest + PATCH_IDLE + 4)
      @(posedge clk_core);
    check_status("wide pulse spacing", FRAMING, 34, 1);
    clear_errors("wide pulse spacing", FRAMING);

    note("IDLE_LIMIT written as 0 and raised to the range bound");
    // A row is dropped at its RANGE_BOUND-th idle edge, and a start at the next edge begins a patch of its
    // own, which is dropped the same way.
    set_idle_limit(64'd0);
    at = patch_at();
    sent = samples.last_sample.size();
    fork
      begin
        samples.pulse(first, 0, 256, 1, at, 1'b1);
        samples.pulse(first, 0, 256, 1, samples.latest + RANGE_BOUND + 1, 1'b1);
      end
      begin
        while (samples.last_sample.size() <= sent)
          @(posedge clk_core);
        expect_error_rise("row dropped at the raised IDLE_LIMIT", samples.last_sample[sent] + RANGE_BOUND);
      end
    join
    while (core_edge() < samples.latest + RANGE_BOUND + 4)
      @(posedge clk_core);
    check_status("rows dropped at the raised IDLE_LIMIT", FRAMING, 36, 1);
    clear_errors("rows dropped at the raised IDLE_LIMIT", FRAMING);

    // Out of synchronization, a start after RANGE_BOUND - 1 idle edges is discarded, and the next start after
    // RANGE_BOUND idle edges begins a patch.
    samples.lone(core_edge() + 16);
    samples.pulse(first, 0, 256, 1, samples.latest + RANGE_BOUND, 1'b0);
    at = samples.latest + RANGE_BOUND + 1;
    fork
      samples.pulse(first, 0, 256, 1, at, 1'b1);
      expect_error_rise("start after the raised IDLE_LIMIT", at + 255 + RANGE_BOUND);
    join
    check_status("start after the raised IDLE_LIMIT", FRAMING, 37, 1);
    clear_errors("start after the raised IDLE_LIMIT", FRAMING);
    error_allowed = 1'b0;
    void'(check_range());
  endtask

  // Patches at the smallest gap after the last sample of the previous patch: with the sink always ready, and
  // with img_ready held low for HOLD_CYCLES in row 0 of the previous image, where the gap grows by the cycles
  // with img_valid high among them. The range compression of the pulses that arrive during the readout is
  // held to the range bound.
  localparam int HOLD_CYCLES = 40;

  // Rows 0 to READOUT_ROWS - 1 come at the 1,300-cycle spacing, during the readout of the previous image. The
  // later rows are spread so that the next patch, GAP cycles after the last sample, starts PATCH_SPACING cycles
  // after this one.
  localparam int READOUT_ROWS = 8;

  task automatic gap_patch(input sarp_tb_case source, input longint at);
    longint first;
    longint span;

    samples.rows(source, at, PULSE_SPACING, 1, 0, READOUT_ROWS - 1, READOUT_ROWS);
    first = at + (READOUT_ROWS - 1) * PULSE_SPACING;
    span = at + PATCH_SPACING - GAP - 255 - first;
    for (int row = READOUT_ROWS; row < 32; row++)
      samples.pulse(source, row, 256, 1, first + (row - READOUT_ROWS + 1) * span / (32 - READOUT_ROWS), 1'b1);
  endtask

  task automatic run_gap();
    sarp_tb_case cases [3];
    longint      last [3];
    longint      gap_sent;
    int          held;
    longint      latency;
    longint      worst;
    int          overlapped;
    int          pulse;

    foreach (cases[k]) begin
      cases[k] = new("random");
      sink.expect_image(cases[k]);
    end
    download(cases[0]);

    gap_patch(cases[0], patch_at());
    last[0] = samples.latest;
    gap_patch(cases[1], last[0] + GAP);
    last[1] = samples.latest;

    // img_ready is sampled low at exactly HOLD_CYCLES edges, and the count is final once it is high again
    while (sink.images_done < 1 || sink.beat < 60)
      @(posedge clk_core);
    #1ns;
    sink.hold = 1'b1;
    core_cycles(HOLD_CYCLES);
    #1ns;
    sink.hold = 1'b0;
    core_cycles(2);
    held = sink.ready_low;
    if (held < 1 || held > HOLD_CYCLES || sink.beat >= 128)
      fail($sformatf("img_valid high with img_ready low in %0d cycles of row 0, beat %0d", held, sink.beat));
    gap_patch(cases[2], last[1] + GAP + held);
    last[2] = samples.latest;
    wait_images(3, AZIMUTH_BOUND + 1000);
    check_status("after the gap run", 4'b0000, 96, 3);
    void'(check_range());

    // gaps as sent, and stalled beats before the last beat of row 0 of the image read during each gap
    for (int k = 1; k < 3; k++) begin
      gap_sent = samples.first_sample[32 * k] - last[k - 1];
      if (sink.row0_ready_low.size() == 3) begin
        $display("FIGURE gap%0d_cycles %0d", k, gap_sent);
        $display("FIGURE gap%0d_ready_low %0d", k, sink.row0_ready_low[k - 1]);
        if (gap_sent != GAP + sink.row0_ready_low[k - 1])
          fail($sformatf("patch %0d sent %0d cycles after the last sample with img_ready low for %0d cycles",
                         k, gap_sent, sink.row0_ready_low[k - 1]));
      end
    end
    if (sink.row0_ready_low.size() != 3 || sink.row0_ready_low[1] != held)
      fail($sformatf("stalled beats before the end of row 0: %p, expected %0d for the second image",
                     sink.row0_ready_low, held));

    // pulses whose range compression overlaps the readout of the previous image
    worst = 0;
    overlapped = 0;
    for (int k = 0; k < 2 && sink.first_beat.size() == 3 && sink.last_beat.size() == 3; k++) begin
      for (int row = 0; row < 32; row++) begin
        pulse = 32 * (k + 1) + row;
        if (pulse < pulse_done.size() && samples.counted[pulse] <= sink.last_beat[k]
            && pulse_done[pulse] >= sink.first_beat[k]) begin
          latency = pulse_done[pulse] - samples.counted[pulse];
          overlapped++;
          if (latency > worst)
            worst = latency;
          if (latency > RANGE_BOUND)
            fail($sformatf("pulse %0d done %0d cycles after its last sample during a readout", pulse, latency));
        end
      end
    end
    if (overlapped < 6)
      fail($sformatf("only %0d pulses were range-compressed during a readout", overlapped));
    $display("FIGURE readout_pulses %0d", overlapped);
    $display("FIGURE readout_range_cycles %0d", worst);
  endtask

  // A patch of full-scale rows is dropped by a short pulse in its row 25, and the next patch of small samples
  // must be aligned with its own rows alone.
  task automatic patch_after_drop();
    sarp_tb_case dropped;
    sarp_tb_case kept;
    longint      at;
    int          mismatches;

    dropped = new("random");
    kept = new("small");
    same_reference(dropped, kept);
    download(dropped);

    error_allowed = 1'b1;
    at = patch_at();
    samples.rows(dropped, at, PULSE_SPACING, 1, 0, 24, 25);
    samples.pulse_and_start(dropped, 25, 1, at + 25 * PULSE_SPACING);
    expect_error_rise("patch after a drop", at + 25 * PULSE_SPACING + 1);
    check_status("patch after a drop: dropped patch", FRAMING, 25, 0);
    clear_errors("patch after a drop", FRAMING);
    error_allowed = 1'b0;

    mismatches = sink.mismatches;
    sink.expect_image(kept);
    samples.patch(kept, patch_at(), PULSE_SPACING, 1);
    wait_images(1, AZIMUTH_BOUND + 1000);
    if (sink.mismatches != mismatches)
      fail($sformatf("patch after a drop: %0d of 4096 beats differ from the model in img_data or img_exponent",
                     sink.mismatches - mismatches));
    check_status("patch after a drop", 4'b0000, 57, 1);
  endtask

  // Drops during the F4 pass of row 0, which runs from about 215 to 345 edges after the row's last sample with
  // three multipliers and from about 395 to 550 with two.
  localparam int F4_DROP_FIRST = (sarp_pkg::TWIDDLE_MULTIPLIERS == 3) ? 240 : 430;
  localparam int F4_DROP_STEP = 40;
  localparam int F4_DROPS = 3;

  // a REF_DATA word after a drop during a reference pass must land as with the engine idle
  task automatic queue_after_drop();
    sarp_tb_case source;
    longint      at;
    int          delay;
    logic [8:0]  address;
    int          waited;

    source = new("random");
    error_allowed = 1'b1;
    for (int k = 0; k < F4_DROPS; k++) begin
      delay = F4_DROP_FIRST + k * F4_DROP_STEP;
      at = patch_at();
      samples.pulse_and_start(source, 0, 256, at);
      samples.pulse(null, 0, 1, 1, at + 255 + delay, 1'b0);
      expect_error_rise("reference queue after a drop", at + 255 + delay);
      core_cycles(1000);

      // pending clear without the overflow cause shows that the word is in the store
      address = 9'(384 + $urandom_range(127));
      ring.write_register(REF_ADDR, 64'(address));
      ring.write_register(REF_DATA, {$urandom, $urandom});
      ring.wait_pending(IDLE_PENDING, waited);
      if (ring.status[0])
        fail($sformatf("reference queue after a drop %0d edges after row 0: pending still set after %0d ring cycles",
                       delay, waited));
      else
        note($sformatf("drop %0d edges after row 0: pending clear after %0d ring cycles", delay, waited));
      expect_register("reference queue after a drop", REF_ADDR, 64'(9'(address + 1)));
      check_status("reference queue after a drop", FRAMING, pulse_done.size(), sink.images_done);
      clear_errors("reference queue after a drop", FRAMING);
    end
    error_allowed = 1'b0;
  endtask

  function automatic string status_fields(input logic [63:0] value);
    return $sformatf("pending %b error %b causes %b pulses done %0d patches done %0d", value[0], value[1],
                     value[11:8], value[31:16], value[47:32]);
  endfunction

  // STATUS read back to back across core resets of random length and moment, each after one range-compressed
  // pulse and a short pulse. Only some lengths and moments put a read inside the reset, so the reset is
  // repeated.
  localparam int STATUS_RESETS = 32;
  localparam longint LONG_RESET_PS = 2000000;
  localparam int CORE_CLEARED = 20;

  task automatic status_in_core_reset();
    sarp_tb_case source;
    logic [63:0] previous;
    logic [63:0] value;
    longint      taken [$];
    logic [63:0] values [$];
    longint      asserted;
    longint      length;
    longint      at;
    int          reads_in_reset;
    bit          reading;

    source = new("random");
    previous = {32'd0, 16'd1, 4'd0, FRAMING, 6'd0, 2'b10};
    reads_in_reset = 0;
    error_allowed = 1'b1;

    // counters from 0
    core_reset(CORE_RESET_PS);
    for (int k = 0; k < STATUS_RESETS; k++) begin
      at = patch_at();
      samples.pulse(source, 0, 256, 1, at, 1'b1);
      samples.pulse_and_start(source, 1, 1, at + PULSE_SPACING);
      expect_error_rise("status in a core reset", at + PULSE_SPACING + 1);
      check_status("status in a core reset: before the reset", FRAMING, 1, 0);

      taken.delete();
      values.delete();
      reading = 1'b1;
      length = longint'($urandom_range(CORE_RESET_PS, LONG_RESET_PS));
      fork
        do begin
          read_status(value);
          taken.push_back(ring.start_edge + 2);
          values.push_back(value);
        end while (reading || taken[$] < released_ring + CORE_CLEARED);
        begin
          ring_cycles($urandom_range(13, 40));
          #($urandom_range(RING_PS - 1) * 1ps);
          asserted = ring.now_edge() + 1;
          core_reset(length);
          reading = 1'b0;
        end
      join

      // a read takes the value at the edge of its byte 2
      foreach (taken[i]) begin
        if (taken[i] >= asserted && taken[i] < released_ring)
          reads_in_reset++;
        if (taken[i] < released_ring) begin
          if (values[i] != previous)
            fail($sformatf("status in a core reset: read %0d ring cycles into a %0d ns reset gives %s, expected %s",
                           taken[i] - asserted, length / 1000, status_fields(values[i]), status_fields(previous)));
        end else if (taken[i] >= released_ring + CORE_CLEARED) begin
          if (values[i] != 64'd0)
            fail($sformatf("status in a core reset: read %0d ring cycles after the release gives %s, expected 0",
                           taken[i] - released_ring, status_fields(values[i])));
        end else if (values[i] != previous && values[i] != 64'd0) begin
          fail($sformatf("status in a core reset: read %0d ring cycles after the release gives %s, expected %s or 0",
                         taken[i] - released_ring, status_fields(values[i]), status_fields(previous)));
        end
      end
    end
    if (reads_in_reset == 0)
      fail("status in a core reset: no STATUS read was taken during a core reset");
    note($sformatf("%0d STATUS reads taken during %0d core resets", reads_in_reset, STATUS_RESETS));
    error_allowed = 1'b0;
  endtask

  // IDLE_LIMIT 1,200 shortens the patch starts of the last two tests. It is above the 1,044 idle edges between
  // rows 1,300 cycles apart, and not below the range bound with either multiplier count.
  localparam int SHORT_IDLE = 1200;

  task automatic run_drops();
    patch_after_drop();
    set_idle_limit(64'(SHORT_IDLE));
    queue_after_drop();
    status_in_core_reset();
    set_idle_limit(64'(PATCH_IDLE));
    void'(check_range());
  endtask

  function automatic void verdict();
    errors += samples.errors + sink.errors + ring.errors + passthrough.errors;
    if (sink.outstanding() != 0) begin
      $display("BENCH FAIL %0d expected images never completed", sink.outstanding());
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    run(test);
    verdict();
  end

  // watchdog
  initial begin
    longint limit_us;

    void'($value$plusargs("test=%s", test));
    case (test)
      "ring": limit_us = 200;
      "workload", "resets", "reset_min": limit_us = 5000;
      "idle_limit": limit_us = 6000;
      "drops": limit_us = 4000;
      default: limit_us = 3000;
    endcase
    #(limit_us * 1us);
    fail($sformatf("watchdog: run %s still busy after %0d us, %0d evt_pulse_done, %0d images, beat %0d",
                   test, limit_us, pulse_done.size(), sink.images_done, sink.beat));
    verdict();
  end

endmodule
