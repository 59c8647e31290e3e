module synchronizers_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic       rst_n_out;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         errors = 0;
  int         gated_edges = 0;

  synchronizer #(.WIDTH(3)) u_synchronizer (.clk, .rst_n, .d, .q);
  reset_synchronizer u_reset_synchronizer (.clk, .rst_n, .test_mode, .rst_n_out);
  clock_gate u_clock_gate (.clk, .enable, .test_enable, .gated_clk);

  always #5 clk = ~clk;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic count_gated(input int cycles, input int expected, input string what);
    int start;

    start = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    check(gated_edges - start == expected, $sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - start, expected));
  endtask

  initial begin
    // asynchronous assertion
    #2;
    rst_n = 1'b0;
    #1;
    check(q === 3'b000 && rst_n_out === 1'b0, "reset not asserted at once");
    repeat (2) @(posedge clk);

    // release after the second edge
    #2;
    rst_n = 1'b1;
    d = 3'b101;
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b0 && q === 3'b000, "released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b1, "not released after two edges");
    check(q === 3'b101, "data not through two stages");

    // data takes exactly two edges
    d = 3'b010;
    @(posedge clk);
    #1;
    check(q === 3'b101, "data through after one edge");
    @(posedge clk);
    #1;
    check(q === 3'b010, "data not through after two edges");

    // reset in the middle of a release
    rst_n = 1'b0;
    #1;
    check(rst_n_out === 1'b0 && q === 3'b000, "reset in use not asserted at once");
    #3;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check(rst_n_out === 1'b0, "second reset not asserted");

    // test mode passes the pin through
    test_mode = 1'b1;
    #1;
    check(rst_n_out === 1'b0, "test mode output high during reset");
    rst_n = 1'b1;
    #1;
    check(rst_n_out === 1'b1, "test mode does not follow the pin");
    rst_n = 1'b0;
    #1;
    check(rst_n_out === 1'b0, "test mode does not follow the pin low");
    rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    // clock gate: off, on, test enable, and an enable pulse inside the high phase
    #1;
    count_gated(5, 0, "gate closed");
    enable = 1'b1;
    count_gated(5, 5, "gate open");
    enable = 1'b0;
    test_enable = 1'b1;
    count_gated(5, 5, "test enable");
    test_enable = 1'b0;
    count_gated(3, 0, "gate closed again");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    count_gated(3, 0, "enable pulse while the clock is high");

    if (errors == 0) begin
      $display("PASS synchronizers and clock gate");
    end else begin
      $display("FAIL synchronizers and clock gate with %0d errors", errors);
    end
    $finish;
  end

endmodule
