module transmit_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] tx_in_data,
  output logic [71:0] tx_out_data
);

  logic [71:0] stage_west;
  logic [71:0] stage_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_west <= '0;
      stage_east <= '0;
    end else begin
      stage_west <= tx_in_data;
      stage_east <= stage_west;
    end
  end

  assign tx_out_data = stage_east;

endmodule
