module sarp_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // sample writer
  input  logic        wr_req,
  input  logic [4:0]  wr_pulse,
  input  logic [6:0]  wr_word,
  input  logic [63:0] wr_data,
  output logic        wr_grant,
  input  logic        row_written,
  input  logic [4:0]  row_index,
  input  logic        patch_abort,

  // image reader
  input  logic        rd_req,
  input  logic [4:0]  rd_pulse,
  input  logic [6:0]  rd_word,
  output logic        rd_grant,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic [6:0]  exp_col,
  output logic [5:0]  exp_value,

  // status
  output logic        busy,
  output logic        image_start,
  output logic        pulse_done,

  // reference write queue
  input  logic        ref_push,
  input  logic [8:0]  ref_addr,
  input  logic [47:0] ref_data,
  output logic        ref_full,
  output logic        ref_idle
);

  import sarp_pkg::*;

  localparam int MULTIPLIERS = TWIDDLE_MULTIPLIERS;
  localparam int LAG = (MULTIPLIERS == 2) ? 10 : 8;
  localparam int MAX_LAG = 11;

  localparam logic [2:0] KIND_TWIDDLE = 3'd0;
  localparam logic [2:0] KIND_PAIRS = 3'd2;
  localparam logic [2:0] KIND_RANGE_REFERENCE = 3'd3;
  localparam logic [2:0] KIND_AZIMUTH_REFERENCE = 3'd4;
  localparam logic [1:0] MAP_ADJACENT = 2'd1;

  // multiplier inputs
  localparam logic [1:0] TAKE_R0 = 2'd0;
  localparam logic [1:0] TAKE_R1 = 2'd1;
  localparam logic [1:0] TAKE_R2 = 2'd2;
  localparam logic [1:0] TAKE_R3 = 2'd3;

  // result sources, as in sarp_bfp
  localparam logic [2:0] FROM_NONE = 3'd0;
  localparam logic [2:0] FROM_BYPASS0 = 3'd1;
  localparam logic [2:0] FROM_BYPASS2 = 3'd2;
  localparam logic [2:0] FROM_MULT0 = 3'd3;
  localparam logic [2:0] FROM_MULT1 = 3'd4;
  localparam logic [2:0] FROM_MULT2 = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [1:0] mapping;
    logic       inverse;
    logic       first;
    logic       last;
    logic       azimuth;
    logic [2:0] pass;
    logic [6:0] twiddle_a;
    logic [6:0] twiddle_b;
    logic       buffer;
  } token_t;

  // a lane operation as it moves from plan to multiply to the write register
  typedef struct packed {
    logic            valid;
    logic [3:0][2:0] source;
    logic            adjacent;
    logic            high;
    logic            buffer;
    logic            first;
    logic            last;
    logic            azimuth;
    logic [2:0]      pass;
  } placement_t;

  typedef struct packed {
    logic [2:0][1:0] take;
    logic [2:0]      used;
    placement_t      placement;
  } execute_t;

  typedef struct packed {
    logic            from_store;
    logic [2:0][7:0] index;
    logic            inverse;
    execute_t        execute;
  } lane_t;

  // positions and addresses
  logic              read_azimuth;
  logic [2:0]        read_pass;
  logic [6:0]        read_block;
  logic [5:0]        read_group;
  logic [3:0]        read_used;
  logic [3:0][4:0]   read_pulse;
  logic [3:0][2:0]   read_bank;
  logic [3:0][8:0]   read_address;
  logic [2:0]        read_kind;
  logic [1:0]        read_mapping;
  logic              read_inverse;
  logic              read_first;
  logic              read_last;
  logic [6:0]        read_twiddle_a;
  logic [6:0]        read_twiddle_b;
  logic [8:0]        read_coefficient_address;
  logic              read_load;
  logic              read_cancel;
  logic              read_pending;
  logic              read_ready;
  logic              read_go;
  logic [3:0][3:0]   issue_shift;
  logic              issue_buffer;
  logic [3:0][63:0]  read_words;

  logic              write_azimuth;
  logic [2:0]        write_pass;
  logic [6:0]        write_block;
  logic [5:0]        write_group;
  logic [3:0]        write_used;
  logic [3:0][2:0]   write_bank;
  logic [3:0][8:0]   write_address;
  logic              write_last;
  logic              write_load;
  logic              write_buffer;
  logic [3:0][63:0]  write_words;

  logic [3:0][4:0]   unused_write_pulse;
  logic [2:0]        unused_write_kind;
  logic [1:0]        unused_write_mapping;
  logic              unused_write_inverse;
  logic              unused_write_first;
  logic [6:0]        unused_write_twiddle_a;
  logic [6:0]        unused_write_twiddle_b;
  logic [8:0]        unused_write_coefficient_address;

  // banks
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][8:0]   bank_address;
  logic [7:0][63:0]  bank_write_data;
  logic [7:0][63:0]  bank_read_data;

  // group tokens, index = cycles since issue
  token_t            candidate;
  logic [8:0]        candidate_coefficient;
  token_t [7:1]      token;
  logic [2:1][8:0]   token_coefficient;
  logic [2:1][3:0][3:0] token_shift;
  logic              reference_hold;

  // reference store
  logic              reference_read;
  logic [8:0]        reference_address;
  logic [47:0]       reference_data;

  // butterfly
  logic              butterfly_load;
  logic              butterfly_radix2;
  logic              butterfly_inverse;
  logic              input_advance;
  logic [3:0][12:0]  butterfly_in_i;
  logic [3:0][12:0]  butterfly_in_q;
  logic [3:0][15:0]  butterfly_out_i;
  logic [3:0][15:0]  butterfly_out_q;

  // lanes
  lane_t             plan_next;
  lane_t             plan;
  execute_t          execute;
  placement_t        multiply;
  placement_t        place;
  logic [MULTIPLIERS-1:0][11:0] coeff_i;
  logic [MULTIPLIERS-1:0][11:0] coeff_q;
  logic [MULTIPLIERS-1:0]       coeff_negate_i;
  logic [MULTIPLIERS-1:0]       coeff_negate_q;
  logic [MULTIPLIERS-1:0][15:0] mult_data_i;
  logic [MULTIPLIERS-1:0][15:0] mult_data_q;
  logic [2:0][18:0]  product_i;
  logic [2:0][18:0]  product_q;
  logic [1:0][31:0]  bypass_1;
  logic [1:0][31:0]  bypass_2;

  logic              block_done;
  logic [3:0]        block_bits;
  logic              block_azimuth;
  logic [2:0]        block_pass;

  // shadow of the issued reads, for the latency assertion
  logic [LAG:1][7:0] issued_banks;
  logic [7:0][8:0]   issued_address;

  sarp_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .wr_grant       (wr_grant),
    .wr_data        (wr_data),
    .row_written    (row_written),
    .row_index      (row_index),
    .patch_abort    (patch_abort),
    .read_azimuth   (read_azimuth),
    .read_pass      (read_pass),
    .read_block     (read_block),
    .read_group     (read_group),
    .read_first     (read_first),
    .read_last      (read_last),
    .read_pulse     (read_pulse),
    .read_load      (read_load),
    .read_cancel    (read_cancel),
    .read_pending   (read_pending),
    .read_ready     (read_ready),
    .read_go        (read_go),
    .issue_shift    (issue_shift),
    .issue_buffer   (issue_buffer),
    .write_azimuth  (write_azimuth),
    .write_pass     (write_pass),
    .write_block    (write_block),
    .write_group    (write_group),
    .write_last     (write_last),
    .write_load     (write_load),
    .write_buffer   (write_buffer),
    .block_done     (block_done),
    .block_bits     (block_bits),
    .block_azimuth  (block_azimuth),
    .block_pass     (block_pass),
    .exp_col        (exp_col),
    .exp_value      (exp_value),
    .busy           (busy),
    .image_start    (image_start),
    .pulse_done     (pulse_done),
    .reference_hold (reference_hold)
  );

  sarp_address_gen u_read_address (
    .azimuth   (read_azimuth),
    .pass      (read_pass),
    .block     (read_block),
    .group     (read_group),
    .used      (read_used),
    .pulse     (read_pulse),
    .bank      (read_bank),
    .address   (read_address),
    .kind      (read_kind),
    .mapping   (read_mapping),
    .inverse   (read_inverse),
    .first     (read_first),
    .last      (read_last),
    .twiddle_a (read_twiddle_a),
    .twiddle_b (read_twiddle_b),
    .coefficient_address (read_coefficient_address)
  );

  sarp_address_gen u_write_address (
    .azimuth   (write_azimuth),
    .pass      (write_pass),
    .block     (write_block),
    .group     (write_group),
    .used      (write_used),
    .pulse     (unused_write_pulse),
    .bank      (write_bank),
    .address   (write_address),
    .kind      (unused_write_kind),
    .mapping   (unused_write_mapping),
    .inverse   (unused_write_inverse),
    .first     (unused_write_first),
    .last      (write_last),
    .twiddle_a (unused_write_twiddle_a),
    .twiddle_b (unused_write_twiddle_b),
    .coefficient_address (unused_write_coefficient_address)
  );

  sarp_bank_xbar u_bank_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_load          (read_load),
    .read_cancel        (read_cancel),
    .read_used_next     (read_used),
    .read_bank_next     (read_bank),
    .read_address_next  (read_address),
    .read_ready         (read_ready),
    .read_pending       (read_pending),
    .read_go            (read_go),
    .read_words         (read_words),
    .write_load         (write_load),
    .write_used_next    (write_used),
    .write_bank_next    (write_bank),
    .write_address_next (write_address),
    .write_words        (write_words),
    .wr_req             (wr_req),
    .wr_pulse           (wr_pulse),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .wr_grant           (wr_grant),
    .rd_req             (rd_req),
    .rd_pulse           (rd_pulse),
    .rd_word            (rd_word),
    .rd_grant           (rd_grant),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // patch banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    sarp_bank_port u_bank_port (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // candidate group, then one token per cycle in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_coefficient <= '0;
    end else if (read_load) begin
      candidate.valid <= 1'b1;
      candidate.kind <= read_kind;
      candidate.mapping <= read_mapping;
      candidate.inverse <= read_inverse;
      candidate.first <= read_first;
      candidate.last <= read_last;
      candidate.azimuth <= read_azimuth;
      candidate.pass <= read_pass;
      candidate.twiddle_a <= read_twiddle_a;
      candidate.twiddle_b <= read_twiddle_b;
      candidate.buffer <= 1'b0;
      candidate_coefficient <= read_coefficient_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      token_coefficient[1] <= '0;
      token_coefficient[2] <= '0;
      token_shift[1] <= '0;
      token_shift[2] <= '0;
    end else begin
      token[1] <= '0;
      if (read_go) begin
        token[1] <= candidate;
        token[1].buffer <= issue_buffer;
        token_coefficient[1] <= candidate_coefficient;
        token_shift[1] <= issue_shift;
      end
      for (int c = 2; c <= 7; c++) begin
        token[c] <= token[c - 1];
      end
      token_coefficient[2] <= token_coefficient[1];
      token_shift[2] <= token_shift[1];
    end
  end

  // reference store: reads one and two cycles after issue
  assign reference_read = (token[1].valid && (token[1].kind == KIND_RANGE_REFERENCE
                                              || token[1].kind == KIND_AZIMUTH_REFERENCE))
                          || (token[2].valid && token[2].kind == KIND_RANGE_REFERENCE);
  assign reference_address = (token[2].valid && token[2].kind == KIND_RANGE_REFERENCE)
                             ? {token_coefficient[2][8:1], 1'b1} : token_coefficient[1];

  sarp_ref_store u_ref_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .read         (reference_read),
    .read_address (reference_address),
    .read_data    (reference_data),
    .hold         (reference_hold),
    .ref_push     (ref_push),
    .ref_addr     (ref_addr),
    .ref_data     (ref_data),
    .ref_full     (ref_full),
    .ref_idle     (ref_idle)
  );

  // Butterfly A runs three cycles after issue. Butterfly B follows at once, or two cycles later for a
  // twiddle group with two multipliers, whose three products each take two cycles of lanes.
  always_comb begin
    logic [2:0] kind;
    logic       inverse;
    logic       has_second;
    kind = token[4].kind;
    inverse = token[4].inverse;
    has_second = token[4].valid && token[4].kind != KIND_RANGE_REFERENCE;
    if (MULTIPLIERS == 2) begin
      has_second = token[4].valid && token[4].kind != KIND_RANGE_REFERENCE && token[4].kind != KIND_TWIDDLE;
      if (token[5].valid && token[5].kind == KIND_TWIDDLE) begin
        kind = token[5].kind;
        inverse = token[5].inverse;
        has_second = 1'b1;
      end
    end
    if (token[3].valid) begin
      kind = token[3].kind;
      inverse = token[3].inverse;
    end
    butterfly_load = token[3].valid || has_second;
    butterfly_radix2 = kind == KIND_PAIRS || kind == KIND_AZIMUTH_REFERENCE;
    butterfly_inverse = inverse;
    input_advance = token[3].valid && token[3].kind != KIND_RANGE_REFERENCE;
  end

  sarp_bfp u_bfp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .load           (token[2].valid),
    .advance        (input_advance),
    .mapping        (token[2].mapping),
    .read_words     (read_words),
    .shift          (token_shift[2]),
    .butterfly_i    (butterfly_in_i),
    .butterfly_q    (butterfly_in_q),
    .place          (place.valid),
    .place_adjacent (place.adjacent),
    .place_high     (place.high),
    .place_buffer   (place.buffer),
    .result_source  (place.source),
    .bypass         (bypass_2),
    .product_i      (product_i),
    .product_q      (product_q),
    .block_first    (place.first),
    .block_last     (place.last),
    .write_buffer   (write_buffer),
    .write_words    (write_words),
    .block_done     (block_done),
    .block_bits     (block_bits)
  );

  sarp_butterfly u_butterfly (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (butterfly_load),
    .radix2  (butterfly_radix2),
    .inverse (butterfly_inverse),
    .in_i    (butterfly_in_i),
    .in_q    (butterfly_in_q),
    .out_i   (butterfly_out_i),
    .out_q   (butterfly_out_q)
  );

  // Lane plan, two cycles ahead of the multiply: which butterfly outputs enter which multiplier, with which
  // factor, and where the results go in the write register.
  always_comb begin
    token_t     group;
    logic       high;
    logic       phase;
    logic [7:0] twiddle;
    logic [7:0] twiddle_2;
    logic [7:0] twiddle_3;
    logic       final_lane;
    plan_next = '0;
    group = '0;
    high = 1'b0;
    phase = 1'b0;
    final_lane = 1'b0;
    if (token[2].valid) begin
      group = token[2];
      final_lane = 1'b0;
    end else if (token[3].valid && token[3].kind == KIND_RANGE_REFERENCE) begin
      group = token[3];
      phase = 1'b1;
      final_lane = 1'b1;
    end else if (MULTIPLIERS == 3 && token[3].valid) begin
      group = token[3];
      high = 1'b1;
      final_lane = 1'b1;
    end else if (MULTIPLIERS == 2 && token[3].valid && token[3].kind == KIND_TWIDDLE) begin
      group = token[3];
      phase = 1'b1;
    end else if (MULTIPLIERS == 2 && token[3].valid) begin
      group = token[3];
      high = 1'b1;
      final_lane = 1'b1;
    end else if (MULTIPLIERS == 2 && token[4].valid && token[4].kind == KIND_TWIDDLE) begin
      group = token[4];
      high = 1'b1;
    end else if (MULTIPLIERS == 2 && token[5].valid && token[5].kind == KIND_TWIDDLE) begin
      group = token[5];
      high = 1'b1;
      phase = 1'b1;
      final_lane = 1'b1;
    end

    twiddle = {1'b0, high ? group.twiddle_b : group.twiddle_a};
    twiddle_2 = {twiddle[6:0], 1'b0};
    twiddle_3 = 8'(prefix_sum({24'd0, twiddle}, {24'd0, twiddle_2}, 1'b0));

    plan_next.execute.placement.valid = group.valid;
    plan_next.inverse = group.inverse;
    plan_next.execute.placement.adjacent = group.mapping == MAP_ADJACENT;
    plan_next.execute.placement.high = high;
    plan_next.execute.placement.buffer = group.buffer;
    plan_next.execute.placement.first = group.first && !high && !phase;
    plan_next.execute.placement.last = group.last && final_lane;
    plan_next.execute.placement.azimuth = group.azimuth;
    plan_next.execute.placement.pass = group.pass;
    plan_next.execute.placement.source = {FROM_NONE, FROM_NONE, FROM_NONE, FROM_NONE};

    case (group.kind)
      KIND_RANGE_REFERENCE, KIND_AZIMUTH_REFERENCE: begin
        plan_next.from_store = 1'b1;
        plan_next.execute.used = 3'b011;
        if (phase) begin
          plan_next.execute.take[0] = TAKE_R2;
          plan_next.execute.take[1] = TAKE_R3;
          plan_next.execute.placement.source[2] = FROM_MULT0;
          plan_next.execute.placement.source[3] = FROM_MULT1;
        end else begin
          plan_next.execute.take[0] = TAKE_R0;
          plan_next.execute.take[1] = TAKE_R1;
          plan_next.execute.placement.source[0] = FROM_MULT0;
          plan_next.execute.placement.source[1] = FROM_MULT1;
        end
      end
      default: begin
        if (MULTIPLIERS == 3) begin
          plan_next.execute.used = 3'b111;
          plan_next.execute.take[0] = TAKE_R1;
          plan_next.execute.take[1] = TAKE_R2;
          plan_next.execute.take[2] = TAKE_R3;
          plan_next.execute.placement.source = {FROM_MULT2, FROM_MULT1, FROM_MULT0, FROM_BYPASS0};
          if (group.kind == KIND_TWIDDLE) begin
            plan_next.index = {twiddle_3, twiddle_2, twiddle};
          end else if (group.kind == KIND_PAIRS) begin
            plan_next.index = {{1'b0, group.twiddle_b}, 8'd0, {1'b0, group.twiddle_a}};
          end
        end else if (phase) begin
          plan_next.execute.used = 3'b001;
          plan_next.execute.take[0] = TAKE_R2;
          plan_next.execute.placement.source[2] = FROM_MULT0;
          plan_next.index[0] = twiddle_2;
        end else begin
          plan_next.execute.used = 3'b011;
          plan_next.execute.take[0] = TAKE_R1;
          plan_next.execute.take[1] = TAKE_R3;
          plan_next.execute.placement.source[0] = FROM_BYPASS0;
          plan_next.execute.placement.source[1] = FROM_MULT0;
          plan_next.execute.placement.source[3] = FROM_MULT1;
          if (group.kind == KIND_TWIDDLE) begin
            plan_next.index[0] = twiddle;
            plan_next.index[1] = twiddle_3;
          end else begin
            plan_next.execute.placement.source[2] = FROM_BYPASS2;
            if (group.kind == KIND_PAIRS) begin
              plan_next.index[0] = {1'b0, group.twiddle_a};
              plan_next.index[1] = {1'b0, group.twiddle_b};
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan <= '0;
      execute <= '0;
      multiply <= '0;
      place <= '0;
    end else begin
      plan <= plan_next;
      execute <= plan.execute;
      multiply <= execute.placement;
      place <= multiply;
    end
  end

  // factors: one table read per multiplier, or the two reference coefficients of the store word
  for (genvar k = 0; k < MULTIPLIERS; k++) begin : multiplier
    logic [11:0] table_i;
    logic [11:0] table_q;
    logic        table_negate_i;
    logic        table_negate_q;

    sarp_twiddle_rom u_twiddle_rom (
      .index    (plan.index[k]),
      .inverse  (plan.inverse),
      .coeff_i  (table_i),
      .coeff_q  (table_q),
      .negate_i (table_negate_i),
      .negate_q (table_negate_q)
    );

    logic coeff_gclk;

    sarp_clock_gate u_coeff_clock_gate (
      .clk     (clk),
      .enable  ((plan.execute.placement.valid & plan.execute.used[k]) | ~rst_n),
      .test_en (test_en),
      .gclk    (coeff_gclk)
    );

    always_ff @(posedge coeff_gclk or negedge rst_n) begin
      if (!rst_n) begin
        coeff_i[k] <= '0;
        coeff_q[k] <= '0;
        coeff_negate_i[k] <= 1'b0;
        coeff_negate_q[k] <= 1'b0;
      end else begin
        if (plan.from_store) begin
          coeff_i[k] <= reference_data[24 * (k % 2) +: 12];
          coeff_q[k] <= reference_data[24 * (k % 2) + 12 +: 12];
          coeff_negate_i[k] <= 1'b0;
          coeff_negate_q[k] <= 1'b0;
        end else begin
          coeff_i[k] <= table_i;
          coeff_q[k] <= table_q;
          coeff_negate_i[k] <= table_negate_i;
          coeff_negate_q[k] <= table_negate_q;
        end
      end
    end

    always_comb begin
      mult_data_i[k] = butterfly_out_i[execute.take[k]];
      mult_data_q[k] = butterfly_out_q[execute.take[k]];
    end

    sarp_twiddle_mult u_twiddle_mult (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .valid     (execute.placement.valid && execute.used[k]),
      .data_i    (mult_data_i[k]),
      .data_q    (mult_data_q[k]),
      .coeff_i   (coeff_i[k]),
      .coeff_q   (coeff_q[k]),
      .negate_i  (coeff_negate_i[k]),
      .negate_q  (coeff_negate_q[k]),
      .product_i (product_i[k]),
      .product_q (product_q[k])
    );
  end

  for (genvar k = MULTIPLIERS; k < 3; k++) begin : no_multiplier
    assign product_i[k] = '0;
    assign product_q[k] = '0;
  end

  // outputs that skip the multipliers wait two cycles beside them
  logic bypass_1_gclk;
  logic bypass_2_gclk;

  sarp_clock_gate u_bypass_1_clock_gate (
    .clk     (clk),
    .enable  (execute.placement.valid | ~rst_n),
    .test_en (test_en),
    .gclk    (bypass_1_gclk)
  );

  sarp_clock_gate u_bypass_2_clock_gate (
    .clk     (clk),
    .enable  (multiply.valid | ~rst_n),
    .test_en (test_en),
    .gclk    (bypass_2_gclk)
  );

  always_ff @(posedge bypass_1_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_1 <= '0;
    end else begin
      bypass_1[0] <= {butterfly_out_q[0], butterfly_out_i[0]};
      if (MULTIPLIERS == 2) begin
        bypass_1[1] <= {butterfly_out_q[2], butterfly_out_i[2]};
      end
    end
  end

  always_ff @(posedge bypass_2_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_2 <= '0;
    end else begin
      bypass_2 <= bypass_1;
    end
  end

  // which block a finished exponent belongs to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_azimuth <= 1'b0;
      block_pass <= '0;
    end else if (place.valid && place.last) begin
      block_azimuth <= place.azimuth;
      block_pass <= place.pass;
    end
  end

  // Every group is written back to the banks and addresses that it read, exactly LAG cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_banks <= '0;
      issued_address <= '0;
    end else begin
      issued_banks <= {issued_banks[LAG-1:1], 8'd0};
      if (read_go) begin
        issued_banks[1] <= bank_enable & ~bank_write & ~({7'd0, rd_grant} << bank_of(rd_pulse, rd_word));
        issued_address <= bank_address;
      end
    end
  end

  assert property (@(posedge clk) LAG <= MAX_LAG);

  // The check starts once the reset has acted, because a simulation may begin in any state and the reset
  // is taken only at the second edge of its synchronizer.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : lag_check
    assert property (@(posedge clk) disable iff (!reset_seen)
                     !issued_banks[LAG][b] || (bank_enable[b] && bank_write[b]
                                               && bank_address[b] == $past(issued_address[b], LAG - 1)));
  end

endmodule
