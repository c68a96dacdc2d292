`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_NS = 8.695;
  localparam real FABRIC_NS = 6.666;
  localparam real RING_NS = 40.0;

  // first rising edges at unrelated phases
  localparam real CORE_PHASE_NS = 1.0;
  localparam real FABRIC_PHASE_NS = 2.345;
  localparam real RING_PHASE_NS = 13.579;

  // signals under check
  localparam int IMG_VALID = 0;
  localparam int IMG_LAST = 1;
  localparam int EVT_PULSE_DONE = 2;
  localparam int EVT_ERROR = 3;
  localparam int RING_OUT_VALID = 4;
  localparam int SCAN_OUT = 5;
  localparam int SRAM_ENABLES = 6;
  localparam int PT_OUT = 7;
  localparam int IMG_DATA = 8;
  localparam int IMG_EXPONENT = 9;
  localparam int RING_OUT_DATA = 10;
  localparam int SIGNALS = 11;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;
  logic rst_ring_n;

  logic         img_valid;
  logic [63:0]  img_data;
  logic         img_last;
  logic [5:0]   img_exponent;
  logic         evt_pulse_done;
  logic         evt_error;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [143:0] pt_out;
  logic [7:0]   scan_out;

  // reset lengths in ps, 0 for a reset that is never asserted
  longint core_reset_ps = 160000;
  longint ring_reset_ps = 80000;
  longint fabric_reset_ps = 13333;
  longint run_ps = 12000000;

  int     core_edges = 0;
  int     fabric_edges = 0;
  int     ring_edges = 0;
  int     unknown_count [SIGNALS];
  int     open_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  int     failed = 0;

  // idle inputs, functional mode
  sarp_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .smp_valid      (1'b0),
    .smp_start      (1'b0),
    .smp_i          (16'd0),
    .smp_q          (16'd0),
    .img_valid      (img_valid),
    .img_ready      (1'b1),
    .img_data       (img_data),
    .img_last       (img_last),
    .img_exponent   (img_exponent),
    .evt_pulse_done (evt_pulse_done),
    .evt_error      (evt_error),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pt_in          (144'd0),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // enables of the nine SRAMs
  logic [26:0] sram_enables;
  assign sram_enables = {
    dut.u_engine.u_ref_store.u_sram.u_macro.A_MEN,
    dut.u_engine.u_ref_store.u_sram.u_macro.A_WEN,
    dut.u_engine.u_ref_store.u_sram.u_macro.A_REN,
    dut.u_engine.bank[0].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[0].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[0].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[1].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[1].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[1].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[2].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[2].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[2].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[3].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[3].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[3].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[4].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[4].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[4].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[5].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[5].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[5].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[6].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[6].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[6].u_bank_port.u_sram.u_macro.A_REN,
    dut.u_engine.bank[7].u_bank_port.u_sram.u_macro.A_MEN,
    dut.u_engine.bank[7].u_bank_port.u_sram.u_macro.A_WEN,
    dut.u_engine.bank[7].u_bank_port.u_sram.u_macro.A_REN
  };

  function automatic string signal_name(input int signal);
    case (signal)
      IMG_VALID: return "img_valid";
      IMG_LAST: return "img_last";
      EVT_PULSE_DONE: return "evt_pulse_done";
      EVT_ERROR: return "evt_error";
      RING_OUT_VALID: return "ring_out_valid";
      SCAN_OUT: return "scan_out";
      SRAM_ENABLES: return "SRAM A_MEN, A_WEN, A_REN";
      PT_OUT: return "pt_out";
      IMG_DATA: return "img_data";
      IMG_EXPONENT: return "img_exponent";
      default: return "ring_out_data";
    endcase
  endfunction

  function automatic string signal_rule(input int signal);
    case (signal)
      IMG_DATA, IMG_EXPONENT: return "known while img_valid is high";
      RING_OUT_DATA: return "known while ring_out_valid is high";
      default: return "known in every cycle from edge A2";
    endcase
  endfunction

  task automatic note(input int signal, input logic unknown);
    if (unknown) begin
      if (unknown_count[signal] == 0) begin
        first_unknown[signal] = $realtime;
      end
      unknown_count[signal]++;
    end
  endtask

  // clocks
  initial begin
    #(CORE_PHASE_NS);
    forever begin
      clk_core = 1'b1;
      #(CORE_NS / 2);
      clk_core = 1'b0;
      #(CORE_NS / 2);
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_NS / 2);
      clk_fabric = 1'b0;
      #(FABRIC_NS / 2);
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      clk_ring = 1'b1;
      #(RING_NS / 2);
      clk_ring = 1'b0;
      #(RING_NS / 2);
    end
  end

  // Every signal is taken in the middle of its clock's cycle from the
  // cycle after edge A2 on, so that the registers have had the two
  // synchronizer edges to take their reset state.
  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge clk_fabric) begin
    fabric_edges++;
  end

  always @(posedge clk_ring) begin
    ring_edges++;
  end

  always @(negedge clk_core) begin
    if (core_edges >= 2) begin
      note(IMG_VALID, $isunknown(img_valid));
      note(IMG_LAST, $isunknown(img_last));
      note(EVT_PULSE_DONE, $isunknown(evt_pulse_done));
      note(EVT_ERROR, $isunknown(evt_error));
      note(SCAN_OUT, $isunknown(scan_out));
      note(SRAM_ENABLES, $isunknown(sram_enables));
      note(IMG_DATA, img_valid === 1'b1 && $isunknown(img_data));
      note(IMG_EXPONENT, img_valid === 1'b1 && $isunknown(img_exponent));
      open_count[IMG_DATA] += img_valid !== 1'b1 && $isunknown(img_data);
      open_count[IMG_EXPONENT] += img_valid !== 1'b1 && $isunknown(img_exponent);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_edges >= 2) begin
      note(RING_OUT_VALID, $isunknown(ring_out_valid));
      note(RING_OUT_DATA, ring_out_valid === 1'b1 && $isunknown(ring_out_data));
      open_count[RING_OUT_DATA] += ring_out_valid !== 1'b1 && $isunknown(ring_out_data);
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges >= 2) begin
      note(PT_OUT, $isunknown(pt_out));
    end
  end

  function automatic int unknown_bits(input logic [143:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // resets from time 0, each released after its own length
  initial begin
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown_count[signal] = 0;
      open_count[signal] = 0;
    end
    void'($value$plusargs("rst_core_ps=%d", core_reset_ps));
    void'($value$plusargs("rst_ring_ps=%d", ring_reset_ps));
    void'($value$plusargs("rst_fabric_ps=%d", fabric_reset_ps));
    void'($value$plusargs("run_ps=%d", run_ps));
    $display("resets low for rst_core_n %0d ps, rst_ring_n %0d ps, rst_fabric_n %0d ps (0: never asserted)",
             core_reset_ps, ring_reset_ps, fabric_reset_ps);
    rst_core_n = core_reset_ps == 0;
    rst_ring_n = ring_reset_ps == 0;
    rst_fabric_n = fabric_reset_ps == 0;
    fork
      #(core_reset_ps / 1000.0) rst_core_n = 1'b1;
      #(ring_reset_ps / 1000.0) rst_ring_n = 1'b1;
      #(fabric_reset_ps / 1000.0) rst_fabric_n = 1'b1;
      #(run_ps / 1000.0);
    join

    $display("%0d clk_core, %0d clk_fabric and %0d clk_ring cycles", core_edges, fabric_edges, ring_edges);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_count[signal] == 0) begin
        $display("%-26s %s", signal_name(signal), signal_rule(signal));
      end else begin
        failed++;
        $display("%-26s unknown in %0d cycles, first at %0.3f ns, must be %s  fail", signal_name(signal),
                 unknown_count[signal], first_unknown[signal], signal_rule(signal));
      end
    end

    // data outputs that the specification leaves open while not valid
    $display("unknown while not valid: img_data in %0d cycles, img_exponent in %0d, ring_out_data in %0d",
             open_count[IMG_DATA], open_count[IMG_EXPONENT], open_count[RING_OUT_DATA]);
    $display("unknown at the end: img_data %0d of 64 bits, img_exponent %0d of 6 bits, ring_out_data %0d of 8 bits",
             unknown_bits(img_data, 64), unknown_bits(img_exponent, 6), unknown_bits(ring_out_data, 8));

    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

endmodule
