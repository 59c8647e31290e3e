module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        command_push,
  output logic        command_write,
  output logic [47:0] command_word,
  input  logic        command_full,
  input  logic        reply_ready,
  input  logic [47:0] reply_word,
  output logic        reply_pop,
  input  logic        reads_full,
  input  logic        fifo_ready
);

  localparam logic [1:0] WRITE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] COLLECT = 2'd2;
  localparam logic [1:0] NONE = 2'd3;
  localparam logic [7:0] TAKEN = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] REPLY = 8'h03;

  logic node_rst_n;

  reset_synchronizer u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (node_rst_n)
  );

  // byte position in the run
  logic       armed;
  logic [3:0] position;
  logic       byte_valid;
  logic       header;
  logic       eighth;

  assign byte_valid = armed & ring_in_valid;
  assign header = byte_valid & (position == 4'd0);
  assign eighth = byte_valid & (position == 4'd7);

  // After reset the node waits for ring_in_valid to be low, so that it
  // never takes the tail of a run as the start of a frame.
  always_ff @(posedge clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      armed <= 1'b0;
      position <= '0;
    end else begin
      armed <= armed | ~ring_in_valid;
      if (!byte_valid) begin
        position <= '0;
      end else if (position != 4'd8) begin
        position <= position + 4'd1;
      end
    end
  end

  // header
  logic [1:0] command;
  logic [5:0] hop;
  logic [1:0] frame_command;
  logic       frame_addressed;
  logic       frame_carry;
  logic       frame_ready;

  assign command = ring_in_data[7:6];
  assign hop = ring_in_data[5:0];

  always_ff @(posedge clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      frame_command <= NONE;
      frame_addressed <= 1'b0;
      frame_carry <= 1'b0;
      frame_ready <= 1'b0;
    end else if (header) begin
      frame_command <= command;
      frame_addressed <= (hop == 6'd0) & (command != NONE);
      frame_carry <= (hop == 6'd0) & (command == COLLECT) & reply_ready & fifo_ready;
      frame_ready <= fifo_ready;
    end else begin
      frame_ready <= frame_ready & fifo_ready;
    end
  end

  // address and data bytes
  logic [47:0] recent;

  always_ff @(posedge clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      recent <= '0;
    end else begin
      recent <= {recent[39:0], ring_in_data};
    end
  end

  // Decision at the eighth byte. A reply is sent only if no FIFO reset fell
  // inside the frame, because the reset discards the reply being sent.
  logic acting;
  logic ready;
  logic take;
  logic deliver;

  assign acting = eighth & frame_addressed & (ring_in_data == 8'd0);
  assign ready = frame_ready & fifo_ready;
  assign take = acting & fifo_ready & ~command_full & ((frame_command == WRITE) | ((frame_command == READ) & ~reads_full));
  assign deliver = acting & ready & (frame_command == COLLECT) & frame_carry;

  assign command_push = take;
  assign command_write = frame_command == WRITE;
  assign command_word = recent;
  assign reply_pop = deliver;

  // outgoing byte
  logic       substitute;
  logic       command_mark;
  logic [7:0] reply_byte;
  logic [7:0] out_byte;
  logic [7:0] out_register;

  assign substitute = byte_valid & frame_carry & ready & (position >= 4'd1) & (position <= 4'd6);

  always_comb begin
    case (position)
      4'd1:    reply_byte = reply_word[47:40];
      4'd2:    reply_byte = reply_word[39:32];
      4'd3:    reply_byte = reply_word[31:24];
      4'd4:    reply_byte = reply_word[23:16];
      4'd5:    reply_byte = reply_word[15:8];
      default: reply_byte = reply_word[7:0];
    endcase
  end

  always_comb begin
    // every node decrements the hop count, zero wrapping to 63, so only the
    // addressed node of a ring of up to 64 nodes ever sees zero
    if (header) begin
      out_byte = {command, hop - 6'd1};
    end else if (substitute) begin
      out_byte = reply_byte;
    end else if (acting) begin
      out_byte = {REFUSED[7:1], take | deliver};
    end else begin
      out_byte = ring_in_data;
    end
  end

  // fifo_ready, command_full and reads_full fall asynchronously when a reset
  // asserts, so the decision is registered in one flop (bit 0) and bit 1 of a
  // write or read mark is derived from it after the register. Both bits then
  // follow one settled value, and the mark is always 0x01 or 0x02.
  always_ff @(posedge clk or negedge node_rst_n) begin
    if (!node_rst_n) begin
      ring_out_valid <= 1'b0;
      out_register <= '0;
      command_mark <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid;
      out_register <= out_byte;
      command_mark <= acting & (frame_command != COLLECT);
    end
  end

  assign ring_out_data = {out_register[7:2], out_register[1] & ~(command_mark & out_register[0]), out_register[0]};

endmodule
