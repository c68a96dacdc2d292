module sarp_address_gen (
  input  logic                 azimuth,
  input  logic [2:0]           pass,
  input  logic [6:0]           block,
  input  logic [5:0]           group,

  output logic [3:0]           used,
  output logic [3:0][4:0]      pulse,
  output logic [3:0][2:0]      bank,
  output logic [3:0][8:0]      address,
  output logic [2:0]           kind,
  output logic [1:0]           mapping,
  output logic                 inverse,
  output logic                 first,
  output logic                 last,
  output logic [6:0]           twiddle_a,
  output logic [6:0]           twiddle_b,
  output logic [8:0]           coefficient_address
);

  import sarp_pkg::*;

  // group kinds and word mappings
  localparam logic [2:0] KIND_TWIDDLE = 3'd0;
  localparam logic [2:0] KIND_PLAIN = 3'd1;
  localparam logic [2:0] KIND_PAIRS = 3'd2;
  localparam logic [2:0] KIND_RANGE_REFERENCE = 3'd3;
  localparam logic [2:0] KIND_AZIMUTH_REFERENCE = 3'd4;
  localparam logic [1:0] MAP_STRIDE = 2'd0;
  localparam logic [1:0] MAP_ADJACENT = 2'd1;
  localparam logic [1:0] MAP_PAIRS = 2'd2;

  logic [3:0][6:0] word;

  // words of the group: m is put in as one base-4 digit of the word or pulse index
  always_comb begin
    used = 4'b1111;
    kind = KIND_TWIDDLE;
    mapping = MAP_STRIDE;
    inverse = 1'b0;
    twiddle_a = '0;
    twiddle_b = '0;
    coefficient_address = '0;
    last = 1'b0;
    for (int m = 0; m < 4; m++) begin
      pulse[m] = block[4:0];
      word[m] = block;
    end

    if (!azimuth) begin
      last = (group[4:0] == 5'd31);
      case (pass)
        3'd0: begin
          for (int m = 0; m < 4; m++) begin
            word[m] = {2'(m), group[4:0]};
          end
          twiddle_a = {1'b0, group[4:0], 1'b0};
          twiddle_b = twiddle_a | 7'd1;
        end
        3'd1: begin
          for (int m = 0; m < 4; m++) begin
            word[m] = {group[4:3], 2'(m), group[2:0]};
          end
          twiddle_a = {1'b0, group[2:0], 3'b000};
          twiddle_b = twiddle_a | 7'd4;
        end
        3'd2: begin
          for (int m = 0; m < 4; m++) begin
            word[m] = {group[4:1], 2'(m), group[0]};
          end
          twiddle_a = {1'b0, group[0], 5'b00000};
          twiddle_b = twiddle_a | 7'd16;
        end
        3'd3: begin
          used = 4'b0011;
          kind = KIND_RANGE_REFERENCE;
          mapping = MAP_ADJACENT;
          last = (group == 6'd63);
          for (int m = 0; m < 4; m++) begin
            word[m] = {group, 1'(m)};
          end
          coefficient_address = {2'b00, group, 1'b0};
        end
        3'd4: begin
          mapping = MAP_ADJACENT;
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            word[m] = {group[4:0], 2'(m)};
          end
          // rev(2c, 3) for butterfly A, rev(2c + 1, 3) for B
          twiddle_a = {1'b0, group[0], 1'b0, group[2:1], group[4:3]};
          twiddle_b = twiddle_a | 7'd16;
        end
        3'd5: begin
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            word[m] = {group[4:1], 2'(m), group[0]};
          end
          twiddle_a = {1'b0, group[2:1], group[4:3], 2'b00};
          twiddle_b = twiddle_a;
        end
        3'd6: begin
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            word[m] = {group[4:3], 2'(m), group[2:0]};
          end
          twiddle_a = {1'b0, group[4:3], 4'b0000};
          twiddle_b = twiddle_a;
        end
        default: begin
          kind = KIND_PLAIN;
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            word[m] = {2'(m), group[4:0]};
          end
        end
      endcase
    end else begin
      last = (group[2:0] == 3'd7);
      case (pass)
        3'd0: begin
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {2'(m), group[2:0]};
          end
          twiddle_a = {1'b0, group[2:0], 3'b000};
          twiddle_b = twiddle_a;
        end
        3'd1: begin
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {group[2:1], 2'(m), group[0]};
          end
          twiddle_a = {1'b0, group[0], 5'b00000};
          twiddle_b = twiddle_a;
        end
        3'd2: begin
          used = 4'b0011;
          kind = KIND_AZIMUTH_REFERENCE;
          mapping = MAP_PAIRS;
          last = (group[3:0] == 4'd15);
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {group[3:0], 1'(m)};
          end
          coefficient_address = {5'd8 + {1'b0, block[6:3]}, group[3:0]};
        end
        3'd3: begin
          kind = KIND_PAIRS;
          mapping = MAP_PAIRS;
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {group[2:0], 2'(m)};
          end
          // 8 rev(2c, 2) for the first pair, 8 rev(2c + 1, 2) for the second
          twiddle_a = {group[0], 1'b0, group[2:1], 3'b000};
          twiddle_b = twiddle_a | 7'd32;
        end
        3'd4: begin
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {group[2:1], 2'(m), group[0]};
          end
          twiddle_a = {1'b0, group[2:1], 4'b0000};
          twiddle_b = twiddle_a;
        end
        default: begin
          kind = KIND_PLAIN;
          inverse = 1'b1;
          for (int m = 0; m < 4; m++) begin
            pulse[m] = {2'(m), group[2:0]};
          end
        end
      endcase
    end
  end

  assign first = (group == 6'd0);

  // bank and address of each word
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [6:0] this_word;
      this_word = word[m];
      bank[m] = bank_of(pulse[m], this_word);
      address[m] = address_of(pulse[m], this_word[6:3]);
    end
  end

endmodule
