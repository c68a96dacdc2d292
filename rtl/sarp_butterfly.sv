module sarp_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        load,
  input  logic        radix2,
  input  logic        inverse,
  input  logic [3:0][12:0] in_i,
  input  logic [3:0][12:0] in_q,
  output logic [3:0][15:0] out_i,
  output logic [3:0][15:0] out_q
);

  import sarp_pkg::*;

  logic        gclk;
  logic [3:0][13:0] first_i;
  logic [3:0][13:0] first_q;
  logic [3:0][15:0] sum_i;
  logic [3:0][15:0] sum_q;
  logic [15:0] rotate_minus_i;
  logic [15:0] rotate_minus_q;
  logic [15:0] rotate_plus_i;
  logic [15:0] rotate_plus_q;

  function automatic logic [31:0] widen14(input logic [13:0] value);
    return {{18{value[13]}}, value};
  endfunction

  function automatic logic [31:0] widen13(input logic [12:0] value);
    return {{19{value[12]}}, value};
  endfunction

  // The inputs arrive in the order (a0, a2, a1, a3) for radix 4 and (a0, a1) (a2, a3) for two radix-2
  // butterflies, so the first level is the same sum and difference of neighbours in both modes.
  always_comb begin
    for (int k = 0; k < 4; k += 2) begin
      first_i[k] = 14'(prefix_sum(widen13(in_i[k]), widen13(in_i[k + 1]), 1'b0));
      first_q[k] = 14'(prefix_sum(widen13(in_q[k]), widen13(in_q[k + 1]), 1'b0));
      first_i[k + 1] = 14'(prefix_sum(widen13(in_i[k]), ~widen13(in_i[k + 1]), 1'b1));
      first_q[k + 1] = 14'(prefix_sum(widen13(in_q[k]), ~widen13(in_q[k + 1]), 1'b1));
    end
  end

  // second level: y0, y2 and the two rotations by -j and +j
  assign sum_i[0] = 16'(prefix_sum(widen14(first_i[0]), widen14(first_i[2]), 1'b0));
  assign sum_q[0] = 16'(prefix_sum(widen14(first_q[0]), widen14(first_q[2]), 1'b0));
  assign sum_i[2] = 16'(prefix_sum(widen14(first_i[0]), ~widen14(first_i[2]), 1'b1));
  assign sum_q[2] = 16'(prefix_sum(widen14(first_q[0]), ~widen14(first_q[2]), 1'b1));
  assign rotate_minus_i = 16'(prefix_sum(widen14(first_i[1]), widen14(first_q[3]), 1'b0));
  assign rotate_minus_q = 16'(prefix_sum(widen14(first_q[1]), ~widen14(first_i[3]), 1'b1));
  assign rotate_plus_i = 16'(prefix_sum(widen14(first_i[1]), ~widen14(first_q[3]), 1'b1));
  assign rotate_plus_q = 16'(prefix_sum(widen14(first_q[1]), widen14(first_i[3]), 1'b0));

  // inverse swaps y1 and y3
  always_comb begin
    sum_i[1] = inverse ? rotate_plus_i : rotate_minus_i;
    sum_q[1] = inverse ? rotate_plus_q : rotate_minus_q;
    sum_i[3] = inverse ? rotate_minus_i : rotate_plus_i;
    sum_q[3] = inverse ? rotate_minus_q : rotate_plus_q;
  end

  sarp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        out_i[k] <= '0;
        out_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        out_i[k] <= radix2 ? 16'(signed'(first_i[k])) : sum_i[k];
        out_q[k] <= radix2 ? 16'(signed'(first_q[k])) : sum_q[k];
      end
    end
  end

endmodule
