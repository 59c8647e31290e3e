module branch_metric_tb;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic [14:0] z_real = '0;
  logic [14:0] z_imag = '0;
  logic [12:0] tap_real = '0;
  logic [12:0] tap_imag = '0;
  logic [12:0] tap_rotated_real = '0;
  logic [12:0] tap_rotated_imag = '0;
  logic [2:0]  hypothesis = '0;
  logic [11:0] metric;

  branch_metric dut (
    .clk              (clk),
    .scan_en          (1'b0),
    .enable           (1'b1),
    .z_real           (z_real),
    .z_imag           (z_imag),
    .tap_real         (tap_real),
    .tap_imag         (tap_imag),
    .tap_rotated_real (tap_rotated_real),
    .tap_rotated_imag (tap_rotated_imag),
    .hypothesis       (hypothesis),
    .metric           (metric)
  );

  always #5 clk = ~clk;

  function automatic int expected_metric(int zr, int zi, int tr, int ti, int rr, int ri, int h);
    int     base_real;
    int     base_imag;
    int     product_real;
    int     product_imag;
    longint energy;
    base_real = h[0] ? rr : tr;
    base_imag = h[0] ? ri : ti;
    case (h >> 1)
      0: begin product_real = base_real; product_imag = base_imag; end
      1: begin product_real = -base_imag; product_imag = base_real; end
      2: begin product_real = -base_real; product_imag = -base_imag; end
      default: begin product_real = base_imag; product_imag = -base_real; end
    endcase
    energy = longint'(zr - product_real) * (zr - product_real) + longint'(zi - product_imag) * (zi - product_imag);
    energy = energy >> 8;
    return energy > 4095 ? 4095 : int'(energy);
  endfunction

  int expected [$];
  int errors = 0;
  int checked = 0;

  task automatic apply(int zr, int zi, int tr, int ti, int rr, int ri, int h);
    @(negedge clk);
    if (expected.size() == LATENCY) begin
      int want;
      want = expected.pop_front();
      checked++;
      if (int'(metric) != want) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL metric %0d, expected %0d", metric, want);
        end
      end
    end
    z_real = 15'(zr);
    z_imag = 15'(zi);
    tap_real = 13'(tr);
    tap_imag = 13'(ti);
    tap_rotated_real = 13'(rr);
    tap_rotated_imag = 13'(ri);
    hypothesis = 3'(h);
    expected.push_back(expected_metric(zr, zi, tr, ti, rr, ri, h));
  endtask

  int edges [] = '{-16384, -16383, -1025, -1024, -1023, -1000, -255, -1, 0, 1, 255, 1000, 1023, 1024, 1025, 16383};

  initial begin
    // every error part from -1100 to 1100 against the edge values of the other
    for (int e = -1100; e <= 1100; e++) begin
      foreach (edges[k]) begin
        apply(e, edges[k], 0, 0, 0, 0, k % 8);
        apply(edges[k], e, 0, 0, 0, 0, k % 8);
      end
    end
    // random operands over their full ranges, and near the saturation edge
    for (int n = 0; n < 200000; n++) begin
      int tr;
      int ti;
      tr = $urandom_range(0, 8191) - 4096;
      ti = $urandom_range(0, 8191) - 4096;
      if (n % 2 == 0) begin
        apply($urandom_range(0, 32767) - 16384, $urandom_range(0, 32767) - 16384,
              tr, ti, $urandom_range(0, 8191) - 4096, $urandom_range(0, 8191) - 4096, $urandom_range(0, 7));
      end else begin
        apply(tr + $urandom_range(0, 2047) - 1024, ti + $urandom_range(0, 2047) - 1024,
              tr, ti, $urandom_range(0, 8191) - 4096, $urandom_range(0, 8191) - 4096, 0);
      end
    end
    repeat (LATENCY) apply(0, 0, 0, 0, 0, 0, 0);
    if (errors == 0) begin
      $display("PASS branch_metric: %0d metrics", checked);
    end else begin
      $display("FAIL branch_metric: %0d of %0d metrics wrong", errors, checked);
    end
    $finish;
  end

endmodule
