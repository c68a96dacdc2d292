module sarp_image_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        image_start,

  output logic        rd_req,
  output logic [4:0]  rd_pulse,
  output logic [6:0]  rd_word,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic [6:0]  exp_col,
  input  logic [5:0]  exp_value,

  output logic        img_valid,
  input  logic        img_ready,
  output logic [63:0] img_data,
  output logic        img_last,
  output logic [5:0]  img_exponent,

  output logic [5:0]  rows_read
);

  // A read is granted only with room for its beat: five slots cover the four cycles from grant to the output
  // register and the cycle in which a transfer frees its slot, so the link runs at one beat a cycle.
  localparam int SLOTS = 5;
  localparam int QUEUE_DEPTH = SLOTS - 1;

  // read requests
  logic       active;
  logic       grant;
  logic       last_address;
  logic       active_next;
  logic       transfer;
  logic [2:0] slots_used;
  logic [2:0] slots_next;

  assign grant        = rd_req & rd_grant;
  assign last_address = (rd_pulse == 5'd31) & (rd_word == 7'd127);
  assign active_next  = image_start | (active & ~(grant & last_address));
  assign transfer     = img_valid & img_ready;
  assign slots_next   = slots_used + {2'b00, grant} - {2'b00, transfer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      rd_req     <= 1'b0;
      rd_pulse   <= '0;
      rd_word    <= '0;
      rows_read  <= 6'd32;
      slots_used <= '0;
    end else begin
      active     <= active_next;
      rd_req     <= active_next & (slots_next < 3'(SLOTS));
      slots_used <= slots_next;
      if (image_start) begin
        rd_pulse  <= '0;
        rd_word   <= '0;
        rows_read <= '0;
      end else if (grant) begin
        rd_word <= rd_word + 7'd1;
        if (rd_word == 7'd127) begin
          rd_pulse  <= rd_pulse + 5'd1;
          rows_read <= {1'b0, rd_pulse} + 6'd1;
        end
      end
    end
  end

  // exponent and last flag, aligned with the read data two cycles after the grant
  logic       last_granted;
  logic       last_returned;
  logic [5:0] exponent_returned;

  assign exp_col = rd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted      <= 1'b0;
      last_returned     <= 1'b0;
      exponent_returned <= '0;
    end else begin
      last_granted      <= grant & last_address;
      last_returned     <= last_granted;
      exponent_returned <= exp_value;
    end
  end

  // capture register
  logic        capture_valid;
  logic [70:0] capture_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_beat  <= '0;
    end else begin
      capture_valid <= rd_valid;
      capture_beat  <= {last_returned, exponent_returned, rd_data};
    end
  end

  // skid queue behind the output register
  logic [70:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic        output_free;
  logic        load_from_queue;
  logic        load_from_capture;
  logic        push;

  assign output_free       = ~img_valid | img_ready;
  assign load_from_queue   = output_free & (queue_count != 3'd0);
  assign load_from_capture = output_free & (queue_count == 3'd0) & capture_valid;
  assign push              = capture_valid & ~load_from_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (load_from_queue) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, load_from_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= capture_beat;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid    <= 1'b0;
      img_last     <= 1'b0;
      img_exponent <= '0;
      img_data     <= '0;
    end else if (output_free) begin
      img_valid <= load_from_queue | load_from_capture;
      if (load_from_queue) begin
        {img_last, img_exponent, img_data} <= queue[queue_read];
      end else if (load_from_capture) begin
        {img_last, img_exponent, img_data} <= capture_beat;
      end
    end
  end

endmodule
