module async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  logic [2:0]       write_binary;
  logic [2:0]       write_next;
  logic [2:0]       write_gray;
  logic [2:0]       read_binary;
  logic [2:0]       read_next;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_synced;
  logic [2:0]       read_gray_synced;
  logic             write_enable;
  logic             read_enable;
  logic [WIDTH-1:0] words [4];

  // write side
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign write_enable = push & ~full;
  assign write_next = write_binary + 3'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // one clock gate a word, so a word is clocked only when it is written
  for (genvar index = 0; index < 4; index++) begin : g_word
    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_enable = write_enable & (write_binary[1:0] == index);

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= push_data;
      end
    end

    assign words[index] = word;
  end

  // read side
  assign empty = read_gray == write_gray_synced;
  assign read_enable = pop & ~empty;
  assign read_next = read_binary + 3'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // the word at the read pointer is stable once the synchronized write
  // pointer has passed it, and is taken only while empty is low
  assign pop_data = words[read_binary[1:0]];

  // pointer crossings
  synchronizer #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  synchronizer #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

endmodule
