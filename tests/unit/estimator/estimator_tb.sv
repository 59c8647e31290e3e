`timescale 1ns/10ps

module estimator_tb;

  localparam int MAX_BURSTS = 64;
  localparam int SLOT_WORDS = 160;
  localparam int WATCHDOG = 40000;
  localparam int ESTIMATE_BITS = 3 + 5 + 3 + 26 + 4 + 224 + 224 + 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         burst_valid = 1'b0;
  logic         burst_ready;
  logic [2:0]   burst_slot = '0;
  logic [4:0]   burst_carrier = '0;
  logic [2:0]   burst_timeslot = '0;

  logic         buffer_read;
  logic         buffer_read_bank;
  logic [8:0]   buffer_read_addr;
  logic         buffer_read_gnt;
  logic [63:0]  buffer_read_data;
  logic         buffer_stall = 1'b0;

  logic         inverse_read;
  logic [8:0]   inverse_read_addr;
  logic         inverse_read_gnt;
  logic [31:0]  inverse_read_data;
  logic         table_stall = 1'b0;

  logic         estimate_valid;
  logic         estimate_ready = 1'b1;
  logic [2:0]   estimate_slot;
  logic [4:0]   estimate_carrier;
  logic [2:0]   estimate_timeslot;
  logic [25:0]  estimate_training;
  logic [3:0]   estimate_offset;
  logic [223:0] estimate_channel0;
  logic [223:0] estimate_channel1;
  logic [15:0]  estimate_noise;

  always #4.2735 clk = ~clk;

  channel_estimator u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .burst_valid       (burst_valid),
    .burst_ready       (burst_ready),
    .burst_slot        (burst_slot),
    .burst_carrier     (burst_carrier),
    .burst_timeslot    (burst_timeslot),
    .buffer_read       (buffer_read),
    .buffer_read_bank  (buffer_read_bank),
    .buffer_read_addr  (buffer_read_addr),
    .buffer_read_gnt   (buffer_read_gnt),
    .buffer_read_data  (buffer_read_data),
    .inverse_read      (inverse_read),
    .inverse_read_addr (inverse_read_addr),
    .inverse_read_gnt  (inverse_read_gnt),
    .inverse_read_data (inverse_read_data),
    .estimate_valid    (estimate_valid),
    .estimate_ready    (estimate_ready),
    .estimate_slot     (estimate_slot),
    .estimate_carrier  (estimate_carrier),
    .estimate_timeslot (estimate_timeslot),
    .estimate_training (estimate_training),
    .estimate_offset   (estimate_offset),
    .estimate_channel0 (estimate_channel0),
    .estimate_channel1 (estimate_channel1),
    .estimate_noise    (estimate_noise)
  );

  // both banks as one memory, bank in the top address bit
  estimator_memory #(.WIDTH(64), .ADDRESS_BITS(10)) u_buffers (
    .clk   (clk),
    .stall (buffer_stall),
    .read  (buffer_read),
    .addr  ({buffer_read_bank, buffer_read_addr}),
    .gnt   (buffer_read_gnt),
    .data  (buffer_read_data)
  );

  estimator_memory #(.WIDTH(32), .ADDRESS_BITS(9)) u_tables (
    .clk   (clk),
    .stall (table_stall),
    .read  (inverse_read),
    .addr  (inverse_read_addr),
    .gnt   (inverse_read_gnt),
    .data  (inverse_read_data)
  );

  logic [31:0]  table_images [2048];
  logic [63:0]  sample_words [MAX_BURSTS * SLOT_WORDS];
  logic [31:0]  info [MAX_BURSTS];
  logic [511:0] expected [MAX_BURSTS];

  string        vectors;
  int           bursts;
  int           latency;
  int           period;
  int           model_buffer_reads;
  int           model_table_reads;
  int           buffer_reads = 0;
  int           table_reads = 0;
  int           seed;
  int           cycle = 0;
  int           checked = 0;
  int           resets = 0;
  int           misses = 0;
  int           progress = 0;
  logic         stalls_on = 1'b0;
  int           accept_cycle [MAX_BURSTS];
  int           valid_cycle [MAX_BURSTS];
  int           accepted = 0;
  logic         valid_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // grants and the consumer change between edges
  always @(negedge clk) begin
    buffer_stall <= stalls_on & ($urandom_range(3) == 0);
    table_stall <= stalls_on & ($urandom_range(3) == 0);
    estimate_ready <= ~stalls_on | ($urandom_range(2) != 0);
  end

  // descriptors
  initial begin
    int table_index;
    int current_table;
    int slot;
    int gap;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL no +vectors");
      $finish;
    end
    if (!$value$plusargs("bursts=%d", bursts) || !$value$plusargs("latency=%d", latency) || !$value$plusargs("period=%d", period)) begin
      $display("FAIL missing +bursts, +latency or +period");
      $finish;
    end
    if (!$value$plusargs("buffer_reads=%d", model_buffer_reads) || !$value$plusargs("table_reads=%d", model_table_reads)) begin
      $display("FAIL missing +buffer_reads or +table_reads");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({vectors, "/tables.hex"}, table_images);
    $readmemh({vectors, "/samples.hex"}, sample_words);
    $readmemh({vectors, "/info.hex"}, info);
    $readmemh({vectors, "/expected.hex"}, expected);

    for (int i = 0; i < 1024; i++) begin
      u_buffers.words[i] = {$urandom, $urandom};
    end
    current_table = -1;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < bursts; n++) begin
      table_index = info[n][1:0];
      slot = info[n][4:2];
      if (table_index != current_table) begin
        wait (checked == n);
        for (int i = 0; i < 512; i++) begin
          u_tables.words[i] = table_images[512 * table_index + i];
        end
        current_table = table_index;
      end
      for (int k = 0; k < SLOT_WORDS; k++) begin
        u_buffers.words[{slot >= 3, 9'(SLOT_WORDS * (slot % 3) + k)}] = sample_words[SLOT_WORDS * n + k];
      end

      if (info[n][13]) begin
        // bursts timed without stalls must finish before the stalls start
        if (!stalls_on) begin
          wait (checked == n);
        end
        stalls_on = 1'b1;
        gap = $urandom_range(20);
        repeat (gap) @(negedge clk);
      end
      burst_slot = slot;
      burst_carrier = info[n][9:5];
      burst_timeslot = info[n][12:10];
      burst_valid = 1'b1;
      @(posedge clk);
      while (!burst_ready) begin
        @(posedge clk);
      end
      accept_cycle[n] = cycle;
      accepted = n + 1;
      @(negedge clk);
      burst_valid = 1'b0;

      // reset in mid-burst, then the same burst again in the first cycle after the reset
      if (info[n][14]) begin
        gap = $urandom_range(latency - 10, 10);
        repeat (gap) @(negedge clk);
        if (checked != n) begin
          $display("MISS burst %0d finished before its reset", n);
          misses = misses + 1;
        end
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        resets = resets + 1;
        burst_valid = 1'b1;
        @(posedge clk);
        if (!burst_ready) begin
          $display("MISS burst %0d not taken in the first cycle after reset", n);
          misses = misses + 1;
        end
        while (!burst_ready) begin
          @(posedge clk);
        end
        accept_cycle[n] = cycle;
        @(negedge clk);
        burst_valid = 1'b0;
      end
      burst_slot = 3'($urandom);
      burst_carrier = 5'($urandom);
      burst_timeslot = 3'($urandom);
    end
  end

  // granted reads of the burst in progress
  always @(posedge clk) begin
    if (burst_valid && burst_ready) begin
      buffer_reads = 0;
      table_reads = 0;
    end else begin
      buffer_reads = buffer_reads + (buffer_read && buffer_read_gnt);
      table_reads = table_reads + (inverse_read && inverse_read_gnt);
    end
  end

  // results
  always @(posedge clk) begin
    if (estimate_valid && !valid_seen) begin
      valid_cycle[checked] = cycle;
      valid_seen = 1'b1;
    end
    if (estimate_valid && estimate_ready && rst_n) begin
      check_estimate(checked);
      checked = checked + 1;
      progress = cycle;
      valid_seen = 1'b0;
    end
  end

  task automatic miss(input int n, input string field, input logic [255:0] got, input logic [255:0] want);
    $display("MISS burst %0d %s: got %0h, expected %0h", n, field, got, want);
    misses = misses + 1;
  endtask

  task automatic check_estimate(input int n);
    logic [511:0] want;
    want = expected[n];
    if (n >= accepted) begin
      $display("MISS estimate %0d before its descriptor", n);
      misses = misses + 1;
      return;
    end
    if (estimate_slot != info[n][4:2]) begin
      miss(n, "slot", estimate_slot, info[n][4:2]);
    end
    if (estimate_carrier != info[n][9:5]) begin
      miss(n, "carrier", estimate_carrier, info[n][9:5]);
    end
    if (estimate_timeslot != info[n][12:10]) begin
      miss(n, "timeslot", estimate_timeslot, info[n][12:10]);
    end
    if (estimate_offset != want[493:490]) begin
      miss(n, "offset", estimate_offset, want[493:490]);
    end
    if (estimate_training != want[489:464]) begin
      miss(n, "training", estimate_training, want[489:464]);
    end
    if (estimate_noise != want[463:448]) begin
      miss(n, "noise", estimate_noise, want[463:448]);
    end
    for (int j = 0; j < 7; j++) begin
      if (estimate_channel0[32 * j +: 32] !== want[32 * j +: 32]) begin
        miss(n, $sformatf("channel0 tap %0d", j), estimate_channel0[32 * j +: 32], want[32 * j +: 32]);
      end
      if (estimate_channel1[32 * j +: 32] !== want[224 + 32 * j +: 32]) begin
        miss(n, $sformatf("channel1 tap %0d", j), estimate_channel1[32 * j +: 32], want[224 + 32 * j +: 32]);
      end
    end
    if (!info[n][13]) begin
      if (valid_cycle[n] - accept_cycle[n] != latency) begin
        $display("MISS burst %0d latency %0d cycles, model %0d", n, valid_cycle[n] - accept_cycle[n], latency);
        misses = misses + 1;
      end
      if (n > 0 && !info[n - 1][13] && accept_cycle[n] - accept_cycle[n - 1] != period) begin
        $display("MISS burst %0d period %0d cycles, model %0d", n, accept_cycle[n] - accept_cycle[n - 1], period);
        misses = misses + 1;
      end
      if (buffer_reads != model_buffer_reads || table_reads != model_table_reads) begin
        $display("MISS burst %0d reads %0d buffer, %0d table, model %0d and %0d", n, buffer_reads, table_reads, model_buffer_reads, model_table_reads);
        misses = misses + 1;
      end
    end
    // a stalled beat reads again both memories it needs, so stalls add reads
    if (buffer_reads < model_buffer_reads || table_reads < model_table_reads) begin
      $display("MISS burst %0d only %0d buffer and %0d table reads", n, buffer_reads, table_reads);
      misses = misses + 1;
    end
    $display("burst %0d offset %0d noise %0d latency %0d reads %0d buffer %0d table", n, $signed(estimate_offset), estimate_noise, valid_cycle[n] - accept_cycle[n], buffer_reads, table_reads);
  endtask

  // held requests and a held estimate
  logic         held_buffer = 1'b0;
  logic [9:0]   held_buffer_addr;
  logic         held_table = 1'b0;
  logic [8:0]   held_table_addr;
  logic         held_estimate = 1'b0;
  logic [ESTIMATE_BITS-1:0] held_estimate_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_buffer && (!buffer_read || {buffer_read_bank, buffer_read_addr} != held_buffer_addr)) begin
        $display("MISS cycle %0d buffer read dropped or changed before its grant", cycle);
        misses = misses + 1;
      end
      if (held_table && (!inverse_read || inverse_read_addr != held_table_addr)) begin
        $display("MISS cycle %0d table read dropped or changed before its grant", cycle);
        misses = misses + 1;
      end
      if (held_estimate && (!estimate_valid || {estimate_slot, estimate_carrier, estimate_timeslot, estimate_training, estimate_offset, estimate_channel0, estimate_channel1, estimate_noise} != held_estimate_value)) begin
        $display("MISS cycle %0d estimate changed while not taken", cycle);
        misses = misses + 1;
      end
      held_buffer <= buffer_read & ~buffer_read_gnt;
      held_buffer_addr <= {buffer_read_bank, buffer_read_addr};
      held_table <= inverse_read & ~inverse_read_gnt;
      held_table_addr <= inverse_read_addr;
      held_estimate <= estimate_valid & ~estimate_ready;
      held_estimate_value <= ({estimate_slot, estimate_carrier, estimate_timeslot, estimate_training, estimate_offset, estimate_channel0, estimate_channel1, estimate_noise});
    end else begin
      held_buffer <= 1'b0;
      held_table <= 1'b0;
      held_estimate <= 1'b0;
    end
  end

  // end of run
  always @(posedge clk) begin
    if (rst_n && (burst_ready === 1'bx || estimate_valid === 1'bx || buffer_read === 1'bx || inverse_read === 1'bx)) begin
      $display("MISS cycle %0d control output unknown", cycle);
      misses = misses + 1;
    end
    if (bursts > 0 && checked == bursts) begin
      $display("bursts %0d resets %0d misses %0d cycles %0d", checked, resets, misses, cycle);
      $display("%s", misses == 0 ? "PASS" : "FAIL");
      $finish;
    end
    if (cycle - progress > WATCHDOG) begin
      $display("MISS no estimate for %0d cycles after %0d of %0d bursts", WATCHDOG, checked, bursts);
      $display("FAIL");
      $finish;
    end
  end

endmodule
