`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real EQ_PERIOD = 8.547;
  localparam real TX_PERIOD = 9.615;
  localparam real RING_PERIOD = 38.461;
  localparam real EQ_RESET = 40.0;
  localparam real TX_RESET = 10.0;
  localparam real RING_RESET = 40.0;

  logic        clk_eq = 0;
  logic        clk_tx = 0;
  logic        clk_ring = 0;
  logic        rst_eq_n = 1;
  logic        rst_tx_n = 1;
  logic        rst_ring_n = 1;
  logic        sample_valid = 0;
  wire         sample_ready;
  logic [63:0] sample_data = '0;
  logic [4:0]  sample_carrier = '0;
  logic [2:0]  sample_slot = '0;
  logic        sample_first = 0;
  logic        sample_last = 0;
  wire         soft_valid;
  logic        soft_ready = 0;
  wire  [63:0] soft_data;
  wire  [4:0]  soft_carrier;
  wire  [2:0]  soft_slot;
  wire         soft_first;
  wire         soft_last;
  logic [71:0] tx_in_data = '0;
  wire  [71:0] tx_out_data;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  burst_equalizer dut (
    .clk_eq         (clk_eq),
    .rst_eq_n       (rst_eq_n),
    .clk_tx         (clk_tx),
    .rst_tx_n       (rst_tx_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .sample_carrier (sample_carrier),
    .sample_slot    (sample_slot),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .soft_valid     (soft_valid),
    .soft_ready     (soft_ready),
    .soft_data      (soft_data),
    .soft_carrier   (soft_carrier),
    .soft_slot      (soft_slot),
    .soft_first     (soft_first),
    .soft_last      (soft_last),
    .tx_in_data     (tx_in_data),
    .tx_out_data    (tx_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int seed = 1;
  int state;
  bit watching = 0;

  function automatic real pick(input real low, input real high);
    return low + (high - low) * real'($unsigned($random(state)) % 10000) / 10000.0;
  endfunction

  // clocks at random phases
  bit running = 0;
  real eq_phase;
  real tx_phase;
  real ring_phase;

  initial begin
    wait (running);
    #(eq_phase);
    forever #(EQ_PERIOD / 2.0) clk_eq = ~clk_eq;
  end

  initial begin
    wait (running);
    #(tx_phase);
    forever #(TX_PERIOD / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    wait (running);
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // samples taken mid-cycle in each output's own domain
  int samples [5];
  int unknown [5];
  real first_unknown [5];
  string names [5] = '{"sample_ready", "soft_valid", "soft_first", "soft_last", "ring_out_valid"};

  task automatic sample(input int index, input logic value);
    if (!watching)
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk_eq) begin
    sample(0, sample_ready);
    sample(1, soft_valid);
    sample(2, soft_first);
    sample(3, soft_last);
  end

  always @(negedge clk_ring)
    sample(4, ring_out_valid);

  task automatic pulse_eq();
    rst_eq_n = 0;
    #(EQ_RESET);
    rst_eq_n = 1;
  endtask

  task automatic pulse_tx();
    rst_tx_n = 0;
    #(TX_RESET);
    rst_tx_n = 1;
  endtask

  task automatic pulse_ring();
    rst_ring_n = 0;
    #(RING_RESET);
    rst_ring_n = 1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    eq_phase = pick(0.0, EQ_PERIOD);
    tx_phase = pick(0.0, TX_PERIOD);
    ring_phase = pick(0.0, RING_PERIOD);
    running = 1;

    // The state starts unknown. Every reset is held for exactly its minimum
    // length, together at power-up and then each alone, and the outputs are
    // watched from the first assertion on, since an asynchronous clear must
    // make them known at once.
    #(pick(1.0, RING_PERIOD));
    fork
      begin
        pulse_eq();
      end
      begin
        #(pick(0.0, EQ_RESET - TX_RESET));
        pulse_tx();
      end
      begin
        #(pick(0.0, 1.0));
        pulse_ring();
      end
      begin
        #1.0;
        watching = 1;
      end
    join
    repeat (8)
      @(posedge clk_ring);

    #(pick(0.0, RING_PERIOD));
    pulse_eq();
    repeat (8)
      @(posedge clk_ring);
    #(pick(0.0, RING_PERIOD));
    pulse_ring();
    repeat (8)
      @(posedge clk_ring);
    #(pick(0.0, RING_PERIOD));
    pulse_tx();
    repeat (16)
      @(posedge clk_ring);

    foreach (names[i])
      $display("OUTPUT %s samples %0d unknown %0d first %0.3f", names[i], samples[i], unknown[i],
               unknown[i] ? first_unknown[i] : -1.0);
    $display("XCHECK DONE seed %0d at %0.3f ns", seed, $realtime);
    $finish;
  end

endmodule
