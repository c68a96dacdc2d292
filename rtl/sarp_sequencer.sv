module sarp_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // sample writer
  input  logic                 wr_grant,
  input  logic [63:0]          wr_data,
  input  logic                 row_written,
  input  logic [4:0]           row_index,
  input  logic                 patch_abort,

  // read side: position of the next group, its candidate and issue
  output logic                 read_azimuth,
  output logic [2:0]           read_pass,
  output logic [6:0]           read_block,
  output logic [5:0]           read_group,
  input  logic                 read_first,
  input  logic                 read_last,
  input  logic [3:0][4:0]      read_pulse,
  output logic                 read_load,
  output logic                 read_cancel,
  input  logic                 read_pending,
  output logic                 read_ready,
  input  logic                 read_go,
  output logic [3:0][3:0]      issue_shift,
  output logic                 issue_buffer,

  // write side: position of the next write-back
  output logic                 write_azimuth,
  output logic [2:0]           write_pass,
  output logic [6:0]           write_block,
  output logic [5:0]           write_group,
  input  logic                 write_last,
  output logic                 write_load,
  output logic                 write_buffer,

  // block exponents from the write register
  input  logic                 block_done,
  input  logic [3:0]           block_bits,
  input  logic                 block_azimuth,
  input  logic [2:0]           block_pass,

  // status
  input  logic [6:0]           exp_col,
  output logic [5:0]           exp_value,
  output logic                 busy,
  output logic                 image_start,
  output logic                 pulse_done,
  output logic                 reference_hold
);

  import sarp_pkg::*;

  localparam int LAG = (TWIDDLE_MULTIPLIERS == 2) ? 10 : 8;
  localparam int COLUMN_PAIRS = WORDS;

  // read position and candidate
  logic              candidate_azimuth;
  logic [2:0]        candidate_pass;
  logic [4:0]        candidate_row;
  logic              candidate_first;
  logic [3:0][3:0]   candidate_row_shift;
  logic [3:0][3:0]   row_shift_next;
  logic              position_valid;
  logic [1:0]        interval_wait;
  logic              range_landed;

  // write position and landing
  logic [LAG:1]      issued;
  logic              land_last;
  logic              land_azimuth;
  logic [2:0]        land_pass;
  logic [6:0]        land_block;
  logic              land_buffer;
  logic              landing;

  // patch state
  logic [5:0]        rows_written;
  logic [5:0]        rows_done;
  logic              azimuth_armed;
  logic              azimuth_active;
  logic [3:0]        draining;
  logic              events;
  logic              abort;

  // exponents
  logic [2:0]        writer_magnitude;
  logic [2:0]        grant_magnitude;
  logic [31:0][1:0]  writer_shift;
  logic [31:0][4:0]  row_exponent;
  logic              row_done;
  logic              land_gclk;
  logic              writer_shift_gclk;
  logic              row_exponent_gclk;
  logic [4:0]        exponent_row;
  logic [4:0]        exponent;
  logic [1:0]        row_shift;
  logic [4:0]        exponent_max;
  logic [5:0]        exponent_bits_max;
  logic [5:0]        azimuth_base;
  logic [1:0]        block_shift;

  // column pair exponents, a chain that turns once per finished column pair
  logic [COLUMN_PAIRS-1:0][3:0] column_offset;
  logic [COLUMN_PAIRS-1:0][1:0] column_shift;
  logic              chain_gclk;
  logic              rotate;
  logic [3:0]        offset_next;
  logic [1:0]        pending_pairs;
  logic [1:0]        pair_shift;
  logic [1:0]        pair_entry;

  logic              read_buffer_toggle;
  logic              write_buffer_toggle;

  function automatic logic [1:0] shift_of_bits(input logic [3:0] bits);
    return (bits > 4'd12) ? 2'(bits - 4'd12) : 2'd0;
  endfunction

  function automatic logic [2:0] high_magnitude(input logic [63:0] data);
    logic [2:0] result;
    result = '0;
    for (int part = 0; part < 4; part++) begin
      result = result | (data[16 * part + 12 +: 3] ^ {3{data[16 * part + 15]}});
    end
    return result;
  endfunction

  function automatic logic is_twiddle(input logic azimuth, input logic [2:0] pass);
    if (azimuth) begin
      return pass == 3'd0 || pass == 3'd1 || pass == 3'd4;
    end
    return pass != 3'd3 && pass != 3'd7;
  endfunction

  function automatic logic [1:0] shift_of_magnitude(input logic [2:0] magnitude);
    if (magnitude[2]) begin
      return 2'd3;
    end
    if (magnitude[1]) begin
      return 2'd2;
    end
    return {1'b0, magnitude[0]};
  endfunction

  // next group in issue order: groups, then passes of a row, rows, then column pairs, passes and the next patch
  function automatic logic [16:0] next_position(input logic azimuth, input logic [2:0] pass, input logic [6:0] block,
                                                input logic [5:0] group, input logic last);
    if (!last) begin
      return {azimuth, pass, block, group + 6'd1};
    end
    if (!azimuth && pass != 3'd7) begin
      return {1'b0, pass + 3'd1, block, 6'd0};
    end
    if (!azimuth) begin
      return {block[4:0] == 5'd31, 3'd0, 2'b00, block[4:0] + 5'd1, 6'd0};
    end
    if (block != 7'd127) begin
      return {1'b1, pass, block + 7'd1, 6'd0};
    end
    if (pass != 3'd5) begin
      return {1'b1, pass + 3'd1, 7'd0, 6'd0};
    end
    return '0;
  endfunction

  assign abort = patch_abort & (rows_written != 6'd32) & ~azimuth_active;
  assign events = (draining == 4'd0);

  // abort: stop issue, cancel the candidate, let the groups in flight land and ignore their events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= '0;
    end else if (abort) begin
      draining <= 4'd15;
    end else if (draining != 4'd0) begin
      draining <= draining - 4'd1;
    end
  end

  assign read_cancel = abort;

  // read position
  assign position_valid = (draining == 4'd0) & ~abort
                          & (read_azimuth ? azimuth_armed : (rows_written > {1'b0, read_block[4:0]}));
  assign read_load = position_valid & (~read_pending | read_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {read_azimuth, read_pass, read_block, read_group} <= '0;
    end else if (draining == 4'd1) begin
      {read_azimuth, read_pass, read_block, read_group} <= '0;
    end else if (read_load) begin
      {read_azimuth, read_pass, read_block, read_group} <= next_position(read_azimuth, read_pass, read_block,
                                                                         read_group, read_last);
    end
  end

  // row alignment of the first azimuth pass: Emax - E(p) + sa, at most 15
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [5:0] difference;
      difference = azimuth_base - {1'b0, row_exponent[read_pulse[m]]};
      row_shift_next[m] = (difference > 6'd15) ? 4'd15 : difference[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_row <= '0;
      candidate_first <= 1'b0;
      candidate_row_shift <= '0;
    end else if (read_load) begin
      candidate_row <= read_block[4:0];
      candidate_first <= read_first;
      candidate_row_shift <= row_shift_next;
    end
  end

  // A cancelled reference group would hold the ring's writes until the next
  // patch's first load, so the candidate's pass returns with the read position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_azimuth <= 1'b0;
      candidate_pass <= '0;
    end else if (draining == 4'd1) begin
      candidate_azimuth <= 1'b0;
      candidate_pass <= '0;
    end else if (read_load) begin
      candidate_azimuth <= read_azimuth;
      candidate_pass <= read_pass;
    end
  end

  // A range pass waits for the last write-back of the one before it, which also brings its block exponent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_wait <= '0;
      range_landed <= 1'b1;
    end else begin
      if (read_go) begin
        interval_wait <= (TWIDDLE_MULTIPLIERS == 2 && is_twiddle(candidate_azimuth, candidate_pass)) ? 2'd3 : 2'd1;
      end else if (interval_wait != 2'd0) begin
        interval_wait <= interval_wait - 2'd1;
      end
      if (draining == 4'd1) begin
        range_landed <= 1'b1;
      end else if (events && landing && land_last && !land_azimuth) begin
        range_landed <= 1'b1;
      end else if (read_go && !candidate_azimuth && candidate_first) begin
        range_landed <= 1'b0;
      end
    end
  end

  assign read_ready = (interval_wait == 2'd0) & (candidate_azimuth | ~candidate_first | range_landed);

  // pre-shift of the issued group
  always_comb begin
    logic [1:0] uniform;
    if (!candidate_azimuth) begin
      uniform = (candidate_pass == 3'd0) ? writer_shift[candidate_row] : row_shift;
    end else if (candidate_first) begin
      uniform = pair_entry;
    end else begin
      uniform = pair_shift;
    end
    for (int m = 0; m < 4; m++) begin
      issue_shift[m] = (candidate_azimuth && candidate_pass == 3'd0) ? candidate_row_shift[m] : {2'b00, uniform};
    end
  end

  assign pair_entry = (pending_pairs == 2'd0) ? column_shift[0] : column_shift[1];

  // write buffer of the group, alternating where two are kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_toggle <= 1'b0;
      write_buffer_toggle <= 1'b0;
    end else begin
      if (read_go) begin
        read_buffer_toggle <= ~read_buffer_toggle;
      end
      if (write_load) begin
        write_buffer_toggle <= ~write_buffer_toggle;
      end
    end
  end

  assign issue_buffer = read_buffer_toggle;
  assign write_buffer = land_buffer;

  // write side follows the issue order one lag later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= {issued[LAG-1:1], read_go};
    end
  end

  assign write_load = issued[LAG-1];
  assign landing = issued[LAG];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {write_azimuth, write_pass, write_block, write_group} <= '0;
    end else begin
      if (draining == 4'd1) begin
        {write_azimuth, write_pass, write_block, write_group} <= '0;
      end else if (write_load) begin
        {write_azimuth, write_pass, write_block, write_group} <= next_position(write_azimuth, write_pass,
                                                                               write_block, write_group, write_last);
      end
    end
  end

  // landing position
  sarp_clock_gate u_land_clock_gate (
    .clk     (clk),
    .enable  (write_load | ~rst_n),
    .test_en (test_en),
    .gclk    (land_gclk)
  );

  always_ff @(posedge land_gclk or negedge rst_n) begin
    if (!rst_n) begin
      land_last <= 1'b0;
      land_azimuth <= 1'b0;
      land_pass <= '0;
      land_block <= '0;
      land_buffer <= 1'b0;
    end else begin
      land_last <= write_last;
      land_azimuth <= write_azimuth;
      land_pass <= write_pass;
      land_block <= write_block;
      land_buffer <= write_buffer_toggle;
    end
  end

  // rows of the patch
  assign grant_magnitude = wr_grant ? high_magnitude(wr_data) : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= '0;
      writer_magnitude <= '0;
    end else begin
      if (abort || row_written) begin
        writer_magnitude <= '0;
      end else begin
        writer_magnitude <= writer_magnitude | grant_magnitude;
      end
      if (abort) begin
        rows_written <= '0;
      end else if (rows_done == 6'd32) begin
        rows_written <= '0;
      end else if (row_written) begin
        rows_written <= rows_written + 6'd1;
      end
    end
  end

  // writer shift of each row
  // The gate opens once a row is written, and the row index still selects the
  // entry, so the other rows reload their own value in that cycle.
  sarp_clock_gate u_writer_shift_clock_gate (
    .clk     (clk),
    .enable  (row_written | ~rst_n),
    .test_en (test_en),
    .gclk    (writer_shift_gclk)
  );

  always_ff @(posedge writer_shift_gclk or negedge rst_n) begin
    if (!rst_n) begin
      writer_shift <= '0;
    end else begin
      writer_shift[row_index] <= shift_of_magnitude(writer_magnitude | grant_magnitude);
    end
  end

  // row exponents: F1 starts from the writer's shift, each range pass adds its own
  assign block_shift = shift_of_bits(block_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_row <= '0;
      exponent <= '0;
      row_shift <= '0;
      exponent_max <= '0;
      exponent_bits_max <= '0;
    end else begin
      if (read_go && !candidate_azimuth && candidate_pass == 3'd0 && candidate_first) begin
        exponent_row <= candidate_row;
        exponent <= {3'b000, writer_shift[candidate_row]};
      end else if (events && block_done && !block_azimuth && block_pass != 3'd7) begin
        exponent <= exponent + {3'b000, block_shift};
      end
      if (events && block_done && !block_azimuth) begin
        row_shift <= block_shift;
      end
      if (abort) begin
        exponent_max <= '0;
        exponent_bits_max <= '0;
      end else if (row_done) begin
        if (exponent > exponent_max) begin
          exponent_max <= exponent;
        end
        if ({1'b0, exponent} + {2'b00, block_bits} > exponent_bits_max) begin
          exponent_bits_max <= {1'b0, exponent} + {2'b00, block_bits};
        end
      end else if (rows_done == 6'd32) begin
        exponent_max <= '0;
        exponent_bits_max <= '0;
      end
    end
  end

  assign row_done = events & block_done & ~block_azimuth & (block_pass == 3'd7);

  sarp_clock_gate u_row_exponent_clock_gate (
    .clk     (clk),
    .enable  (row_done | ~rst_n),
    .test_en (test_en),
    .gclk    (row_exponent_gclk)
  );

  always_ff @(posedge row_exponent_gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_exponent <= '0;
    end else begin
      row_exponent[exponent_row] <= exponent;
    end
  end

  // patch progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
      azimuth_armed <= 1'b0;
      azimuth_active <= 1'b0;
      azimuth_base <= '0;
      pulse_done <= 1'b0;
      image_start <= 1'b0;
    end else begin
      pulse_done <= events & landing & land_last & ~land_azimuth & (land_pass == 3'd7);
      image_start <= events & landing & land_last & land_azimuth & (land_pass == 3'd5) & (land_block == 7'd127);
      if (abort) begin
        rows_done <= '0;
      end else if (rows_done == 6'd32) begin
        rows_done <= '0;
      end else if (events && landing && land_last && !land_azimuth && land_pass == 3'd7) begin
        rows_done <= rows_done + 6'd1;
      end
      if (rows_done == 6'd32) begin
        azimuth_armed <= 1'b1;
        azimuth_active <= 1'b1;
        if (exponent_bits_max > {1'b0, exponent_max} + 6'd12) begin
          azimuth_base <= exponent_bits_max - 6'd12;
        end else begin
          azimuth_base <= {1'b0, exponent_max};
        end
      end else if (read_load && read_azimuth && read_last && read_pass == 3'd5 && read_block == 7'd127) begin
        azimuth_armed <= 1'b0;
      end
      if (image_start) begin
        azimuth_active <= 1'b0;
      end
    end
  end

  assign busy = (rows_written != 6'd0) | (rows_done != 6'd0) | azimuth_active | (draining != 4'd0) | (|issued);

  // column pair exponent chain
  assign rotate = events & block_done & block_azimuth;
  assign offset_next = (block_pass == 3'd0) ? 4'd0 : column_offset[0] + {2'b00, column_shift[0]};

  sarp_clock_gate u_chain_clock_gate (
    .clk     (clk),
    .enable  (rotate),
    .test_en (test_en),
    .gclk    (chain_gclk)
  );

  always_ff @(posedge chain_gclk or negedge rst_n) begin
    if (!rst_n) begin
      column_offset <= '0;
      column_shift <= '0;
    end else begin
      column_offset <= {offset_next, column_offset[COLUMN_PAIRS-1:1]};
      column_shift <= {block_shift, column_shift[COLUMN_PAIRS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_pairs <= '0;
      pair_shift <= '0;
    end else begin
      if (read_go && candidate_azimuth && candidate_first) begin
        pair_shift <= pair_entry;
      end
      if (draining == 4'd1) begin
        pending_pairs <= '0;
      end else begin
        pending_pairs <= pending_pairs + 2'(read_go && candidate_azimuth && candidate_first) - 2'(rotate);
      end
    end
  end

  // image exponent of a column pair, one cycle after its index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_value <= '0;
    end else begin
      exp_value <= azimuth_base + {2'b00, column_offset[exp_col]};
    end
  end

  // ring writes wait while a reference pass may read the store
  assign reference_hold = ((read_pass == 3'd3 && !read_azimuth) || (read_pass == 3'd2 && read_azimuth))
                          | ((candidate_pass == 3'd3 && !candidate_azimuth) || (candidate_pass == 3'd2 && candidate_azimuth));

endmodule
