module sram_512x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask,
  output logic [31:0] rdata
);

  logic        read_request;
  logic        read_pending;
  logic [31:0] macro_dout;
  logic [31:0] capture;

  assign read_request = select & ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (read_request),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // dout arrives 6.6 ns after the edge at the slow corner, so it goes
  // straight into this flop with no logic in front of it
  always_ff @(posedge clk) begin
    read_pending <= read_request;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      capture <= macro_dout;
    end
  end

  assign rdata = capture;

endmodule
