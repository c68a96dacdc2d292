module sarp_twiddle_rom (
  input  logic [7:0]  index,
  input  logic        inverse,
  output logic [11:0] coeff_i,
  output logic [11:0] coeff_q,
  output logic        negate_i,
  output logic        negate_q
);

  // round(1024 * cos(2 * pi * k / 256)) for k = 0 to 64
  function automatic logic [10:0] quarter(input logic [6:0] k);
    case (k)
      7'd0: return 11'd1024;
      7'd1: return 11'd1024;
      7'd2: return 11'd1023;
      7'd3: return 11'd1021;
      7'd4: return 11'd1019;
      7'd5: return 11'd1016;
      7'd6: return 11'd1013;
      7'd7: return 11'd1009;
      7'd8: return 11'd1004;
      7'd9: return 11'd999;
      7'd10: return 11'd993;
      7'd11: return 11'd987;
      7'd12: return 11'd980;
      7'd13: return 11'd972;
      7'd14: return 11'd964;
      7'd15: return 11'd955;
      7'd16: return 11'd946;
      7'd17: return 11'd936;
      7'd18: return 11'd926;
      7'd19: return 11'd915;
      7'd20: return 11'd903;
      7'd21: return 11'd891;
      7'd22: return 11'd878;
      7'd23: return 11'd865;
      7'd24: return 11'd851;
      7'd25: return 11'd837;
      7'd26: return 11'd822;
      7'd27: return 11'd807;
      7'd28: return 11'd792;
      7'd29: return 11'd775;
      7'd30: return 11'd759;
      7'd31: return 11'd742;
      7'd32: return 11'd724;
      7'd33: return 11'd706;
      7'd34: return 11'd688;
      7'd35: return 11'd669;
      7'd36: return 11'd650;
      7'd37: return 11'd630;
      7'd38: return 11'd610;
      7'd39: return 11'd590;
      7'd40: return 11'd569;
      7'd41: return 11'd548;
      7'd42: return 11'd526;
      7'd43: return 11'd505;
      7'd44: return 11'd483;
      7'd45: return 11'd460;
      7'd46: return 11'd438;
      7'd47: return 11'd415;
      7'd48: return 11'd392;
      7'd49: return 11'd369;
      7'd50: return 11'd345;
      7'd51: return 11'd321;
      7'd52: return 11'd297;
      7'd53: return 11'd273;
      7'd54: return 11'd249;
      7'd55: return 11'd224;
      7'd56: return 11'd200;
      7'd57: return 11'd175;
      7'd58: return 11'd150;
      7'd59: return 11'd125;
      7'd60: return 11'd100;
      7'd61: return 11'd75;
      7'd62: return 11'd50;
      7'd63: return 11'd25;
      7'd64: return 11'd0;
      default: return 11'd0;
    endcase
  endfunction

  logic [5:0]  offset;
  logic [6:0]  mirror;
  logic [10:0] cosine;
  logic [10:0] sine;

  assign offset = index[5:0];
  assign mirror = 7'd64 - {1'b0, offset};
  assign cosine = quarter({1'b0, offset});
  assign sine = quarter(mirror);

  // W^t = c(r) - j*c(64-r) turned by -j once per quadrant; the inverse takes the conjugate
  assign coeff_i = {1'b0, index[6] ? sine : cosine};
  assign coeff_q = {1'b0, index[6] ? cosine : sine};
  assign negate_i = index[6] ^ index[7];
  assign negate_q = ~index[7] ^ inverse;

endmodule
