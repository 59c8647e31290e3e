module test_memory (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] mask,
  output logic [31:0] rdata
);

  logic [31:0] storage [512];
  logic        read_pending = 1'b0;
  logic [8:0]  read_addr;

  always_ff @(posedge clk) begin
    read_pending <= select && !write;
    read_addr <= addr;
    if (select && write) begin
      storage[addr] <= (storage[addr] & ~mask) | (wdata & mask);
    end
  end

  // read data two cycles after the request, held until the next read
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= storage[read_addr];
    end
  end

endmodule
