module sarp_ring_bridge (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,
  input  logic        ring_error,
  input  logic        test_en,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_limit_n,
  output logic        ref_push,
  output logic [8:0]  ref_addr,
  output logic [47:0] ref_data,
  input  logic        ref_full,
  input  logic        ref_idle,
  input  logic        err_patch_dropped,
  input  logic        err_framing,
  input  logic        pulse_done,
  input  logic        image_start,
  output logic [19:0] idle_limit,
  output logic        evt_pulse_done,
  output logic        evt_error
);

  import sarp_pkg::*;

  localparam logic [63:0] IDENTIFICATION = 64'h5341_5250_0000_0001;

  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_STATUS      = 7'h01;
  localparam logic [6:0] ADDR_ERROR_CLEAR = 7'h02;
  localparam logic [6:0] ADDR_SCRATCH     = 7'h03;
  localparam logic [6:0] ADDR_REF_ADDR    = 7'h04;
  localparam logic [6:0] ADDR_REF_DATA    = 7'h05;
  localparam logic [6:0] ADDR_IDLE_LIMIT  = 7'h06;

  // IDLE_LIMIT writes below the range bound are raised to it. The writer ignores the engine's busy flag right
  // after a dropped patch, which is safe only if the next patch start comes after row 0 of that patch has landed.
  localparam logic [19:0] IDLE_LIMIT_RESET   = 20'd4096;
  localparam logic [19:0] IDLE_LIMIT_MINIMUM = (TWIDDLE_MULTIPLIERS == 2) ? 20'd1200 : 20'd800;

  // Messages to the core: {reference word valid, address, data, clear[3:0], ring frame error, overflow,
  // idle limit valid, idle limit}.
  // Status to the ring: {idle limit, pending, error, causes[3:0], pulses done, patches done}.
  // Causes are ordered as STATUS[11:8]: patch dropped, overflow, framing, ring frame error.
  localparam int MESSAGE_BITS = 85;
  localparam int STATUS_BITS = 58;

  // ring side
  logic        message_req;
  logic        message_ack_ring;
  logic        status_req_ring;
  logic        status_ack;
  logic [STATUS_BITS-1:0] status_hold;

  // core side
  logic        message_req_core;
  logic        message_ack;
  logic        status_req;
  logic        status_ack_core;
  logic [MESSAGE_BITS-1:0] message_hold;

  // synchronizers
  sarp_sync u_message_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (message_req),
    .q     (message_req_core)
  );

  sarp_sync u_message_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (message_ack),
    .q     (message_ack_ring)
  );

  sarp_sync u_status_req_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_req),
    .q     (status_req_ring)
  );

  sarp_sync u_status_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // ring side registers
  logic [63:0] scratch;
  logic [8:0]  next_ref_addr;
  logic        write_scratch;
  logic        write_ref_addr;
  logic        write_ref_data;
  logic        scratch_gclk;
  logic        ref_addr_gclk;

  assign write_scratch  = reg_write & (reg_addr == ADDR_SCRATCH);
  assign write_ref_addr = reg_write & (reg_addr == ADDR_REF_ADDR);
  assign write_ref_data = reg_write & (reg_addr == ADDR_REF_DATA);

  sarp_clock_gate u_scratch_clock_gate (
    .clk     (clk_ring),
    .enable  (write_scratch | ~rst_ring_n),
    .test_en (test_en),
    .gclk    (scratch_gclk)
  );

  always_ff @(posedge scratch_gclk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  sarp_clock_gate u_ref_addr_clock_gate (
    .clk     (clk_ring),
    .enable  (write_ref_addr | write_ref_data | ~rst_ring_n),
    .test_en (test_en),
    .gclk    (ref_addr_gclk)
  );

  always_ff @(posedge ref_addr_gclk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      next_ref_addr <= '0;
    end else if (write_ref_addr) begin
      next_ref_addr <= reg_wdata[8:0];
    end else begin
      next_ref_addr <= next_ref_addr + 9'd1;
    end
  end

  // messages waiting to cross
  logic        wait_word;
  logic [56:0] wait_ref;
  logic [3:0]  wait_clear;
  logic        wait_ring_error;
  logic        wait_overflow;
  logic        wait_limit_valid;
  logic [19:0] wait_limit;
  logic        launch;
  logic        carries_word;
  logic        write_clear;
  logic        write_limit;
  logic        word_dropped;
  logic [3:0]  clear_bits;
  logic [19:0] limit_value;

  assign write_clear    = reg_write & (reg_addr == ADDR_ERROR_CLEAR);
  assign write_limit    = reg_write & (reg_addr == ADDR_IDLE_LIMIT);
  assign clear_bits     = write_clear ? reg_wdata[11:8] : 4'd0;
  assign limit_value    = (reg_wdata[19:0] < IDLE_LIMIT_MINIMUM) ? IDLE_LIMIT_MINIMUM : reg_wdata[19:0];
  assign launch         = ~message_req & ~message_ack_ring
                          & (wait_word | (|wait_clear) | wait_ring_error | wait_overflow | wait_limit_valid);
  assign word_dropped   = write_ref_data & ((wait_word & ~launch) | carries_word);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      wait_word        <= 1'b0;
      wait_clear       <= '0;
      wait_ring_error  <= 1'b0;
      wait_overflow    <= 1'b0;
      wait_limit_valid <= 1'b0;
    end else begin
      if (write_ref_data && !word_dropped) begin
        wait_word <= 1'b1;
      end else if (launch) begin
        wait_word <= 1'b0;
      end
      wait_clear      <= (launch ? 4'd0 : wait_clear) | clear_bits;
      wait_ring_error <= ring_error | (wait_ring_error & ~launch & ~clear_bits[3]);
      wait_overflow   <= word_dropped | (wait_overflow & ~launch & ~clear_bits[1]);
      if (write_limit) begin
        wait_limit_valid <= 1'b1;
      end else if (launch) begin
        wait_limit_valid <= 1'b0;
      end
    end
  end

  // waiting reference word and idle limit
  logic wait_ref_gclk;
  logic wait_limit_gclk;

  sarp_clock_gate u_wait_ref_clock_gate (
    .clk     (clk_ring),
    .enable  ((write_ref_data & ~word_dropped) | ~rst_ring_n),
    .test_en (test_en),
    .gclk    (wait_ref_gclk)
  );

  always_ff @(posedge wait_ref_gclk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      wait_ref <= '0;
    end else begin
      wait_ref <= {next_ref_addr, reg_wdata[47:0]};
    end
  end

  sarp_clock_gate u_wait_limit_clock_gate (
    .clk     (clk_ring),
    .enable  (write_limit | ~rst_ring_n),
    .test_en (test_en),
    .gclk    (wait_limit_gclk)
  );

  always_ff @(posedge wait_limit_gclk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      wait_limit <= '0;
    end else begin
      wait_limit <= limit_value;
    end
  end

  // message handshake, ring side
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      message_req  <= 1'b0;
      carries_word <= 1'b0;
    end else if (launch) begin
      message_req  <= 1'b1;
      carries_word <= wait_word;
    end else if (message_req && message_ack_ring) begin
      message_req  <= 1'b0;
      carries_word <= 1'b0;
    end
  end

  // The held message has no reset. A ring reset during a transfer leaves it intact, so the core side still reads
  // a whole message if its synchronizer shows the request for a cycle after the reset.
  logic message_hold_gclk;

  sarp_clock_gate u_message_hold_clock_gate (
    .clk     (clk_ring),
    .enable  (launch),
    .test_en (test_en),
    .gclk    (message_hold_gclk)
  );

  always_ff @(posedge message_hold_gclk) begin
    message_hold <= {wait_word, wait_ref, wait_clear, wait_ring_error, wait_overflow, wait_limit_valid, wait_limit};
  end

  // status copy, ring side
  logic                   status_take;
  logic [STATUS_BITS-1:0] status_copy;
  logic [1:0]             fresh_copies;
  logic                   pending;

  assign status_take = status_req_ring & ~status_ack;

  logic                   status_copy_gclk;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_ack <= 1'b0;
    end else if (status_take) begin
      status_ack <= 1'b1;
    end else if (!status_req_ring) begin
      status_ack <= 1'b0;
    end
  end

  sarp_clock_gate u_status_copy_clock_gate (
    .clk     (clk_ring),
    .enable  (status_take | ~rst_ring_n),
    .test_en (test_en),
    .gclk    (status_copy_gclk)
  );

  always_ff @(posedge status_copy_gclk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  // The first copy after a word's acknowledge may have been taken before the word was queued. The second was
  // taken after the core side saw the ring side finish the first, so pending waits for it.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      fresh_copies <= '0;
    end else if (carries_word && message_req && message_ack_ring) begin
      fresh_copies <= '0;
    end else if (status_take && !fresh_copies[1]) begin
      fresh_copies <= fresh_copies + 2'd1;
    end
  end

  assign pending = wait_word | carries_word | ~fresh_copies[1] | status_copy[37];

  // register reads
  logic [63:0] status_value;

  assign status_value = {16'd0, status_copy[15:0], status_copy[31:16], 4'd0, status_copy[35:32], 6'd0,
                         status_copy[36], pending};

  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = IDENTIFICATION;
      ADDR_STATUS:     reg_rdata = status_value;
      ADDR_SCRATCH:    reg_rdata = scratch;
      ADDR_REF_ADDR:   reg_rdata = {55'd0, next_ref_addr};
      ADDR_IDLE_LIMIT: reg_rdata = {44'd0, status_copy[57:38]};
      default:         reg_rdata = '0;
    endcase
  end

  // message handshake, core side
  logic        message_take;
  logic        deliver;
  logic        message_word;
  logic [3:0]  message_clear;
  logic        message_ring_error;
  logic        message_overflow;
  logic        message_limit_valid;
  logic [19:0] message_limit;

  assign message_take = message_req_core & ~message_ack;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      message_ack <= 1'b0;
      deliver     <= 1'b0;
    end else begin
      deliver <= message_take;
      if (message_take) begin
        message_ack <= 1'b1;
      end else if (!message_req_core) begin
        message_ack <= 1'b0;
      end
    end
  end

  logic message_gclk;

  sarp_clock_gate u_message_clock_gate (
    .clk     (clk_core),
    .enable  (message_take | ~rst_core_n),
    .test_en (test_en),
    .gclk    (message_gclk)
  );

  always_ff @(posedge message_gclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      message_word        <= 1'b0;
      ref_addr            <= '0;
      ref_data            <= '0;
      message_clear       <= '0;
      message_ring_error  <= 1'b0;
      message_overflow    <= 1'b0;
      message_limit_valid <= 1'b0;
      message_limit       <= '0;
    end else begin
      {message_word, ref_addr, ref_data, message_clear, message_ring_error, message_overflow, message_limit_valid,
       message_limit} <= message_hold;
    end
  end

  // reference queue and pending
  logic queue_overflow;
  logic pushed;
  logic pending_core;

  assign ref_push       = deliver & message_word & ~ref_full;
  assign queue_overflow = deliver & ((message_word & ref_full) | message_overflow);

  // ref_idle can lag the push by a cycle, so it is not trusted in the cycle after a push
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pushed       <= 1'b0;
      pending_core <= 1'b0;
    end else begin
      pushed       <= ref_push;
      pending_core <= ref_push | (pending_core & ~(ref_idle & ~pushed));
    end
  end

  // IDLE_LIMIT, kept through a core reset
  logic idle_limit_gclk;

  sarp_clock_gate u_idle_limit_clock_gate (
    .clk     (clk_core),
    .enable  ((deliver & message_limit_valid) | ~rst_limit_n),
    .test_en (test_en),
    .gclk    (idle_limit_gclk)
  );

  always_ff @(posedge idle_limit_gclk or negedge rst_limit_n) begin
    if (!rst_limit_n) begin
      idle_limit <= IDLE_LIMIT_RESET;
    end else begin
      idle_limit <= message_limit;
    end
  end

  // error causes
  logic [3:0] causes;
  logic [3:0] cause_set;
  logic [3:0] cause_clear;
  logic [3:0] causes_next;

  assign cause_set   = {deliver & message_ring_error, err_framing, queue_overflow, err_patch_dropped};
  assign cause_clear = deliver ? message_clear : 4'd0;
  assign causes_next = (causes & ~cause_clear) | cause_set;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      causes    <= '0;
      evt_error <= 1'b0;
    end else begin
      causes    <= causes_next;
      evt_error <= |causes_next;
    end
  end

  // counters and event output
  logic [15:0] pulses_done;
  logic [15:0] patches_done;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pulses_done    <= '0;
      patches_done   <= '0;
      evt_pulse_done <= 1'b0;
    end else begin
      pulses_done    <= pulses_done + {15'd0, pulse_done};
      patches_done   <= patches_done + {15'd0, image_start};
      evt_pulse_done <= pulse_done;
    end
  end

  // status handshake, core side
  logic status_launch;

  assign status_launch = ~status_req & ~status_ack_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_req <= 1'b0;
    end else if (status_launch) begin
      status_req <= 1'b1;
    end else if (status_ack_core) begin
      status_req <= 1'b0;
    end
  end

  // The held status has no reset, for the same reason as the held message. Its gate stays shut during a core
  // reset, when status_launch is high, so the ring side never takes a copy while it changes.
  logic status_hold_gclk;

  sarp_clock_gate u_status_hold_clock_gate (
    .clk     (clk_core),
    .enable  (status_launch & rst_core_n),
    .test_en (test_en),
    .gclk    (status_hold_gclk)
  );

  always_ff @(posedge status_hold_gclk) begin
    status_hold <= {idle_limit, pending_core | (deliver & message_word), evt_error, causes, pulses_done,
                    patches_done};
  end

endmodule
