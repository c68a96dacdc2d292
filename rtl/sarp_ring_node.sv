module sarp_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [63:0] reg_wdata,
  input  logic [63:0] reg_rdata,
  output logic        ring_error
);

  // After reset the node waits for an idle cycle, so that it never takes the tail of a frame as its start.
  logic in_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else if (!ring_in_valid) begin
      in_step <= 1'b1;
    end
  end

  // frame position: bytes seen so far, 10 for a full frame
  logic [3:0] position;
  logic       overlong;
  logic       taken;
  logic       write;
  logic       live;
  logic       header;
  logic       taken_here;
  logic       data_byte;
  logic       read_byte;
  logic       frame_end;

  assign live       = in_step & ring_in_valid;
  assign header     = live & (position == 4'd0);
  assign taken_here = ~ring_in_data[7] & (ring_in_data[6:0] == 7'd0);
  assign data_byte  = live & (position >= 4'd2) & (position <= 4'd9);
  assign read_byte  = data_byte & taken & ~write;
  assign frame_end  = in_step & ~ring_in_valid & (position != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      overlong <= 1'b0;
      taken    <= 1'b0;
      write    <= 1'b0;
      reg_addr <= '0;
    end else if (live) begin
      if (position != 4'd10) begin
        position <= position + 4'd1;
      end
      if (position == 4'd10) begin
        overlong <= 1'b1;
      end
      if (header) begin
        taken <= taken_here;
      end
      if (position == 4'd1) begin
        write    <= ring_in_data[7];
        reg_addr <= ring_in_data[6:0];
      end
    end else if (frame_end) begin
      position <= '0;
      overlong <= 1'b0;
      taken    <= 1'b0;
    end
  end

  // data bytes: write data shifts in, read data shifts out
  logic [63:0] data_shift;
  logic [63:0] data_source;

  assign data_source = (read_byte && position == 4'd2) ? reg_rdata : data_shift;
  assign reg_wdata   = data_shift;

  logic data_gclk;

  sarp_clock_gate u_data_clock_gate (
    .clk     (clk),
    .enable  (data_byte | ~rst_n),
    .test_en (test_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= {ring_in_data, data_source[63:8]};
    end
  end

  // forwarding, one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= live;
      if (header && taken_here) begin
        ring_out_data <= 8'h80;
      end else if (header && !ring_in_data[7]) begin
        ring_out_data <= ring_in_data - 8'd1;
      end else if (read_byte) begin
        ring_out_data <= data_source[7:0];
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // register write and frame error strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write  <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      reg_write  <= frame_end & (position == 4'd10) & ~overlong & taken & write;
      ring_error <= (live & (position == 4'd10) & ~overlong) | (frame_end & (position != 4'd10));
    end
  end

endmodule
