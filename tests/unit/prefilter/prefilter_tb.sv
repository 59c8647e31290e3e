`timescale 1ns/10ps

module prefilter_tb;

  localparam int MAX_BURSTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2735 clk = ~clk;

  int cycle;
  int errors;
  int frames;
  int reads = 0;

  // run settings
  int     bursts;
  int     read_grant;
  int     write_grant;
  int     frame_grant;
  int     estimate_gap;
  int     release_delay;
  int     serial;
  int     reset_at;
  int     restart;
  int     expected_frames;
  int     timeout_cycles;
  logic [31:0] random_state;
  string  vectors;

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // vectors: estimate fields and burst samples
  logic [511:0] estimates [MAX_BURSTS];
  logic [63:0]  samples [MAX_BURSTS*156];

  // device under test
  logic         estimate_valid;
  logic         estimate_ready;
  logic [2:0]   estimate_slot;
  logic [4:0]   estimate_carrier;
  logic [2:0]   estimate_timeslot;
  logic [25:0]  estimate_training;
  logic [3:0]   estimate_offset;
  logic [223:0] estimate_channel0;
  logic [223:0] estimate_channel1;
  logic [15:0]  estimate_noise;

  logic         record_valid;
  logic         record_half;
  logic         record_taken;
  logic [383:0] record_coefficients;
  logic [195:0] record_channel;
  logic [5:0]   record_shift;
  logic [15:0]  record_scale;
  logic [25:0]  record_training;
  logic [2:0]   record_slot;
  logic [4:0]   record_carrier;
  logic [2:0]   record_timeslot;
  logic [3:0]   record_offset;
  logic         design_busy;

  logic         buffer_read;
  logic         buffer_read_bank;
  logic [8:0]   buffer_read_addr;
  logic         buffer_read_gnt;
  logic [63:0]  buffer_read_data;
  logic         slot_release;
  logic [2:0]   slot_release_id;
  logic         combined_write;
  logic [8:0]   combined_write_addr;
  logic [31:0]  combined_write_data;
  logic         combined_write_gnt;
  logic         frame_valid;
  logic         frame_ready;
  logic [1:0]   frame_slot;
  logic [4:0]   frame_carrier;
  logic [2:0]   frame_timeslot;
  logic         combined_release;
  logic [1:0]   combined_release_id;
  logic         occupied;

  prefilter_design u_prefilter_design (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .estimate_valid      (estimate_valid),
    .estimate_ready      (estimate_ready),
    .estimate_slot       (estimate_slot),
    .estimate_carrier    (estimate_carrier),
    .estimate_timeslot   (estimate_timeslot),
    .estimate_training   (estimate_training),
    .estimate_offset     (estimate_offset),
    .estimate_channel0   (estimate_channel0),
    .estimate_channel1   (estimate_channel1),
    .estimate_noise      (estimate_noise),
    .record_valid        (record_valid),
    .record_half         (record_half),
    .record_taken        (record_taken),
    .record_coefficients (record_coefficients),
    .record_channel      (record_channel),
    .record_shift        (record_shift),
    .record_scale        (record_scale),
    .record_training     (record_training),
    .record_slot         (record_slot),
    .record_carrier      (record_carrier),
    .record_timeslot     (record_timeslot),
    .record_offset       (record_offset),
    .design_busy         (design_busy)
  );

  prefilter u_prefilter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .record_valid        (record_valid),
    .record_half         (record_half),
    .record_taken        (record_taken),
    .record_coefficients (record_coefficients),
    .record_channel      (record_channel),
    .record_shift        (record_shift),
    .record_scale        (record_scale),
    .record_training     (record_training),
    .record_slot         (record_slot),
    .record_carrier      (record_carrier),
    .record_timeslot     (record_timeslot),
    .record_offset       (record_offset),
    .design_busy         (design_busy),
    .buffer_read         (buffer_read),
    .buffer_read_bank    (buffer_read_bank),
    .buffer_read_addr    (buffer_read_addr),
    .buffer_read_gnt     (buffer_read_gnt),
    .buffer_read_data    (buffer_read_data),
    .slot_release        (slot_release),
    .slot_release_id     (slot_release_id),
    .combined_write      (combined_write),
    .combined_write_addr (combined_write_addr),
    .combined_write_data (combined_write_data),
    .combined_write_gnt  (combined_write_gnt),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_carrier       (frame_carrier),
    .frame_timeslot      (frame_timeslot),
    .combined_release    (combined_release),
    .combined_release_id (combined_release_id),
    .occupied            (occupied)
  );

  // burst buffers: two banks, read data two cycles after the grant, and
  // a read by another unit in a refused cycle overwrites the capture flop
  logic [63:0] bank_memory [2][512];
  logic        read_stage;
  logic        read_stage_bank;
  logic [8:0]  read_stage_addr;
  logic        foreign_stage;
  logic        last_read;
  logic        last_read_bank;
  logic [8:0]  last_read_addr;
  logic        slot_busy [6];
  int          slot_burst [6];

  always @(posedge clk) begin
    read_stage <= buffer_read & buffer_read_gnt;
    read_stage_bank <= buffer_read_bank;
    read_stage_addr <= buffer_read_addr;
    foreign_stage <= ~buffer_read_gnt & (next_random(2) == 0);
    if (read_stage) begin
      buffer_read_data <= bank_memory[read_stage_bank][read_stage_addr];
    end else if (foreign_stage) begin
      buffer_read_data <= {random_state, ~random_state};
    end
    last_read <= buffer_read & ~buffer_read_gnt;
    last_read_bank <= buffer_read_bank;
    last_read_addr <= buffer_read_addr;
    if (rst_n && last_read && (!buffer_read || buffer_read_bank != last_read_bank || buffer_read_addr != last_read_addr)) begin
      $display("ERROR %0d buffer read changed before its grant", cycle);
      errors++;
    end
  end

  // combined memory port
  logic        last_write;
  logic [8:0]  last_write_addr;
  logic [31:0] last_write_data;

  always @(posedge clk) begin
    last_write <= combined_write & ~combined_write_gnt;
    last_write_addr <= combined_write_addr;
    last_write_data <= combined_write_data;
    if (rst_n && last_write && (!combined_write || combined_write_addr != last_write_addr || combined_write_data != last_write_data)) begin
      $display("ERROR %0d combined write changed before its grant", cycle);
      errors++;
    end
    if (buffer_read && buffer_read_gnt) begin
      reads++;
    end
    if (combined_write && combined_write_gnt) begin
      $display("WRITE %0d %0d %08x", cycle, combined_write_addr, combined_write_data);
    end
  end

  // trellis side: frames are taken and their slots released later
  int release_at [3];
  int combined_busy [3];

  always @(posedge clk) begin
    if (frame_valid && frame_ready) begin
      $display("FRAME %0d %0d %0d %0d", cycle, frame_slot, frame_carrier, frame_timeslot);
      release_at[frame_slot] <= cycle + 1 + next_random(release_delay + 1);
    end
    if (slot_release) begin
      $display("RELEASE %0d %0d", cycle, slot_release_id);
      if (!slot_busy[slot_release_id]) begin
        $display("ERROR %0d release of a free buffer slot %0d", cycle, slot_release_id);
        errors++;
      end
      slot_busy[slot_release_id] <= 1'b0;
    end
    if (record_valid && record_taken) begin
      $display("TAKE %0d %0d", cycle, record_half);
    end
    if (u_prefilter.take_right) begin
      $display("START %0d", cycle);
    end
  end

  always_comb begin
    combined_release = 1'b0;
    combined_release_id = '0;
    for (int index = 0; index < 3; index++) begin
      if (release_at[index] == cycle) begin
        combined_release = 1'b1;
        combined_release_id = 2'(index);
      end
    end
  end

  // record dump when a record becomes valid
  logic record_seen;

  always @(posedge clk) begin
    record_seen <= record_valid;
    if (record_valid && !record_seen) begin
      $display("RECORD %0d %0d %0d %0d %096x %049x", cycle, record_half, $signed(record_shift), record_scale, record_coefficients, record_channel);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (frame_valid && frame_ready) begin
      frames <= frames + 1;
    end
  end

  always @(negedge clk) begin
    buffer_read_gnt <= (next_random(100) < read_grant);
    combined_write_gnt <= (next_random(100) < write_grant);
    frame_ready <= (next_random(100) < frame_grant);
  end

  task automatic present(input int number);
    logic [511:0] fields;
    int slot;
    fields = estimates[number];
    slot = int'(fields[507:505]);
    @(negedge clk);
    while (slot_busy[slot]) begin
      @(negedge clk);
    end
    for (int k = 0; k < 156; k++) begin
      bank_memory[slot / 3][160 * (slot % 3) + k] = samples[156 * number + k];
    end
    slot_busy[slot] = 1'b1;
    estimate_channel0 <= fields[223:0];
    estimate_channel1 <= fields[447:224];
    estimate_noise <= fields[463:448];
    estimate_training <= fields[489:464];
    estimate_offset <= fields[493:490];
    estimate_carrier <= fields[498:494];
    estimate_timeslot <= fields[501:499];
    estimate_slot <= fields[507:505];
    estimate_valid <= 1'b1;
    while (!estimate_ready) begin
      @(negedge clk);
    end
    $display("ACCEPT %0d %0d", cycle, number);
    @(negedge clk);
    estimate_valid <= 1'b0;
    estimate_channel0 <= 'x;
    estimate_channel1 <= 'x;
  endtask

  task automatic present_from(input int first);
    for (int number = first; number < bursts; number++) begin
      while (serial != 0 && (frames < number - first || occupied)) begin
        @(negedge clk);
      end
      present(number);
      repeat (next_random(estimate_gap + 1)) @(negedge clk);
    end
  endtask

  initial begin : presenting
    wait (rst_n);
    present_from(0);
  end

  // reset in mid-traffic: everything in flight is dropped, and the bursts
  // from the restart number on must come out as if the run began there
  initial begin
    wait (rst_n);
    if (reset_at > 0) begin
      wait (cycle >= reset_at);
      @(negedge clk);
      disable presenting;
      rst_n = 1'b0;
      estimate_valid = 1'b0;
      $display("RESET %0d", cycle);
      for (int index = 0; index < 6; index++) begin
        slot_busy[index] = 1'b0;
      end
      for (int index = 0; index < 3; index++) begin
        release_at[index] = -1;
      end
      frames = 0;
      expected_frames = bursts - restart;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      present_from(restart);
    end
  end

  initial begin
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 1;
    if (!$value$plusargs("read_grant=%d", read_grant)) read_grant = 100;
    if (!$value$plusargs("write_grant=%d", write_grant)) write_grant = 100;
    if (!$value$plusargs("frame_grant=%d", frame_grant)) frame_grant = 100;
    if (!$value$plusargs("estimate_gap=%d", estimate_gap)) estimate_gap = 0;
    if (!$value$plusargs("release_delay=%d", release_delay)) release_delay = 0;
    if (!$value$plusargs("serial=%d", serial)) serial = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("restart=%d", restart)) restart = 0;
    expected_frames = bursts;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit/prefilter";
    random_state = random_state * 32'd2654435761 + 32'd12345;
    timeout_cycles = 4000 * bursts + 10000;
    $readmemh({vectors, "/estimates.hex"}, estimates);
    $readmemh({vectors, "/samples.hex"}, samples);

    cycle = 0;
    errors = 0;
    frames = 0;
    estimate_valid = 1'b0;
    for (int index = 0; index < 6; index++) begin
      slot_busy[index] = 1'b0;
    end
    for (int index = 0; index < 3; index++) begin
      release_at[index] = -1;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    while (frames < expected_frames && cycle < timeout_cycles) begin
      @(posedge clk);
    end

    repeat (10) @(posedge clk);
    if (frames < expected_frames) begin
      $display("ERROR timeout after %0d cycles with %0d of %0d frames", cycle, frames, expected_frames);
      errors++;
    end
    if (occupied) begin
      $display("ERROR occupied after the last frame");
      errors++;
    end
    $display("READS %0d", reads);
    $display("END %0d %0d", cycle, errors);
    $finish;
  end

endmodule
