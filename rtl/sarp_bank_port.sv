module sarp_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_pending;
  logic        gclk;
  logic [63:0] sram_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  // clock for the macro and the capture register
  sarp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable | read_pending),
    .test_en (test_en),
    .gclk    (gclk)
  );

  sarp_sram_512x64 u_sram (
    .clk    (gclk),
    .enable (enable),
    .write  (write),
    .read   (~write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (sram_data)
  );

  // The capture register loads on every gated edge with no enable in front of it, because the macro output
  // leaves no time for a multiplexer. Its value is used only in the cycle after a read's capture edge.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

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
