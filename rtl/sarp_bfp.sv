module sarp_bfp (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // cycle 2: pre-shift into the butterfly input register
  input  logic                 load,
  input  logic                 advance,
  input  logic [1:0]           mapping,
  input  logic [3:0][63:0]     read_words,
  input  logic [3:0][3:0]      shift,
  output logic [3:0][12:0]     butterfly_i,
  output logic [3:0][12:0]     butterfly_q,

  // cycle 6: saturation and the write register
  input  logic                 place,
  input  logic                 place_adjacent,
  input  logic                 place_high,
  input  logic                 place_buffer,
  input  logic [3:0][2:0]      result_source,
  input  logic [1:0][31:0]     bypass,
  input  logic [2:0][18:0]     product_i,
  input  logic [2:0][18:0]     product_q,
  input  logic                 block_first,
  input  logic                 block_last,
  input  logic                 write_buffer,
  output logic [3:0][63:0]     write_words,
  output logic                 block_done,
  output logic [3:0]           block_bits
);

  import sarp_pkg::*;

  localparam int BUFFERS = (TWIDDLE_MULTIPLIERS == 2) ? 2 : 1;

  // mapping of the group words onto the butterfly inputs
  localparam logic [1:0] MAP_STRIDE = 2'd0;
  localparam logic [1:0] MAP_ADJACENT = 2'd1;

  // result sources
  localparam logic [2:0] FROM_BYPASS0 = 3'd1;
  localparam logic [2:0] FROM_BYPASS2 = 3'd2;
  localparam logic [2:0] FROM_MULT0 = 3'd3;
  localparam logic [2:0] FROM_MULT1 = 3'd4;
  localparam logic [2:0] FROM_MULT2 = 3'd5;

  logic                 input_gclk;
  logic                 write_gclk;

  logic [3:0][12:0]     low_i;
  logic [3:0][12:0]     low_q;
  logic [3:0][12:0]     high_i;
  logic [3:0][12:0]     high_q;
  logic [3:0][12:0]     next_a_i;
  logic [3:0][12:0]     next_a_q;
  logic [3:0][12:0]     next_b_i;
  logic [3:0][12:0]     next_b_q;
  logic [3:0][12:0]     second_i;
  logic [3:0][12:0]     second_q;

  logic [2:0][15:0]     rounded_i;
  logic [2:0][15:0]     rounded_q;
  logic [3:0][31:0]     result;
  logic [3:0]           result_valid;
  logic [14:0]          magnitude;
  logic [14:0]          block_magnitude;

  logic [BUFFERS-1:0][3:0][63:0] buffer;
  logic                 output_buffer;

  // arithmetic right shift that truncates, low 13 bits kept
  function automatic logic [12:0] pre_shift(input logic [15:0] value, input logic [3:0] amount);
    return 13'($signed(value) >>> amount);
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    logic overflow;
    overflow = (value[18:15] != {4{value[15]}});
    if (overflow) begin
      return value[18] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [3:0] bit_length(input logic [14:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return length;
  endfunction

  // pre-shift of each word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [63:0] word;
      word = read_words[k];
      low_i[k] = pre_shift(word[15:0], shift[k]);
      low_q[k] = pre_shift(word[31:16], shift[k]);
      high_i[k] = pre_shift(word[47:32], shift[k]);
      high_q[k] = pre_shift(word[63:48], shift[k]);
    end
  end

  // Butterfly order: (a0, a2, a1, a3) for radix 4 so that the first adder level pairs neighbours, and two neighbour
  // pairs for radix 2. Butterfly A takes the low points of a strided group or the first two words of an adjacent one.
  always_comb begin
    next_a_i[0] = low_i[0];
    next_a_q[0] = low_q[0];
    next_b_i[3] = high_i[3];
    next_b_q[3] = high_q[3];
    case (mapping)
      MAP_STRIDE: begin
        next_a_i[1] = low_i[2];
        next_a_q[1] = low_q[2];
        next_a_i[2] = low_i[1];
        next_a_q[2] = low_q[1];
        next_a_i[3] = low_i[3];
        next_a_q[3] = low_q[3];
        next_b_i[0] = high_i[0];
        next_b_q[0] = high_q[0];
        next_b_i[1] = high_i[2];
        next_b_q[1] = high_q[2];
        next_b_i[2] = high_i[1];
        next_b_q[2] = high_q[1];
      end
      MAP_ADJACENT: begin
        next_a_i[1] = low_i[1];
        next_a_q[1] = low_q[1];
        next_a_i[2] = high_i[0];
        next_a_q[2] = high_q[0];
        next_a_i[3] = high_i[1];
        next_a_q[3] = high_q[1];
        next_b_i[0] = low_i[2];
        next_b_q[0] = low_q[2];
        next_b_i[1] = low_i[3];
        next_b_q[1] = low_q[3];
        next_b_i[2] = high_i[2];
        next_b_q[2] = high_q[2];
      end
      default: begin
        next_a_i[1] = low_i[1];
        next_a_q[1] = low_q[1];
        next_a_i[2] = low_i[2];
        next_a_q[2] = low_q[2];
        next_a_i[3] = low_i[3];
        next_a_q[3] = low_q[3];
        next_b_i[0] = high_i[0];
        next_b_q[0] = high_q[0];
        next_b_i[1] = high_i[1];
        next_b_q[1] = high_q[1];
        next_b_i[2] = high_i[2];
        next_b_q[2] = high_q[2];
      end
    endcase
  end

  sarp_clock_gate u_input_clock_gate (
    .clk     (clk),
    .enable  (load | advance),
    .test_en (test_en),
    .gclk    (input_gclk)
  );

  // butterfly input register, butterfly B moves up after A
  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_i <= '0;
      butterfly_q <= '0;
      second_i <= '0;
      second_q <= '0;
    end else if (load) begin
      butterfly_i <= next_a_i;
      butterfly_q <= next_a_q;
      second_i <= next_b_i;
      second_q <= next_b_q;
    end else begin
      butterfly_i <= second_i;
      butterfly_q <= second_q;
    end
  end

  // rounding was added in the multiplier, saturation here
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      rounded_i[m] = saturate(product_i[m]);
      rounded_q[m] = saturate(product_q[m]);
    end
  end

  // results of this cycle in butterfly output order
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      result_valid[m] = 1'b1;
      case (result_source[m])
        FROM_BYPASS0: result[m] = bypass[0];
        FROM_BYPASS2: result[m] = bypass[1];
        FROM_MULT0: result[m] = {rounded_q[0], rounded_i[0]};
        FROM_MULT1: result[m] = {rounded_q[1], rounded_i[1]};
        FROM_MULT2: result[m] = {rounded_q[2], rounded_i[2]};
        default: begin
          result[m] = '0;
          result_valid[m] = 1'b0;
        end
      endcase
    end
  end

  // magnitude bits of every part written
  always_comb begin
    magnitude = '0;
    for (int m = 0; m < 4; m++) begin
      logic [31:0] point;
      point = result[m];
      if (place && result_valid[m]) begin
        magnitude = magnitude | (point[14:0] ^ {15{point[15]}});
        magnitude = magnitude | (point[30:16] ^ {15{point[31]}});
      end
    end
  end

  sarp_clock_gate u_write_clock_gate (
    .clk     (clk),
    .enable  (place),
    .test_en (test_en),
    .gclk    (write_gclk)
  );

  // Write register. A strided result m goes to word m, low point for butterfly A and high for B. An adjacent
  // result m goes to word m/2 of its half, low point for even m.
  for (genvar n = 0; n < BUFFERS; n++) begin : half
    for (genvar k = 0; k < 4; k++) begin : word
      for (genvar h = 0; h < 2; h++) begin : point
        logic        take;
        logic [31:0] value;
        logic [31:0] held;

        always_comb begin
          if (place_adjacent) begin
            take = result_valid[2 * (k % 2) + h] && (place_high == (k >= 2));
            value = result[2 * (k % 2) + h];
          end else begin
            take = result_valid[k] && (place_high == (h == 1));
            value = result[k];
          end
          take = take && place && (BUFFERS == 1 || place_buffer == (n == 1));
        end

        logic        point_gclk;

        sarp_clock_gate u_clock_gate (
          .clk     (clk),
          .enable  (take | ~rst_n),
          .test_en (test_en),
          .gclk    (point_gclk)
        );

        always_ff @(posedge point_gclk or negedge rst_n) begin
          if (!rst_n) begin
            held <= '0;
          end else begin
            held <= value;
          end
        end

        assign buffer[n][k][32 * h +: 32] = held;
      end
    end
  end

  // block exponent tracking
  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_magnitude <= '0;
    end else if (block_first) begin
      block_magnitude <= magnitude;
    end else begin
      block_magnitude <= block_magnitude | magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      block_bits <= '0;
    end else begin
      block_done <= place & block_last;
      if (place & block_last) begin
        block_bits <= bit_length(block_first ? magnitude : (block_magnitude | magnitude));
      end
    end
  end

  // write-back words
  assign output_buffer = (BUFFERS == 2) && write_buffer;
  assign write_words = buffer[BUFFERS == 2 ? int'(output_buffer) : 0];

endmodule
