module sarp_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,

  output logic         img_valid,
  input  logic         img_ready,
  output logic [63:0]  img_data,
  output logic         img_last,
  output logic [5:0]   img_exponent,

  output logic         evt_pulse_done,
  output logic         evt_error,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_n;
  logic fabric_rst_n;
  logic ring_rst_n;
  logic limit_rst_n;

  // reset synchronizers per domain
  sarp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  sarp_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_n)
  );

  sarp_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // ring reset on the core clock, for IDLE_LIMIT
  sarp_reset_sync u_limit_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (limit_rst_n)
  );

  // writer to engine
  logic        wr_req;
  logic [4:0]  wr_pulse;
  logic [6:0]  wr_word;
  logic [63:0] wr_data;
  logic        wr_grant;
  logic        row_written;
  logic [4:0]  row_index;
  logic        patch_abort;

  // reader to engine
  logic        rd_req;
  logic [4:0]  rd_pulse;
  logic [6:0]  rd_word;
  logic        rd_grant;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [6:0]  exp_col;
  logic [5:0]  exp_value;
  logic [5:0]  rows_read;

  // engine status
  logic        engine_busy;
  logic        image_start;
  logic        pulse_done;

  // reference writes and error causes
  logic        ref_push;
  logic [8:0]  ref_addr;
  logic [47:0] ref_data;
  logic        ref_full;
  logic        ref_idle;
  logic        err_patch_dropped;
  logic        err_framing;
  logic [19:0] idle_limit;

  sarp_sample_writer u_writer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .wr_req            (wr_req),
    .wr_pulse          (wr_pulse),
    .wr_word           (wr_word),
    .wr_data           (wr_data),
    .wr_grant          (wr_grant),
    .row_written       (row_written),
    .row_index         (row_index),
    .patch_abort       (patch_abort),
    .engine_busy       (engine_busy),
    .rows_read         (rows_read),
    .idle_limit        (idle_limit),
    .err_patch_dropped (err_patch_dropped),
    .err_framing       (err_framing)
  );

  sarp_engine u_engine (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .wr_req      (wr_req),
    .wr_pulse    (wr_pulse),
    .wr_word     (wr_word),
    .wr_data     (wr_data),
    .wr_grant    (wr_grant),
    .row_written (row_written),
    .row_index   (row_index),
    .patch_abort (patch_abort),
    .rd_req      (rd_req),
    .rd_pulse    (rd_pulse),
    .rd_word     (rd_word),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .exp_col     (exp_col),
    .exp_value   (exp_value),
    .busy        (engine_busy),
    .image_start (image_start),
    .pulse_done  (pulse_done),
    .ref_push    (ref_push),
    .ref_addr    (ref_addr),
    .ref_data    (ref_data),
    .ref_full    (ref_full),
    .ref_idle    (ref_idle)
  );

  sarp_image_reader u_reader (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .image_start  (image_start),
    .rd_req       (rd_req),
    .rd_pulse     (rd_pulse),
    .rd_word      (rd_word),
    .rd_grant     (rd_grant),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .exp_col      (exp_col),
    .exp_value    (exp_value),
    .img_valid    (img_valid),
    .img_ready    (img_ready),
    .img_data     (img_data),
    .img_last     (img_last),
    .img_exponent (img_exponent),
    .rows_read    (rows_read)
  );

  // ring node and crossing
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic        ring_error;

  sarp_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .test_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .ring_error     (ring_error)
  );

  sarp_ring_bridge u_ring_bridge (
    .clk_ring          (clk_ring),
    .rst_ring_n        (ring_rst_n),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .ring_error        (ring_error),
    .test_en           (scan_en),
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .rst_limit_n       (limit_rst_n),
    .ref_push          (ref_push),
    .ref_addr          (ref_addr),
    .ref_data          (ref_data),
    .ref_full          (ref_full),
    .ref_idle          (ref_idle),
    .err_patch_dropped (err_patch_dropped),
    .err_framing       (err_framing),
    .pulse_done        (pulse_done),
    .image_start       (image_start),
    .idle_limit        (idle_limit),
    .evt_pulse_done    (evt_pulse_done),
    .evt_error         (evt_error)
  );

  // neighbour's return bus
  sarp_passthrough u_passthrough (
    .clk    (clk_fabric),
    .rst_n  (fabric_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // the flow stitches the chains to these ports
  assign scan_out = '0;

endmodule
