module sarp_bank_xbar (
  input  logic                 clk,
  input  logic                 rst_n,

  // engine read, loaded a cycle before it can issue
  input  logic                 read_load,
  input  logic                 read_cancel,
  input  logic [3:0]           read_used_next,
  input  logic [3:0][2:0]      read_bank_next,
  input  logic [3:0][8:0]      read_address_next,
  input  logic                 read_ready,
  output logic                 read_pending,
  output logic                 read_go,
  output logic [3:0][63:0]     read_words,

  // engine write-back, loaded the cycle before it lands
  input  logic                 write_load,
  input  logic [3:0]           write_used_next,
  input  logic [3:0][2:0]      write_bank_next,
  input  logic [3:0][8:0]      write_address_next,
  input  logic [3:0][63:0]     write_words,

  // sample writer
  input  logic                 wr_req,
  input  logic [4:0]           wr_pulse,
  input  logic [6:0]           wr_word,
  input  logic [63:0]          wr_data,
  output logic                 wr_grant,

  // image reader
  input  logic                 rd_req,
  input  logic [4:0]           rd_pulse,
  input  logic [6:0]           rd_word,
  output logic                 rd_grant,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,

  // bank ports
  output logic [7:0]           bank_enable,
  output logic [7:0]           bank_write,
  output logic [7:0][8:0]      bank_address,
  output logic [7:0][63:0]     bank_write_data,
  input  logic [7:0][63:0]     bank_read_data
);

  import sarp_pkg::*;

  // registered requests, one-hot by bank
  logic [7:0]           read_banks;
  logic [7:0][8:0]      read_address;
  logic [7:0][3:0]      read_select;
  logic [7:0]           write_banks;
  logic [7:0][8:0]      write_address;
  logic [7:0][3:0]      write_select;

  logic [2:0]           writer_bank;
  logic [2:0]           reader_bank;
  logic [7:0]           writer_hit;
  logic [7:0]           reader_hit;
  logic [7:0]           read_take;
  logic [7:0]           taken;

  logic [7:0][3:0]      read_select_1;
  logic [7:0][3:0]      read_select_2;
  logic                 reader_valid_1;
  logic [7:0]           reader_select_1;
  logic [7:0]           reader_select_2;

  // engine read request and write-back, banks and addresses sorted by bank a cycle early
  for (genvar b = 0; b < 8; b++) begin : sort
    logic [3:0] read_hit;
    logic [3:0] write_hit;
    logic [8:0] read_address_of_bank;
    logic [8:0] write_address_of_bank;

    always_comb begin
      read_address_of_bank = '0;
      write_address_of_bank = '0;
      for (int k = 0; k < 4; k++) begin
        read_hit[k] = read_used_next[k] && read_bank_next[k] == 3'(b);
        write_hit[k] = write_load && write_used_next[k] && write_bank_next[k] == 3'(b);
        if (read_hit[k]) begin
          read_address_of_bank = read_address_next[k];
        end
        if (write_hit[k]) begin
          write_address_of_bank = write_address_next[k];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_banks[b] <= 1'b0;
        read_address[b] <= '0;
        read_select[b] <= '0;
      end else if (read_cancel) begin
        read_banks[b] <= 1'b0;
      end else if (read_load) begin
        read_banks[b] <= |read_hit;
        read_address[b] <= read_address_of_bank;
        read_select[b] <= read_hit;
      end else if (read_go) begin
        read_banks[b] <= 1'b0;
      end
    end

    // write-back, valid for the one cycle after its load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_banks[b] <= 1'b0;
        write_address[b] <= '0;
        write_select[b] <= '0;
      end else begin
        write_banks[b] <= |write_hit;
        write_select[b] <= write_hit;
        if (|write_hit) begin
          write_address[b] <= write_address_of_bank;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_cancel) begin
      read_pending <= 1'b0;
    end else if (read_load) begin
      read_pending <= |read_used_next;
    end else if (read_go) begin
      read_pending <= 1'b0;
    end
  end

  // grants: engine write-back, writer, engine read, reader
  assign writer_bank = bank_of(wr_pulse, wr_word);
  assign reader_bank = bank_of(rd_pulse, rd_word);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      writer_hit[b] = wr_req && writer_bank == 3'(b);
      reader_hit[b] = rd_req && reader_bank == 3'(b);
    end
  end

  assign read_go = read_pending & read_ready & ~|(read_banks & (write_banks | writer_hit));
  assign read_take = read_banks & {8{read_go}};
  assign taken = write_banks | writer_hit | read_take;
  assign wr_grant = wr_req & ~write_banks[writer_bank];
  assign rd_grant = rd_req & ~taken[reader_bank];

  // bank controls
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_enable[b] = taken[b] | reader_hit[b];
      bank_write[b] = write_banks[b] | writer_hit[b];
      if (write_banks[b]) begin
        bank_address[b] = write_address[b];
      end else if (writer_hit[b]) begin
        bank_address[b] = address_of(wr_pulse, wr_word[6:3]);
      end else if (read_take[b]) begin
        bank_address[b] = read_address[b];
      end else begin
        bank_address[b] = address_of(rd_pulse, rd_word[6:3]);
      end
      bank_write_data[b] = wr_data;
      for (int k = 0; k < 4; k++) begin
        logic [3:0] select;
        select = write_select[b];
        if (select[k]) begin
          bank_write_data[b] = write_words[k];
        end
      end
    end
  end

  // read data returns two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_1 <= '0;
      read_select_2 <= '0;
      reader_valid_1 <= 1'b0;
      rd_valid <= 1'b0;
      reader_select_1 <= '0;
      reader_select_2 <= '0;
    end else begin
      read_select_1 <= read_go ? read_select : '0;
      read_select_2 <= read_select_1;
      reader_valid_1 <= rd_grant;
      rd_valid <= reader_valid_1;
      for (int b = 0; b < 8; b++) begin
        reader_select_1[b] <= rd_grant && reader_bank == 3'(b);
      end
      reader_select_2 <= reader_select_1;
    end
  end

  always_comb begin
    rd_data = '0;
    for (int b = 0; b < 8; b++) begin
      rd_data = rd_data | (bank_read_data[b] & {64{reader_select_2[b]}});
    end
    read_words = '0;
    for (int b = 0; b < 8; b++) begin
      logic [3:0] select;
      select = read_select_2[b];
      for (int k = 0; k < 4; k++) begin
        read_words[k] = read_words[k] | (bank_read_data[b] & {64{select[k]}});
      end
    end
  end

endmodule
