module sarp_sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        wr_req,
  output logic [4:0]  wr_pulse,
  output logic [6:0]  wr_word,
  output logic [63:0] wr_data,
  input  logic        wr_grant,
  output logic        row_written,
  output logic [4:0]  row_index,
  output logic        patch_abort,

  input  logic        engine_busy,
  input  logic [5:0]  rows_read,
  input  logic [19:0] idle_limit,
  output logic        err_patch_dropped,
  output logic        err_framing
);

  typedef enum logic [1:0] {
    HUNT,
    PULSE,
    GAP,
    DONE
  } state_t;

  // input registers
  logic        valid_in;
  logic        start_in;
  logic [31:0] sample_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in  <= 1'b0;
      start_in  <= 1'b0;
      sample_in <= '0;
    end else begin
      valid_in  <= smp_valid;
      start_in  <= smp_start;
      sample_in <= {smp_q, smp_i};
    end
  end

  // The count is kept one edge ahead, as the value that this edge gives when valid_in is low, so that both
  // compares with IDLE_LIMIT need no adder. It saturates at 2^20, the idle count itself at 2^20 - 1.
  logic [20:0] idle_count_ahead;
  logic        idle_reached;
  logic        idle_expiring;

  assign idle_reached  = idle_count_ahead > {1'b0, idle_limit};
  assign idle_expiring = ~valid_in & (idle_count_ahead >= {1'b0, idle_limit});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_ahead <= 21'd1;
    end else if (valid_in) begin
      idle_count_ahead <= 21'd1;
    end else if (!idle_count_ahead[20]) begin
      idle_count_ahead <= idle_count_ahead + 21'd1;
    end
  end

  // starts and engine state
  logic busy_q;
  logic valid_start;
  logic patch_start;

  assign valid_start = valid_in & start_in;
  assign patch_start = valid_start & idle_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= engine_busy;
    end
  end

  // pulse and patch framing
  state_t      state;
  logic [4:0]  row;
  logic [7:0]  sample_count;
  logic        abandoned;
  logic        row_free;
  logic        too_early;
  logic        accept_patch;
  logic        take_sample;
  logic        drop_framing;
  logic        drop_unread;
  logic        drop_early;
  logic        stray_start;
  logic        overflow;
  logic        abort;

  // After an abort the engine's busy still shows the dropped rows while their groups in flight land, and it is
  // ignored then. This is safe because a patch start comes at least IDLE_LIMIT cycles after the last sample of the
  // dropped patch, and the bridge never lets IDLE_LIMIT fall below the range bound, so row 0 of the dropped patch
  // has landed before the new row 0 is written.
  assign too_early = busy_q & ~abandoned;

  assign row_free = rows_read > {1'b0, row + 5'd1};

  assign accept_patch = patch_start & (state == HUNT || state == DONE) & ~too_early & (rows_read != 6'd0);
  assign drop_early   = patch_start & (state == HUNT || state == DONE) & ~accept_patch;
  assign stray_start  = valid_start & ~patch_start & (state == DONE);

  assign drop_framing = (state == PULSE & valid_start) | ((state == PULSE || state == GAP) & idle_expiring);
  assign drop_unread  = (state == GAP) & valid_start & ~row_free;

  assign take_sample = accept_patch | (state == PULSE & valid_in & ~valid_start) | (state == GAP & valid_start & row_free);

  assign abort = drop_framing | drop_unread | overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      row          <= '0;
      sample_count <= '0;
    end else if (abort || drop_early) begin
      state        <= HUNT;
    end else if (accept_patch) begin
      state        <= PULSE;
      row          <= '0;
      sample_count <= 8'd1;
    end else if (state == GAP && valid_start) begin
      state        <= PULSE;
      row          <= row + 5'd1;
      sample_count <= 8'd1;
    end else if (state == PULSE && valid_in) begin
      sample_count <= sample_count + 8'd1;
      if (sample_count == 8'd255 && row == 5'd31) begin
        state <= DONE;
      end else if (sample_count == 8'd255) begin
        state <= GAP;
      end
    end else if (stray_start) begin
      state        <= HUNT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (abort) begin
      abandoned <= 1'b1;
    end else if (accept_patch || !busy_q) begin
      abandoned <= 1'b0;
    end
  end

  // sample pairing
  logic [31:0] even_sample;
  logic        word_ready;
  logic [75:0] new_entry;

  assign word_ready = (state == PULSE) & valid_in & ~valid_start & sample_count[0];
  assign new_entry  = {row, sample_count[7:1], sample_in, even_sample};

  logic        even_gclk;

  sarp_clock_gate u_even_clock_gate (
    .clk     (clk),
    .enable  ((take_sample & ~word_ready) | ~rst_n),
    .test_en (test_en),
    .gclk    (even_gclk)
  );

  always_ff @(posedge even_gclk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else begin
      even_sample <= sample_in;
    end
  end

  // two-word write buffer, head in entry 0
  logic        head_valid;
  logic        tail_valid;
  logic [75:0] head_entry;
  logic [75:0] tail_entry;
  logic        pop;

  assign pop      = head_valid & wr_grant;
  assign overflow = word_ready & tail_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_entry <= '0;
      tail_entry <= '0;
    end else if (abort) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || (pop && !tail_valid)) begin
        head_valid <= word_ready;
        head_entry <= new_entry;
      end else if (pop) begin
        head_entry <= tail_entry;
      end
      if (head_valid && !pop && !tail_valid) begin
        tail_valid <= word_ready;
        tail_entry <= new_entry;
      end else if (pop && tail_valid) begin
        tail_valid <= word_ready;
        tail_entry <= new_entry;
      end
    end
  end

  assign wr_req   = head_valid;
  assign wr_pulse = head_entry[75:71];
  assign wr_word  = head_entry[70:64];
  assign wr_data  = head_entry[63:0];

  // engine strobes and error causes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written       <= 1'b0;
      row_index         <= '0;
      patch_abort       <= 1'b0;
      err_patch_dropped <= 1'b0;
      err_framing       <= 1'b0;
    end else begin
      row_written       <= pop & (wr_word == 7'd127) & ~abort;
      row_index         <= wr_pulse;
      patch_abort       <= abort;
      err_patch_dropped <= drop_unread | drop_early | overflow;
      err_framing       <= drop_framing | stray_start;
    end
  end

endmodule
