module sarp_tb_ring (
  input  logic       clk,
  input  logic       rst_n,
  output logic       in_valid,
  output logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data
);

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] STATUS = 7'h01;
  localparam logic [6:0] ERROR_CLEAR = 7'h02;
  localparam logic [6:0] SCRATCH = 7'h03;
  localparam logic [6:0] REF_ADDR = 7'h04;
  localparam logic [6:0] REF_DATA = 7'h05;

  localparam longint PHASE_PS = 13579;
  localparam longint PERIOD_PS = 40000;

  // index of the latest rising clk_ring edge
  function automatic longint now_edge();
    return (longint'($realtime / 1ps) - PHASE_PS) / PERIOD_PS;
  endfunction
  int     errors = 0;

  // node model: what ring_out must show one edge after each input byte
  int         since_release = 0;
  bit         synced = 1'b0;
  int         position = -1;
  bit         executed = 1'b0;
  bit         read = 1'b0;
  bit         judged = 1'b0;
  bit         held = 1'b0;
  logic       expect_valid = 1'b0;
  logic [7:0] expect_data = '0;
  bit         expect_care = 1'b0;

  // rst_n as sampled by the latest edges, newest in bit 0
  logic [3:0] sampled = '1;

  // frames seen on ring_out
  logic [7:0] arriving [$];
  logic [7:0] reply [$];
  int         replies = 0;
  // a frame waits for the node to leave reset unless eager is set
  bit         eager = 1'b0;
  longint     start_edge = 0;
  longint     end_edge = 0;
  logic [63:0] status = '0;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
  end

  // drivers change their outputs 1 ns after a rising edge, never at the edge itself, so that the slice
  // takes them at the next edge whatever order the simulator runs processes in.
  task automatic step();
    @(posedge clk);
    #1ns;
  endtask

  function automatic void fail(input string message);
    if (errors < 12)
      $display("BENCH FAIL ring: %s (ring cycle %0d)", message, now_edge());
    errors++;
  endfunction

  // The node takes its reset state just after the second edge that samples rst_n low and leaves it at the
  // third edge that samples it high, so it still forwards at the two edges after the assertion.
  always @(posedge clk) begin
    sampled = {sampled[2:0], rst_n};
    held = !sampled[2] || !sampled[3];
    if (held)
      judged = 1'b1;

    // output against the model
    if (held && out_valid)
      fail("ring_out_valid high while the ring domain is in reset");
    if (!held && judged) begin
      if (out_valid != expect_valid)
        fail($sformatf("ring_out_valid %0b, expected %0b", out_valid, expect_valid));
      else if (out_valid && expect_care && out_data != expect_data)
        fail($sformatf("ring_out_data %h, expected %h", out_data, expect_data));
    end

    // collect returned frames
    if (out_valid) begin
      arriving.push_back(out_data);
    end else if (arriving.size() > 0) begin
      reply = arriving;
      arriving.delete();
      replies++;
    end

    // edges since the reset input rose, for the frame driver
    since_release = rst_n ? since_release + 1 : 0;

    // model the node for the byte taken at this edge, unless the node is in reset at this edge or just after it
    if (!sampled[1] || !sampled[2]) begin
      synced = 1'b0;
      expect_valid = 1'b0;
      position = -1;
    end else begin
      if (!synced && !in_valid)
        synced = 1'b1;
      expect_valid = synced && in_valid;
      expect_data = in_data;
      expect_care = 1'b1;
      if (!synced || !in_valid) begin
        position = -1;
      end else begin
        position++;
        if (position == 0) begin
          executed = !in_data[7] && in_data[6:0] == 0;
          if (executed)
            expect_data = in_data | 8'h80;
          else if (!in_data[7])
            expect_data = in_data - 8'd1;
        end else if (position == 1) begin
          read = executed && !in_data[7];
        end else if (position <= 9 && read) begin
          expect_care = 1'b0;
        end
      end
    end
  end

  // drive one frame of length bytes; with answer set, return the bytes that came back.
  task automatic frame(input logic [7:0] bytes [16], input int length, input bit answer,
                       output logic [7:0] back [16], output int back_length);
    int earlier;

    if (!eager) begin
      while (since_release < 4)
        step();
    end
    earlier = replies;
    for (int i = 0; i < length; i++) begin
      step();
      in_valid <= 1'b1;
      in_data <= bytes[i];
      if (i == 0)
        start_edge = now_edge() + 1;
    end
    step();
    in_valid <= 1'b0;
    in_data <= 8'($urandom);
    end_edge = now_edge() + 1;
    back_length = 0;
    for (int i = 0; i < 16; i++)
      back[i] = '0;
    if (answer) begin
      repeat (2) step();
      if (replies == earlier || arriving.size() != 0) begin
        fail("the frame did not come back");
      end else begin
        back_length = reply.size();
        for (int i = 0; i < back_length && i < 16; i++)
          back[i] = reply[i];
      end
    end
  endtask

  task automatic access(input logic [6:0] hop, input bit done, input bit write, input logic [6:0] address,
                        input logic [63:0] data, input bit answer, output logic [63:0] result);
    logic [7:0] bytes [16];
    logic [7:0] back [16];
    int         back_length;

    for (int i = 0; i < 16; i++)
      bytes[i] = '0;
    bytes[0] = {done, hop};
    bytes[1] = {write, address};
    for (int i = 0; i < 8; i++)
      bytes[2 + i] = data[8 * i +: 8];
    frame(bytes, 10, answer, back, back_length);
    result = '0;
    if (answer) begin
      if (back_length != 10)
        fail($sformatf("reply of %0d bytes to a ten-byte frame", back_length));
      for (int i = 0; i < 8; i++)
        result[8 * i +: 8] = back[2 + i];
    end
  endtask

  task automatic read_register(input logic [6:0] address, output logic [63:0] value);
    access(7'd0, 1'b0, 1'b0, address, 64'($urandom) << 32 | 64'($urandom), 1'b1, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [63:0] value);
    logic [63:0] ignored;
    access(7'd0, 1'b0, 1'b1, address, value, 1'b0, ignored);
  endtask

  // poll STATUS after a REF_DATA write until pending reads clear. The first poll must still see it set,
  // and a poll whose value is taken limit or more ring cycles after the write's end edge must see it clear.
  // returns the ring cycles from the end edge to the value edge of the first clear poll.
  task automatic wait_pending(input int limit, output int waited);
    longint written;
    int     polls;

    written = end_edge;
    polls = 0;
    status = 64'd1;
    while (status[0] && now_edge() - written < limit + 40) begin
      read_register(STATUS, status);
      waited = int'(start_edge + 2 - written);
      if (polls == 0 && !status[0])
        fail("pending not set by the frame after a REF_DATA write");
      if (status[0] && waited >= limit)
        fail($sformatf("pending still set %0d ring cycles after a REF_DATA write", waited));
      polls++;
    end
  endtask

  // Poll STATUS until pending reads clear. A poll whose value is taken limit or more ring cycles after edge
  // since must see it clear.
  task automatic wait_clear(input longint since, input int limit);
    status = 64'd1;
    while (status[0] && now_edge() < since + limit + 40) begin
      read_register(STATUS, status);
      if (status[0] && start_edge + 2 >= since + limit)
        fail($sformatf("pending still set %0d ring cycles after edge %0d", start_edge + 2 - since, since));
    end
  endtask

  // download words first to first + count - 1 of a reference set, waiting for pending after each word.
  // returns the longest wait.
  task automatic download(input sarp_tb_case source, input int first, input int count, input int limit,
                          output int longest);
    int waited;

    longest = 0;
    write_register(REF_ADDR, 64'(first));
    for (int address = first; address < first + count; address++) begin
      write_register(REF_DATA, 64'(source.reference[address]));
      wait_pending(limit, waited);
      if (waited > longest)
        longest = waited;
    end
  endtask

endmodule
