module trellis_tb;

  parameter int UNITS = 8;
  localparam int SLOT_WORDS = 168;
  localparam int MAX_FRAMES = 32;
  localparam int TIMEOUT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_valid = 1'b0;
  logic        frame_ready;
  logic [1:0]  frame_slot = 2'd0;
  logic [4:0]  frame_carrier = 5'd0;
  logic [2:0]  frame_timeslot = 3'd0;
  logic        combined_read;
  logic [8:0]  combined_read_addr;
  logic [31:0] combined_read_data;
  logic        combined_release;
  logic [1:0]  combined_release_id;
  logic        soft_write;
  logic        soft_write_select;
  logic [8:0]  soft_write_addr;
  logic [31:0] soft_write_data;
  logic [31:0] soft_write_mask;
  logic        done;
  logic [3:0]  done_slot;
  logic [4:0]  done_carrier;
  logic [2:0]  done_timeslot;
  logic        soft_release = 1'b0;
  logic [3:0]  soft_release_id = 4'd0;
  logic        occupied;
  logic [31:0] unused_soft0;
  logic [31:0] unused_soft1;

  trellis_engine #(
    .BRANCH_METRIC_UNITS (UNITS)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .frame_valid         (frame_valid),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_carrier       (frame_carrier),
    .frame_timeslot      (frame_timeslot),
    .combined_read       (combined_read),
    .combined_read_addr  (combined_read_addr),
    .combined_read_data  (combined_read_data),
    .combined_release    (combined_release),
    .combined_release_id (combined_release_id),
    .soft_write          (soft_write),
    .soft_write_select   (soft_write_select),
    .soft_write_addr     (soft_write_addr),
    .soft_write_data     (soft_write_data),
    .soft_write_mask     (soft_write_mask),
    .done                (done),
    .done_slot           (done_slot),
    .done_carrier        (done_carrier),
    .done_timeslot       (done_timeslot),
    .soft_release        (soft_release),
    .soft_release_id     (soft_release_id),
    .occupied            (occupied)
  );

  test_memory u_combined (
    .clk    (clk),
    .select (combined_read),
    .write  (1'b0),
    .addr   (combined_read_addr),
    .wdata  (32'd0),
    .mask   (32'd0),
    .rdata  (combined_read_data)
  );

  test_memory u_soft0 (
    .clk    (clk),
    .select (soft_write && !soft_write_select),
    .write  (1'b1),
    .addr   (soft_write_addr),
    .wdata  (soft_write_data),
    .mask   (soft_write_mask),
    .rdata  (unused_soft0)
  );

  test_memory u_soft1 (
    .clk    (clk),
    .select (soft_write && soft_write_select),
    .write  (1'b1),
    .addr   (soft_write_addr),
    .wdata  (soft_write_data),
    .mask   (soft_write_mask),
    .rdata  (unused_soft1)
  );

  always #5 clk = ~clk;

  // frames: image, combined slot, carrier, timeslot, idle cycles before, hold of the soft slot
  int          frame_count;
  int          frame_image [MAX_FRAMES];
  int          frame_slot_of [MAX_FRAMES];
  int          frame_carrier_of [MAX_FRAMES];
  int          frame_timeslot_of [MAX_FRAMES];
  int          frame_gap [MAX_FRAMES];
  int          frame_hold [MAX_FRAMES];
  logic [31:0] images [MAX_FRAMES*SLOT_WORDS];
  int          log_file;
  int          cycle = 0;
  int          done_count = 0;
  logic [2:0]  slot_in_use = 3'd0;
  int          release_due [MAX_FRAMES];
  int          release_slot [MAX_FRAMES];
  logic        release_pending [MAX_FRAMES];

  initial begin
    string frames_name;
    string images_name;
    string log_name;
    int    frames_file;
    if (!$value$plusargs("frames=%s", frames_name) || !$value$plusargs("images=%s", images_name)
        || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "usage: +frames=FILE +images=FILE +log=FILE");
    end
    $readmemh(images_name, images);
    frames_file = $fopen(frames_name, "r");
    if (frames_file == 0) begin
      $fatal(1, "cannot open %s", frames_name);
    end
    frame_count = 0;
    while ($fscanf(frames_file, "%d %d %d %d %d %d", frame_image[frame_count], frame_slot_of[frame_count],
                   frame_carrier_of[frame_count], frame_timeslot_of[frame_count], frame_gap[frame_count],
                   frame_hold[frame_count]) == 6) begin
      frame_count++;
    end
    $fclose(frames_file);
    log_file = $fopen(log_name, "w");
    for (int k = 0; k < MAX_FRAMES; k++) begin
      release_pending[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fwrite(log_file, "T %0d\n", cycle);
      $fclose(log_file);
      $fatal(1, "timeout");
    end
  end

  // monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_valid && frame_ready) begin
        $fwrite(log_file, "A %0d\n", cycle);
      end
      if (combined_read) begin
        $fwrite(log_file, "C %0d %0d\n", cycle, combined_read_addr);
      end
      if (combined_release) begin
        $fwrite(log_file, "R %0d %0d\n", cycle, combined_release_id);
        slot_in_use[combined_release_id] <= 1'b0;
      end
      if (soft_write) begin
        $fwrite(log_file, "W %0d %0d %0d %08x %08x\n", cycle, soft_write_select, soft_write_addr,
                soft_write_data, soft_write_mask);
      end
      if (done) begin
        $fwrite(log_file, "D %0d %0d %0d %0d\n", cycle, done_slot, done_carrier, done_timeslot);
        release_due[done_count] <= cycle + frame_hold[done_count];
        release_slot[done_count] <= int'(done_slot);
        release_pending[done_count] <= 1'b1;
        done_count <= done_count + 1;
      end
      if (frame_ready && occupied) begin
        $fwrite(log_file, "X %0d ready while occupied\n", cycle);
      end
    end
  end

  // soft slot releases, one a cycle, oldest due first
  always @(posedge clk) begin
    logic found;
    found = 1'b0;
    soft_release <= 1'b0;
    for (int k = 0; k < MAX_FRAMES; k++) begin
      if (!found && release_pending[k] && cycle >= release_due[k]) begin
        found = 1'b1;
        release_pending[k] <= 1'b0;
        soft_release <= 1'b1;
        soft_release_id <= 4'(release_slot[k]);
        $fwrite(log_file, "F %0d %0d\n", cycle + 1, release_slot[k]);
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int k = 0; k < frame_count; k++) begin
      repeat (frame_gap[k]) @(posedge clk);
      while (slot_in_use[frame_slot_of[k]]) begin
        @(posedge clk);
      end
      // the prefilter would have written this slot
      for (int i = 0; i < SLOT_WORDS; i++) begin
        u_combined.storage[SLOT_WORDS*frame_slot_of[k] + i] = images[SLOT_WORDS*frame_image[k] + i];
      end
      slot_in_use[frame_slot_of[k]] <= 1'b1;
      frame_valid <= 1'b1;
      frame_slot <= 2'(frame_slot_of[k]);
      frame_carrier <= 5'(frame_carrier_of[k]);
      frame_timeslot <= 3'(frame_timeslot_of[k]);
      @(negedge clk);
      while (!frame_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      frame_valid <= 1'b0;
    end
    while (done_count < frame_count) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $fwrite(log_file, "E %0d\n", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
