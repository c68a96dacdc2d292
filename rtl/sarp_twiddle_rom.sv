module sarp_twiddle_rom (
  input  logic [7:0]  index,
  input  logic        inverse,
  output logic [11:0] coeff_i,
  output logic [11:0] coeff_q,
  output logic        negate_i,
  output logic        negate_q
);

  // round(1024 * cos(2 * pi * k / 256)) for k = 0 to 64
  localparam logic [10:0] QUARTER [65] = '{
    11'd1024, 11'd1024, 11'd1023, 11'd1021, 11'd1019, 11'd1016, 11'd1013, 11'd1009,
    11'd1004, 11'd999, 11'd993, 11'd987, 11'd980, 11'd972, 11'd964, 11'd955,
    11'd946, 11'd936, 11'd926, 11'd915, 11'd903, 11'd891, 11'd878, 11'd865,
    11'd851, 11'd837, 11'd822, 11'd807, 11'd792, 11'd775, 11'd759, 11'd742,
    11'd724, 11'd706, 11'd688, 11'd669, 11'd650, 11'd630, 11'd610, 11'd590,
    11'd569, 11'd548, 11'd526, 11'd505, 11'd483, 11'd460, 11'd438, 11'd415,
    11'd392, 11'd369, 11'd345, 11'd321, 11'd297, 11'd273, 11'd249, 11'd224,
    11'd200, 11'd175, 11'd150, 11'd125, 11'd100, 11'd75, 11'd50, 11'd25,
    11'd0
  };

  logic [5:0]  offset;
  logic [6:0]  mirror;
  logic [10:0] cosine;
  logic [10:0] sine;

  assign offset = index[5:0];
  assign mirror = 7'd64 - {1'b0, offset};
  assign cosine = QUARTER[{1'b0, offset}];
  assign sine = QUARTER[mirror];

  // W^t = c(r) - j*c(64-r) turned by -j once per quadrant; the inverse takes the conjugate
  assign coeff_i = {1'b0, index[6] ? sine : cosine};
  assign coeff_q = {1'b0, index[6] ? cosine : sine};
  assign negate_i = index[6] ^ index[7];
  assign negate_q = ~index[7] ^ inverse;

endmodule
