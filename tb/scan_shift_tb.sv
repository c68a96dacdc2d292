`timescale 1ns/1ps
`include "scan_lengths.svh"

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = `SCAN_LONGEST + 300;
  localparam real PERIOD_NS = 20.0;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         clk_ring = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         img_valid;
  logic [63:0]  img_data;
  logic         img_last;
  logic [5:0]   img_exponent;
  logic         evt_pulse_done;
  logic         evt_error;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [143:0] pt_out;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int   failed = 0;

  // shift mode, resets inactive, functional inputs idle
  sarp_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .smp_valid      (1'b0),
    .smp_start      (1'b0),
    .smp_i          (16'd0),
    .smp_q          (16'd0),
    .img_valid      (img_valid),
    .img_ready      (1'b0),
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
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic int chain_length(input int chain);
    case (chain)
      0: return `SCAN_LENGTH_0;
      1: return `SCAN_LENGTH_1;
      2: return `SCAN_LENGTH_2;
      3: return `SCAN_LENGTH_3;
      4: return `SCAN_LENGTH_4;
      5: return `SCAN_LENGTH_5;
      6: return `SCAN_LENGTH_6;
      default: return `SCAN_LENGTH_7;
    endcase
  endfunction

  function automatic string chain_clock(input int chain);
    if (chain < 6) begin
      return "clk_core";
    end
    return chain == 6 ? "clk_fabric" : "clk_ring";
  endfunction

  // one domain's chains, with its own clock
  // Each domain starts at its own phase, so that no two clocks share an
  // edge. The input changes a quarter period before the rising edge and the
  // output is taken a quarter period after it.
  task automatic shift(input int domain, input int first, input int last, input real phase_ns);
    #(phase_ns);
    for (int n = 0; n < CYCLES; n++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern[chain][n];
      end
      #(PERIOD_NS / 4);
      case (domain)
        0: clk_core = 1'b1;
        1: clk_fabric = 1'b1;
        default: clk_ring = 1'b1;
      endcase
      #(PERIOD_NS / 4);
      for (int chain = first; chain <= last; chain++) begin
        observed[chain][n] = scan_out[chain];
      end
      #(PERIOD_NS / 4);
      case (domain)
        0: clk_core = 1'b0;
        1: clk_fabric = 1'b0;
        default: clk_ring = 1'b0;
      endcase
      #(PERIOD_NS / 4);
    end
  endtask

  // After edge n the last flop of a chain of length L holds the bit that
  // was at scan_in at edge n - L + 1.
  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int n = delay - 1; n < CYCLES; n++) begin
      if (observed[chain][n] !== pattern[chain][n - delay + 1]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    logic [31:0] state;
    int length;
    int errors;
    int unknown;
    int found;

    // pseudo-random patterns, one per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5679 + chain * 32'h0101_0f0f;
      for (int n = 0; n < CYCLES; n++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][n] = state[7];
      end
    end

    fork
      shift(0, 0, 5, 0.0);
      shift(1, 6, 6, 3.1);
      shift(2, 7, 7, 6.7);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      errors = mismatches(chain, length);
      unknown = 0;
      for (int n = length - 1; n < CYCLES; n++) begin
        if (observed[chain][n] !== 1'b0 && observed[chain][n] !== 1'b1) begin
          unknown++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d  %-10s  %4d flops  %4d bits compared  pass", chain, chain_clock(chain), length,
                 CYCLES - length + 1);
      end else begin
        failed++;
        found = 0;
        for (int delay = 1; delay < CYCLES - 100 && found == 0; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            found = delay;
          end
        end
        $display("chain %0d  %-10s  %4d flops  %4d of %4d bits wrong, %0d unknown  fail", chain, chain_clock(chain),
                 length, errors, CYCLES - length + 1, unknown);
        if (found) begin
          $display("chain %0d  scan_out follows scan_in after %0d edges", chain, found);
        end else begin
          $display("chain %0d  scan_out follows scan_in at no delay", chain);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish(0);
  end

endmodule
