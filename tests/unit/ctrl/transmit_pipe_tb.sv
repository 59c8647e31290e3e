module transmit_pipe_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [71:0] tx_in_data = '0;
  logic [71:0] tx_out_data;
  logic [71:0] sent [$];
  int          errors = 0;
  int          checks = 0;

  transmit_pipe dut (.*);

  always #5 clk = ~clk;

  task automatic expect_out(input logic [71:0] value, input string what);
    checks++;
    if (tx_out_data !== value) begin
      errors++;
      $display("FAIL %s: %h, expected %h", what, tx_out_data, value);
    end
  endtask

  task automatic drive_and_check(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      tx_in_data = {$urandom, $urandom, $urandom};
      @(posedge clk);
      sent.push_back(tx_in_data);
      #1;
      if (sent.size() > 2) begin
        void'(sent.pop_front());
      end
      if (sent.size() == 2) begin
        expect_out(sent[0], "two-cycle delay");
      end
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #1;
    expect_out('0, "during reset");
    repeat (2) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // zero until the second edge after release
    tx_in_data = '1;
    @(posedge clk);
    #1;
    expect_out('0, "first edge after release");
    sent.push_back('1);
    drive_and_check(200);

    // reset in mid-traffic clears the output at once
    #2;
    rst_n = 1'b0;
    #1;
    expect_out('0, "reset in mid-traffic");
    @(posedge clk);
    #1;
    expect_out('0, "edge during reset");
    rst_n = 1'b1;
    sent.delete();
    tx_in_data = {$urandom, $urandom, $urandom};
    @(posedge clk);
    sent.push_back(tx_in_data);
    #1;
    expect_out('0, "first edge after the second release");
    drive_and_check(50);

    if (errors == 0 && checks > 250) begin
      $display("PASS transmit_pipe (%0d checks)", checks);
    end else begin
      $display("FAIL transmit_pipe with %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
