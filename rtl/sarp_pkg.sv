package sarp_pkg;

  // sizing: 3 or 2 twiddle multipliers
  localparam int TWIDDLE_MULTIPLIERS = 3;

  // patch geometry
  localparam int WORDS = 128;
  localparam int BANKS = 8;

  // bank of word w of pulse p
  function automatic logic [2:0] bank_of(input logic [4:0] p, input logic [6:0] w);
    logic [1:0] skew;
    logic       high;
    skew = w[6:5] + w[4:3] + w[2:1] + {w[0], 1'b0} + p[4:3] + p[2:1] + {p[0], 1'b0};
    high = w[2] ^ p[0];
    return {high, skew};
  endfunction

  // word address inside its bank, from p and w[6:3]
  function automatic logic [8:0] address_of(input logic [4:0] p, input logic [3:0] w_high);
    return {p, w_high};
  endfunction

  // Carry-lookahead sum after Jones, "Lecture 14 notes", section 2, with a Sklansky prefix tree so that every
  // carry is at most five group levels deep. Callers take the low bits they need.
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] propagate;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] carry;
    logic [4:0]  source;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;

    // bit 0 absorbs the carry in
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);

    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          source = 5'(((i >> level) << level) - 1);
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[source]);
          group_propagate[i] = group_propagate[i] & group_propagate[source];
        end
      end
    end

    carry = {group_generate[30:0], carry_in};
    return propagate ^ carry;
  endfunction

endpackage
