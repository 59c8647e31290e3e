module intake_tb;

  `include "intake_count.svh"

  localparam int WATCHDOG = 5000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        enable = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [63:0] sample_data = '0;
  logic [4:0]  sample_carrier = '0;
  logic [2:0]  sample_slot = '0;
  logic        sample_first = 1'b0;
  logic        sample_last = 1'b0;
  logic        buffer_write;
  logic        buffer_write_bank;
  logic [8:0]  buffer_write_addr;
  logic [63:0] buffer_write_data;
  logic        slot_release = 1'b0;
  logic [2:0]  slot_release_id = '0;
  logic        burst_valid;
  logic        burst_ready = 1'b0;
  logic [2:0]  burst_slot;
  logic [4:0]  burst_carrier;
  logic [2:0]  burst_timeslot;
  logic        accepted;
  logic        dropped;
  logic        occupied;

  intake dut (
    .clk, .rst_n, .scan_en(1'b0), .enable,
    .sample_valid, .sample_ready, .sample_data, .sample_carrier, .sample_slot,
    .sample_first, .sample_last,
    .buffer_write, .buffer_write_bank, .buffer_write_addr, .buffer_write_data,
    .slot_release, .slot_release_id,
    .burst_valid, .burst_ready, .burst_slot, .burst_carrier, .burst_timeslot,
    .accepted, .dropped, .occupied
  );

  always #5 clk = ~clk;

  initial begin
    #1;
    rst_n = 1'b0;
  end

  logic [127:0] stimulus [RECORDS];
  logic [127:0] expected [RECORDS];

  int errors = 0;
  int cycle = 0;
  int last_progress = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // slot bookkeeping of the testbench
  // state 0 free, 1 written by the intake, 2 queued, 3 owned downstream
  int         slot_state [6];
  int         slot_words [6];
  logic [63:0] shadow [6][160];
  logic [63:0] reference [6][160];
  int         used = 0;
  logic       in_burst = 1'b0;
  int         current_slot = -1;

  // writes that the intake owes, in order
  int          write_k [$];
  logic [63:0] write_word [$];
  logic        write_start [$];
  logic        write_complete [$];
  int          descriptor_carrier [$];
  int          descriptor_timeslot [$];
  int          descriptor_slot [$];
  int          predicted_slot [$];
  int          queued_descriptor_carrier [$];
  int          queued_descriptor_timeslot [$];

  int accepted_count = 0;
  int dropped_count = 0;
  int stall_count = 0;
  int disable_cycles = 0;
  logic hold = 1'b0;
  int hold_stall = 0;
  int release_delay [6];
  logic free [6];
  int allocated_slot = 0;
  int last_bank = 0;

  // lowest free slot of the bank that the previous burst did not use,
  // else the lowest free slot of the other bank
  function automatic int allocate();
    int choice;

    choice = -1;
    for (int s = 5; s >= 0; s--) begin
      if (free[s] && s / 3 == last_bank) begin
        choice = s;
      end
    end
    for (int s = 5; s >= 0; s--) begin
      if (free[s] && s / 3 != last_bank) begin
        choice = s;
      end
    end
    return choice;
  endfunction

  function automatic int slot_base(input int slot);
    return 160 * (slot % 3);
  endfunction

  initial begin
    $readmemh("intake_stimulus.hex", stimulus);
    $readmemh("intake_expected.hex", expected);
    for (int s = 0; s < 6; s++) begin
      slot_state[s] = 0;
      slot_words[s] = 0;
      free[s] = 1'b1;
    end
  end

  // driver
  int record = 0;

  initial begin
    repeat (4) @(posedge clk);
    #1;
    if (sample_ready !== 1'b0) begin
      fail("sample_ready high before enable");
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (sample_ready !== 1'b0) begin
      fail("sample_ready high with enable low after reset");
    end
    enable = 1'b1;

    for (record = 0; record < RECORDS; record++) begin
      int gap;
      int disable_length;

      gap = stimulus[record][81:74];
      disable_length = stimulus[record][90:83];
      if (stimulus[record][82]) begin
        hold = 1'b1;
      end
      repeat (gap) @(posedge clk);
      #1;
      if (disable_length != 0) begin
        enable = 1'b0;
        repeat (disable_length) @(posedge clk);
        #1;
        enable = 1'b1;
      end
      sample_valid = 1'b1;
      sample_data = stimulus[record][63:0];
      sample_carrier = stimulus[record][68:64];
      sample_slot = stimulus[record][71:69];
      sample_first = stimulus[record][72];
      sample_last = stimulus[record][73];
      do begin
        @(posedge clk);
      end while (!sample_ready);
      #1;
      sample_valid = 1'b0;
      sample_data = 'x;
      sample_first = 1'bx;
      sample_last = 1'bx;
    end

    repeat (600) @(posedge clk);
    finish_run();
  end

  // expected ready, from the slot use before this edge
  always @(negedge clk) begin
    logic expect_ready;

    expect_ready = enable && rst_n && (in_burst || used < 6);
    if (sample_ready !== expect_ready) begin
      fail($sformatf("sample_ready %b, expected %b (used %0d, in burst %b)", sample_ready, expect_ready, used, in_burst));
    end
    if (occupied !== (used != 0)) begin
      fail($sformatf("occupied %b with %0d slots in use", occupied, used));
    end
    if (!enable) begin
      disable_cycles++;
    end
    if (sample_valid && !sample_ready && enable) begin
      stall_count++;
    end
  end

  // monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle - last_progress > WATCHDOG) begin
      fail("no progress");
      finish_run();
    end

    if (accepted === 1'b1) begin
      accepted_count++;
    end
    if (dropped === 1'b1) begin
      dropped_count++;
    end

    // buffer writes
    if (buffer_write === 1'b1) begin
      int slot;
      int k;

      last_progress = cycle;
      slot = 3 * buffer_write_bank + buffer_write_addr / 160;
      if (buffer_write_addr >= 480) begin
        fail($sformatf("write address %0d outside the slots", buffer_write_addr));
      end else if (write_k.size() == 0) begin
        fail("unexpected buffer write");
      end else begin
        k = write_k.pop_front();
        if (write_start.pop_front()) begin
          int predicted;

          predicted = predicted_slot.pop_front();
          if (slot != predicted) begin
            fail($sformatf("burst allocated slot %0d, expected %0d", slot, predicted));
          end
          if (slot_state[slot] != 0 && slot != current_slot) begin
            fail($sformatf("new burst written to slot %0d in state %0d", slot, slot_state[slot]));
          end
          if (current_slot >= 0 && slot != current_slot && slot_state[current_slot] == 1) begin
            slot_state[current_slot] = 0;
          end
          current_slot = slot;
          slot_state[slot] = 1;
          slot_words[slot] = 0;
        end
        if (slot != current_slot) begin
          fail($sformatf("write to slot %0d during a burst in slot %0d", slot, current_slot));
        end
        if (buffer_write_addr != slot_base(slot) + k) begin
          fail($sformatf("sample %0d written at %0d in slot %0d", k, buffer_write_addr, slot));
        end
        if (slot_state[slot] >= 2) begin
          fail($sformatf("write to slot %0d while it is queued or owned", slot));
        end
        reference[slot][k] = write_word.pop_front();
        if (buffer_write_data !== reference[slot][k]) begin
          fail($sformatf("sample %0d data %h, expected %h", k, buffer_write_data, reference[slot][k]));
        end
        slot_words[slot]++;
        if (write_complete.pop_front()) begin
          slot_state[slot] = 2;
          descriptor_slot.push_back(slot);
          descriptor_carrier.push_back(queued_descriptor_carrier.pop_front());
          descriptor_timeslot.push_back(queued_descriptor_timeslot.pop_front());
        end
      end
      shadow[slot][buffer_write_addr % 160] = buffer_write_data;
    end

    // descriptors
    if (burst_valid === 1'b1 && burst_ready) begin
      int slot;

      last_progress = cycle;
      if (descriptor_slot.size() == 0) begin
        fail("unexpected descriptor");
      end else begin
        slot = descriptor_slot.pop_front();
        if (burst_slot != slot || burst_carrier != descriptor_carrier.pop_front()
            || burst_timeslot != descriptor_timeslot.pop_front()) begin
          fail($sformatf("descriptor slot %0d carrier %0d timeslot %0d, expected slot %0d", burst_slot, burst_carrier, burst_timeslot, slot));
        end
        if (slot_words[slot] != 156) begin
          fail($sformatf("slot %0d handed over with %0d words written", slot, slot_words[slot]));
        end
        for (int k = 0; k < 156; k++) begin
          if (shadow[slot][k] !== reference[slot][k]) begin
            fail($sformatf("slot %0d word %0d changed before hand-over", slot, k));
          end
        end
        slot_state[slot] = 3;
        release_delay[slot] = hold ? 1000000 : $urandom_range(0, 300);
      end
    end
  end

  // transfers, in the order of the stimulus
  always @(posedge clk) begin
    if (sample_valid && sample_ready === 1'b1) begin
      logic [127:0] result;

      last_progress = cycle;
      result = expected[record];
      if (result[72]) begin
        write_k.push_back(result[71:64]);
        write_word.push_back(result[63:0]);
        write_start.push_back(result[73] || (stimulus[record][72] && in_burst));
        write_complete.push_back(result[74]);
      end
      if (result[74]) begin
        queued_descriptor_carrier.push_back(result[82:78]);
        queued_descriptor_timeslot.push_back(result[85:83]);
      end
      if (result[73] && !result[75]) begin
        used++;
        allocated_slot = allocate();
        free[allocated_slot] = 1'b0;
        last_bank = allocated_slot / 3;
      end
      if (result[72] && result[71:64] == 0) begin
        predicted_slot.push_back(allocated_slot);
      end
      if (result[75] && in_burst) begin
        used--;
        free[allocated_slot] = 1'b1;
      end
      in_burst = (in_burst || result[73]) && !(result[74] || result[75]);
    end

    if (slot_release) begin
      used--;
      free[slot_release_id] = 1'b1;
    end
  end

  // downstream: take descriptors and release slots
  always @(posedge clk) begin
    #1;
    burst_ready = $urandom_range(0, 3) != 0;
    slot_release = 1'b0;

    if (hold && sample_valid && !sample_ready && enable) begin
      hold_stall++;
    end
    if (hold_stall >= 50) begin
      hold = 1'b0;
      hold_stall = 0;
      for (int s = 0; s < 6; s++) begin
        if (slot_state[s] == 3) begin
          release_delay[s] = 0;
        end
      end
    end

    for (int s = 0; s < 6; s++) begin
      if (slot_state[s] == 3 && !hold && !slot_release) begin
        if (release_delay[s] > 300) begin
          release_delay[s] = $urandom_range(0, 300);
        end
        if (release_delay[s] == 0) begin
          slot_release = 1'b1;
          slot_release_id = 3'(s);
          slot_state[s] = 0;
        end else begin
          release_delay[s]--;
        end
      end
    end
  end

  task automatic finish_run();
    if (write_k.size() != 0) begin
      fail($sformatf("%0d buffer writes missing", write_k.size()));
    end
    if (descriptor_slot.size() != 0) begin
      fail($sformatf("%0d descriptors not delivered", descriptor_slot.size()));
    end
    if (accepted_count != EXPECTED_ACCEPTED) begin
      fail($sformatf("accepted %0d, expected %0d", accepted_count, EXPECTED_ACCEPTED));
    end
    if (dropped_count != EXPECTED_DROPPED) begin
      fail($sformatf("dropped %0d, expected %0d", dropped_count, EXPECTED_DROPPED));
    end
    if (stall_count == 0) begin
      fail("the slots never ran out");
    end
    if (disable_cycles == 0) begin
      fail("enable was never low");
    end
    $display("intake: %0d samples, %0d accepted, %0d dropped, %0d stall cycles, %0d cycles",
             RECORDS, accepted_count, dropped_count, stall_count, cycle);
    if (errors == 0) begin
      $display("PASS intake");
    end else begin
      $display("FAIL intake with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
