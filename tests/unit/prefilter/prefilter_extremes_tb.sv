`timescale 1ns/10ps

module prefilter_extremes_tb;

  localparam int MAX_BURSTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2735 clk = ~clk;

  int cycle;
  int errors;
  int frames;

  // run settings
  int     bursts;
  int     read_grant;
  int     write_grant;
  int     frame_grant;
  int     release_delay;
  int     serial;
  logic [31:0] random_state;
  string  vectors;

  function automatic int next_random(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  // vectors: both half-records of each burst, their common fields, samples
  logic [383:0] coefficients [2*MAX_BURSTS];
  logic [319:0] fields [MAX_BURSTS];
  logic [63:0]  samples [MAX_BURSTS*156];

  // device under test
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
    .design_busy         (record_valid),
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

  // burst buffers: read data two cycles after the grant, and a read by
  // another unit in a refused cycle overwrites the capture flop
  logic [63:0] bank_memory [2][512];
  logic        read_stage;
  logic        read_stage_bank;
  logic [8:0]  read_stage_addr;
  logic        foreign_stage;
  logic        slot_busy [6];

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
  end

  // combined memory port and the trellis side
  int release_at [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (combined_write && combined_write_gnt) begin
      $display("WRITE %0d %0d %08x", cycle, combined_write_addr, combined_write_data);
    end
    if (frame_valid && frame_ready) begin
      $display("FRAME %0d %0d %0d %0d", cycle, frame_slot, frame_carrier, frame_timeslot);
      frames <= frames + 1;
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

  always @(negedge clk) begin
    buffer_read_gnt <= (next_random(100) < read_grant);
    combined_write_gnt <= (next_random(100) < write_grant);
    frame_ready <= (next_random(100) < frame_grant);
  end

  // records: the right half until it is taken, then the left half
  task automatic present(input int number);
    logic [319:0] field;
    int slot;
    field = fields[number];
    slot = int'(field[262:260]);
    @(negedge clk);
    while (slot_busy[slot] || (serial != 0 && (frames < number || occupied))) begin
      @(negedge clk);
    end
    for (int k = 0; k < 156; k++) begin
      bank_memory[slot / 3][160 * (slot % 3) + k] = samples[156 * number + k];
    end
    slot_busy[slot] = 1'b1;
    record_channel = field[195:0];
    record_shift = field[201:196];
    record_training = field[259:234];
    record_slot = field[262:260];
    record_carrier = field[267:263];
    record_timeslot = field[270:268];
    record_offset = field[274:271];
    for (int half = 0; half < 2; half++) begin
      record_half = half[0];
      record_coefficients = coefficients[2 * number + half];
      record_scale = half ? field[233:218] : field[217:202];
      record_valid = 1'b1;
      @(posedge clk);
      while (!record_taken) begin
        @(posedge clk);
      end
      @(negedge clk);
      record_valid = 1'b0;
      record_coefficients = 'x;
    end
  endtask

  initial begin
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 1;
    if (!$value$plusargs("read_grant=%d", read_grant)) read_grant = 100;
    if (!$value$plusargs("write_grant=%d", write_grant)) write_grant = 100;
    if (!$value$plusargs("frame_grant=%d", frame_grant)) frame_grant = 100;
    if (!$value$plusargs("release_delay=%d", release_delay)) release_delay = 0;
    if (!$value$plusargs("serial=%d", serial)) serial = 0;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit/prefilter_extremes";
    random_state = random_state * 32'd2654435761 + 32'd12345;
    $readmemh({vectors, "/coefficients.hex"}, coefficients);
    $readmemh({vectors, "/fields.hex"}, fields);
    $readmemh({vectors, "/samples.hex"}, samples);

    cycle = 0;
    errors = 0;
    frames = 0;
    record_valid = 1'b0;
    record_half = 1'b0;
    for (int index = 0; index < 6; index++) begin
      slot_busy[index] = 1'b0;
    end
    for (int index = 0; index < 3; index++) begin
      release_at[index] = -1;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    fork
      begin
        for (int number = 0; number < bursts; number++) begin
          present(number);
        end
      end
      begin
        while (frames < bursts && cycle < 4000 * bursts + 10000) begin
          @(posedge clk);
        end
      end
    join_any

    while (frames < bursts && cycle < 4000 * bursts + 10000) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (frames < bursts) begin
      $display("ERROR timeout after %0d cycles with %0d of %0d frames", cycle, frames, bursts);
      errors++;
    end
    if (occupied) begin
      $display("ERROR occupied after the last frame");
      errors++;
    end
    $display("END %0d %0d", cycle, errors);
    $finish;
  end

endmodule
