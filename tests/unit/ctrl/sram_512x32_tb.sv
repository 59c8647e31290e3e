module sram_512x32_tb;

  logic        clk = 1'b0;
  logic        select = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic [31:0] mask = '1;
  logic [31:0] rdata;
  int          errors = 0;

  sram_512x32 dut (.*);

  always #5 clk = ~clk;

  task automatic access(input logic is_write, input logic [8:0] a, input logic [31:0] d, input logic [31:0] m);
    select = 1'b1;
    write = is_write;
    addr = a;
    wdata = d;
    mask = m;
    @(posedge clk);
    #1;
    select = 1'b0;
    write = 1'b0;
  endtask

  initial begin
    @(posedge clk);
    #1;

    // full and masked writes
    access(1'b1, 9'd5, 32'hdeadbeef, 32'hffffffff);
    access(1'b1, 9'd6, 32'h12345678, 32'hffffffff);
    access(1'b1, 9'd5, 32'h00aa0000, 32'h00ff0000);

    // read in cycle t, data in cycle t+2 and held afterwards
    access(1'b0, 9'd5, 32'd0, 32'd0);
    @(posedge clk);
    #1;
    if (rdata !== 32'hdeaabeef) begin
      $display("FAIL read 5 gave %h", rdata);
      errors++;
    end
    access(1'b0, 9'd6, 32'd0, 32'd0);
    if (rdata !== 32'hdeaabeef) begin
      $display("FAIL rdata changed one cycle after request: %h", rdata);
      errors++;
    end
    @(posedge clk);
    #1;
    if (rdata !== 32'h12345678) begin
      $display("FAIL read 6 gave %h", rdata);
      errors++;
    end

    // a write must not disturb the held read data
    access(1'b1, 9'd7, 32'h55555555, 32'hffffffff);
    repeat (3) @(posedge clk);
    #1;
    if (rdata !== 32'h12345678) begin
      $display("FAIL rdata not held: %h", rdata);
      errors++;
    end

    if (errors == 0) $display("PASS sram_512x32");
    else $display("FAIL sram_512x32 %0d errors", errors);
    $finish;
  end

endmodule
