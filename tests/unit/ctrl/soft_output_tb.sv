module soft_output_tb;

  `include "soft_count.svh"

  localparam int WORDS = 44;
  localparam int SLOTS = 11;
  localparam int CLEAN_BURSTS = 4;
  localparam int WATCHDOG = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        done = 1'b0;
  logic [3:0]  done_slot = '0;
  logic [4:0]  done_carrier = '0;
  logic [2:0]  done_timeslot = '0;
  logic        soft_read;
  logic [8:0]  soft_read_addr;
  logic        soft_read_gnt;
  logic [63:0] soft_read_data;
  logic        soft_release;
  logic [3:0]  soft_release_id;
  logic        soft_valid;
  logic        soft_ready = 1'b0;
  logic [63:0] soft_data;
  logic [4:0]  soft_carrier;
  logic [2:0]  soft_slot;
  logic        soft_first;
  logic        soft_last;
  logic        delivered;
  logic        occupied;

  soft_output dut (
    .clk, .rst_n, .scan_en(1'b0),
    .done, .done_slot, .done_carrier, .done_timeslot,
    .soft_read, .soft_read_addr, .soft_read_gnt, .soft_read_data,
    .soft_release, .soft_release_id,
    .soft_valid, .soft_ready, .soft_data, .soft_carrier, .soft_slot, .soft_first, .soft_last,
    .delivered, .occupied
  );

  always #5 clk = ~clk;

  initial begin
    #1;
    rst_n = 1'b0;
  end

  // soft-bit memories, with the trellis write winning the port
  logic        trellis_write = 1'b0;
  logic [8:0]  trellis_addr = '0;
  logic [63:0] trellis_data = '0;

  assign soft_read_gnt = soft_read & ~trellis_write;

  sram_512x32 u_soft0 (
    .clk, .select(trellis_write | soft_read), .write(trellis_write),
    .addr(trellis_write ? trellis_addr : soft_read_addr),
    .wdata(trellis_data[31:0]), .mask('1), .rdata(soft_read_data[31:0])
  );

  sram_512x32 u_soft1 (
    .clk, .select(trellis_write | soft_read), .write(trellis_write),
    .addr(trellis_write ? trellis_addr : soft_read_addr),
    .wdata(trellis_data[63:32]), .mask('1), .rdata(soft_read_data[63:32])
  );

  logic [63:0] image [BURSTS * WORDS];
  logic [63:0] expected [BURSTS * WORDS];
  logic [7:0]  tags [BURSTS];

  int errors = 0;
  int cycle = 0;
  int last_progress = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    $readmemh("soft_memory.hex", image);
    $readmemh("soft_expected.hex", expected);
    $readmemh("soft_tags.hex", tags);
  end

  // trellis: fills a free soft slot, then signals done
  int  slot_of [BURSTS];
  logic slot_busy [SLOTS];
  int  done_count = 0;
  int  finished_count = 0;
  int  released_count = 0;

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    for (int n = 0; n < BURSTS; n++) begin
      int slot;

      // the clean bursts are read without a write in the way
      while (n == CLEAN_BURSTS && finished_count < CLEAN_BURSTS) begin
        @(posedge clk);
        #1;
      end

      slot = -1;
      while (slot < 0) begin
        for (int tries = 0; tries < 20 && slot < 0; tries++) begin
          int s;

          s = $urandom_range(0, SLOTS - 1);
          if (!slot_busy[s]) begin
            slot = s;
          end
        end
        if (slot < 0) begin
          @(posedge clk);
          #1;
        end
      end
      slot_busy[slot] = 1'b1;
      slot_of[n] = slot;

      // u_soft1 word 43 gets a stale value that must never reach the port
      for (int w = 0; w < WORDS; w++) begin
        while (n >= CLEAN_BURSTS && $urandom_range(0, 2) == 0) begin
          @(posedge clk);
          #1;
        end
        trellis_write = 1'b1;
        trellis_addr = 9'(WORDS * slot + w);
        trellis_data = image[n * WORDS + w];
        if (w == WORDS - 1) begin
          trellis_data[63:32] = $urandom | 32'h1;
        end
        @(posedge clk);
        #1;
        trellis_write = 1'b0;
      end

      if (n >= CLEAN_BURSTS - 1) begin
        for (int m = (n == CLEAN_BURSTS - 1) ? 0 : n; m <= n; m++) begin
          done = 1'b1;
          done_slot = 4'(slot_of[m]);
          {done_carrier, done_timeslot} = tags[m];
          @(posedge clk);
          #1;
          done = 1'b0;
          done_count++;
        end
      end
    end

    while (released_count < BURSTS && cycle - last_progress < WATCHDOG) begin
      @(posedge clk);
    end
    finish_run();
  end

  // decoder: always ready for the first bursts, then with random stalls
  int stall_run = 0;

  always @(posedge clk) begin
    #1;
    if (finished_count < CLEAN_BURSTS) begin
      soft_ready = 1'b1;
    end else if (stall_run > 0) begin
      soft_ready = 1'b0;
      stall_run--;
    end else if ($urandom_range(0, 9) == 0) begin
      soft_ready = 1'b0;
      stall_run = $urandom_range(0, 6);
    end else begin
      soft_ready = 1'b1;
    end
  end

  // checker
  int          burst = 0;
  int          word = 0;
  int          release_due = -1;
  int          release_slot = 0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic [4:0]  held_carrier;
  logic [2:0]  held_timeslot;
  logic        held_first;
  logic        held_last;
  int          previous_taken = 0;
  int          gaps = 0;
  int          stalls = 0;
  int          grant_losses = 0;
  int          held_reads = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle - last_progress > WATCHDOG) begin
      fail("no progress");
      finish_run();
    end

    if (soft_read && !soft_read_gnt) begin
      grant_losses++;
    end

    // reads stop soon after the output word starts to wait
    if (held && soft_valid === 1'b1 && soft_ready !== 1'b1) begin
      held_reads += soft_read_gnt;
      if (held_reads > 3) begin
        fail("reads go on while the output word waits");
      end
    end else begin
      held_reads = 0;
    end

    if (held) begin
      if (soft_valid !== 1'b1 || soft_data !== held_data || soft_carrier !== held_carrier
          || soft_slot !== held_timeslot || soft_first !== held_first || soft_last !== held_last) begin
        fail("word changed or withdrawn before it was taken");
      end
    end
    held = soft_valid === 1'b1 && soft_ready !== 1'b1;
    held_data = soft_data;
    held_carrier = soft_carrier;
    held_timeslot = soft_slot;
    held_first = soft_first;
    held_last = soft_last;
    if (held) begin
      stalls++;
    end

    if (soft_release !== (release_due == cycle)) begin
      fail($sformatf("soft_release %b, expected %b", soft_release, release_due == cycle));
    end
    if (delivered !== soft_release) begin
      fail("delivered differs from soft_release");
    end
    if (soft_release === 1'b1) begin
      if (soft_release_id != release_slot) begin
        fail($sformatf("released slot %0d, expected %0d", soft_release_id, release_slot));
      end
      slot_busy[release_slot] = 1'b0;
      released_count++;
    end

    if (soft_valid === 1'b1 && soft_ready) begin
      last_progress = cycle;
      if (burst >= BURSTS) begin
        fail("word after the last burst");
      end else begin
        if (soft_data !== expected[burst * WORDS + word]) begin
          fail($sformatf("burst %0d word %0d is %h, expected %h", burst, word, soft_data, expected[burst * WORDS + word]));
        end
        if (soft_first !== (word == 0) || soft_last !== (word == WORDS - 1)) begin
          fail($sformatf("burst %0d word %0d first %b last %b", burst, word, soft_first, soft_last));
        end
        if ({soft_carrier, soft_slot} !== tags[burst]) begin
          fail($sformatf("burst %0d tags %h, expected %h", burst, {soft_carrier, soft_slot}, tags[burst]));
        end
        if (burst < CLEAN_BURSTS && word != 0 && previous_taken != cycle - 1) begin
          fail($sformatf("burst %0d word %0d after a gap with soft_ready high", burst, word));
        end
        if (word != 0 && previous_taken != cycle - 1) begin
          gaps++;
        end
        previous_taken = cycle;
        word++;
        if (word == WORDS) begin
          release_due = cycle + 1;
          release_slot = slot_of[burst];
          finished_count++;
          word = 0;
          burst++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && occupied !== (done_count != finished_count)) begin
      fail($sformatf("occupied %b with %0d bursts pending", occupied, done_count - finished_count));
    end
    if (soft_read === 1'bx || soft_valid === 1'bx || soft_release === 1'bx) begin
      fail("control output unknown");
    end
  end

  task automatic finish_run();
    if (released_count != BURSTS) begin
      fail($sformatf("%0d of %0d bursts released", released_count, BURSTS));
    end
    if (stalls == 0 || grant_losses == 0) begin
      fail("no stall or no lost grant was exercised");
    end
    $display("soft output: %0d bursts, %0d stalled cycles, %0d lost grants, %0d gaps, %0d cycles",
             burst, stalls, grant_losses, gaps, cycle);
    if (errors == 0) begin
      $display("PASS soft_output");
    end else begin
      $display("FAIL soft_output with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
