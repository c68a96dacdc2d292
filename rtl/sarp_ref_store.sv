module sarp_ref_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // engine reads, data two cycles later
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [47:0] read_data,
  input  logic        hold,

  // ring write queue
  input  logic        ref_push,
  input  logic [8:0]  ref_addr,
  input  logic [47:0] ref_data,
  output logic        ref_full,
  output logic        ref_idle
);

  logic [3:0][8:0]  queue_address;
  logic [3:0][47:0] queue_data;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic             accept;
  logic             drain;

  logic             read_waiting;
  logic             gclk;
  logic             enable;
  logic [63:0]      sram_data;
  logic [15:0]      unused_sram_data;

  // The queue is not drained during a reference pass, so that every pass sees one set of coefficients.
  assign accept = ref_push & ~ref_full;
  assign drain = (count != 3'd0) & ~read & ~hold;

  // queue entries, each behind its own clock gate
  for (genvar entry = 0; entry < 4; entry++) begin : queue_entry
    logic        entry_gclk;
    logic [8:0]  entry_address;
    logic [47:0] entry_data;

    sarp_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  ((accept & (tail == 2'(entry))) | ~rst_n),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_address <= '0;
        entry_data <= '0;
      end else begin
        entry_address <= ref_addr;
        entry_data <= ref_data;
      end
    end

    assign queue_address[entry] = entry_address;
    assign queue_data[entry] = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (drain) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(accept) - 3'(drain);
    end
  end

  assign ref_full = (count == 3'd4);
  assign ref_idle = (count == 3'd0);

  // macro and capture register
  assign enable = read | drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= read;
    end
  end

  sarp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable | read_waiting),
    .test_en (test_en),
    .gclk    (gclk)
  );

  sarp_sram_512x64 u_sram (
    .clk    (gclk),
    .enable (enable),
    .write  (~read),
    .read   (read),
    .addr   (read ? read_address : queue_address[head]),
    .wdata  ({16'h0000, queue_data[head]}),
    .rdata  (sram_data)
  );

  // captured with no logic after the macro, as in the bank ports
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data[47:0];
    end
  end

  assign unused_sram_data = sram_data[63:48];

  // The reset must change only just after a rising edge, in the timed path from its synchronizer. A reset that
  // cleared the address and control registers later in the cycle would move the macro's inputs inside its setup
  // window.
  logic armed = 1'b0;
  logic reset_at_fall;

  always_ff @(negedge clk) begin
    armed <= 1'b1;
    reset_at_fall <= rst_n;
  end

  assert property (@(posedge clk) !armed || rst_n == reset_at_fall);

endmodule
