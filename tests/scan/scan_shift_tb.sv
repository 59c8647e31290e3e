`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 40.0;

  logic        clk = 0;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;
  wire         sample_ready;
  wire         soft_valid;
  wire  [63:0] soft_data;
  wire  [4:0]  soft_carrier;
  wire  [2:0]  soft_slot;
  wire         soft_first;
  wire         soft_last;
  wire  [71:0] tx_out_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // every chain shifts on one tester clock, reset pins held inactive
  burst_equalizer dut (
    .clk_eq         (clk),
    .rst_eq_n       (1'b1),
    .clk_tx         (clk),
    .rst_tx_n       (1'b1),
    .clk_ring       (clk),
    .rst_ring_n     (1'b1),
    .sample_valid   (1'b0),
    .sample_ready   (sample_ready),
    .sample_data    (64'd0),
    .sample_carrier (5'd0),
    .sample_slot    (3'd0),
    .sample_first   (1'b0),
    .sample_last    (1'b0),
    .soft_valid     (soft_valid),
    .soft_ready     (1'b0),
    .soft_data      (soft_data),
    .soft_carrier   (soft_carrier),
    .soft_slot      (soft_slot),
    .soft_first     (soft_first),
    .soft_last      (soft_last),
    .tx_in_data     (72'd0),
    .tx_out_data    (tx_out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles = 0;
  int state = 1;

  // Each chain gets 0011 repeated for one chain length and then a random
  // pattern for two. A bit driven before rising edge t leaves the chain
  // before rising edge t + length, so every output from that edge on is
  // compared with the bit driven a chain length earlier.
  initial begin
    void'($value$plusargs("seed=%d", state));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("length%0d=%%d", chain);
      length[chain] = $value$plusargs(key, value) ? value : 0;
      key = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(key, value) ? value[0] : 1'b0;
      if (3 * length[chain] + 1 > cycles)
        cycles = 3 * length[chain] + 1;
      first_mismatch[chain] = -1;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR chains longer than %0d cycles allow", MAX_CYCLES);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < 3 * length[chain] + 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (driven[cycle - length[chain]][chain] ^ invert[chain])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        driven[cycle][chain] = cycle < length[chain] ? cycle % 4 >= 2 : $random(state) & 1;
      scan_in = driven[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d compared %0d mismatches %0d first %0d", chain, length[chain],
               compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
