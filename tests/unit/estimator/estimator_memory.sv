module estimator_memory #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    stall,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] addr,
  output logic                    gnt,
  output logic [WIDTH-1:0]        data
);

  logic [WIDTH-1:0]        words [1 << ADDRESS_BITS];
  logic                    pending;
  logic [ADDRESS_BITS-1:0] pending_addr;

  assign gnt = read & ~stall;

  // a granted read shows its word two cycles later; every other cycle
  // shows noise, so a reader that relies on held data fails the compare
  always_ff @(posedge clk) begin
    pending <= gnt;
    pending_addr <= addr;
    if (pending) begin
      data <= words[pending_addr];
    end else begin
      for (int i = 0; i < WIDTH; i += 32) begin
        data[i +: 32] <= $urandom;
      end
    end
  end

endmodule
