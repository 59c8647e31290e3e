module trellis_engine #(
  parameter int BRANCH_METRIC_UNITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [1:0]  frame_slot,
  input  logic [4:0]  frame_carrier,
  input  logic [2:0]  frame_timeslot,
  output logic        combined_read,
  output logic [8:0]  combined_read_addr,
  input  logic [31:0] combined_read_data,
  output logic        combined_release,
  output logic [1:0]  combined_release_id,
  output logic        soft_write,
  output logic        soft_write_select,
  output logic [8:0]  soft_write_addr,
  output logic [31:0] soft_write_data,
  output logic [31:0] soft_write_mask,
  output logic        done,
  output logic [3:0]  done_slot,
  output logic [4:0]  done_carrier,
  output logic [2:0]  done_timeslot,
  input  logic        soft_release,
  input  logic [3:0]  soft_release_id,
  output logic        occupied
);

  localparam int UNITS = BRANCH_METRIC_UNITS;
  localparam int WINDOW_CYCLES = (64 + UNITS - 1) / UNITS;
  localparam int LAST_WINDOW = 117;
  localparam int SOFT_SLOTS = 11;
  localparam bit SPANS = (8 % UNITS) != 0;
  localparam int ACS_STAGE = SPANS ? 7 : 6;

  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_TAP = 3'd1;
  localparam logic [2:0] READ_SCALE = 3'd2;
  localparam logic [2:0] READ_TRAINING = 3'd3;
  localparam logic [2:0] READ_SAMPLE = 3'd4;

  // taps beyond +-2047 break the channel energy rule and samples beyond +-8191
  // the prefilter's saturation, so both are clipped on reading
  function automatic logic [11:0] limit_tap(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      limit_tap = 12'h7ff;
    end else if (value < -16'sd2047) begin
      limit_tap = 12'h801;
    end else begin
      limit_tap = value[11:0];
    end
  endfunction

  function automatic logic [13:0] limit_sample(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      limit_sample = 14'h1fff;
    end else if (value < -16'sd8191) begin
      limit_sample = 14'h2001;
    end else begin
      limit_sample = value[13:0];
    end
  endfunction

  // z needs of one window cycle: newest state, and whether it enters the low
  // or high register or the low register takes the high one
  function automatic logic [5:0] z_schedule(input logic [3:0] cycle);
    logic [6:0] base;
    logic [6:0] last_index;
    logic [6:0] previous_last;
    logic [6:0] previous_base;
    logic [2:0] state_low;
    logic [2:0] state_high;
    logic       fresh;
    logic       low_fresh;
    logic       high_fresh;
    logic       low_shift;
    base = 7'(cycle * UNITS);
    last_index = (base + 7'(UNITS - 1) > 7'd63) ? 7'd63 : base + 7'(UNITS - 1);
    previous_last = base - 7'd1;
    previous_base = base - 7'(UNITS);
    state_low = base[5:3];
    state_high = last_index[5:3];
    fresh = cycle == 4'd0 || previous_last[5:3] != state_high;
    low_fresh = fresh && state_high == state_low;
    high_fresh = fresh && state_high != state_low;
    low_shift = !low_fresh && cycle != 4'd0 && previous_base[5:3] != state_low;
    z_schedule = {state_high, low_fresh, high_fresh, low_shift};
  endfunction

  logic accept;
  logic busy;
  logic finish;

  assign accept = frame_valid && frame_ready;
  assign occupied = busy;

  // clock gate of the datapath
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // soft slot free list
  logic [10:0] soft_free;
  logic [3:0]  free_slot;

  always_comb begin
    free_slot = 4'd0;
    for (int s = SOFT_SLOTS - 1; s >= 0; s--) begin
      if (soft_free[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign frame_ready = !busy && soft_free != 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_free <= {SOFT_SLOTS{1'b1}};
    end else begin
      for (int s = 0; s < SOFT_SLOTS; s++) begin
        if (accept && free_slot == 4'(s)) begin
          soft_free[s] <= 1'b0;
        end else if (soft_release && soft_release_id == 4'(s)) begin
          soft_free[s] <= 1'b1;
        end
      end
    end
  end

  // burst descriptor
  logic [1:0] combined_slot;
  logic [8:0] combined_base;
  logic [3:0] soft_slot;
  logic [8:0] soft_base;
  logic [4:0] carrier;
  logic [2:0] timeslot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      combined_slot <= 2'd0;
      combined_base <= 9'd0;
      soft_slot <= 4'd0;
      soft_base <= 9'd0;
      carrier <= 5'd0;
      timeslot <= 3'd0;
    end else if (accept) begin
      busy <= 1'b1;
      combined_slot <= frame_slot;
      combined_base <= 9'(frame_slot * 168);
      soft_slot <= free_slot;
      soft_base <= 9'(free_slot * 44);
      carrier <= frame_carrier;
      timeslot <= frame_timeslot;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  assign combined_release_id = combined_slot;
  assign done_slot = soft_slot;
  assign done_carrier = carrier;
  assign done_timeslot = timeslot;

  // header reads: taps every other cycle, then scale, training and the first right sample
  logic       header_active;
  logic [4:0] header_count;
  logic       header_read;
  logic [4:0] header_word;
  logic [2:0] header_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_active <= 1'b0;
      header_count <= 5'd0;
    end else if (accept) begin
      header_active <= 1'b1;
      header_count <= 5'd0;
    end else if (header_active) begin
      header_active <= header_count != 5'd30;
      header_count <= header_count + 5'd1;
    end
  end

  always_comb begin
    if (header_count <= 5'd26) begin
      header_read = !header_count[0];
      header_word = {1'b0, header_count[4:1]};
      header_kind = READ_TAP;
    end else begin
      header_read = header_count >= 5'd28;
      header_word = header_count - 5'd14;
      case (header_count)
        5'd28: header_kind = READ_SCALE;
        5'd29: header_kind = READ_TRAINING;
        default: header_kind = READ_SAMPLE;
      endcase
    end
  end

  // window sequencer
  logic       running;
  logic [6:0] window;
  logic [3:0] cycle;
  logic [6:0] next_window;
  logic       sample_read;
  logic [7:0] sample_word;

  assign next_window = window + 7'd1;
  assign sample_read = running && cycle == 4'd2 && window != 7'(LAST_WINDOW);
  assign sample_word = (window[0] ? 8'd16 : 8'd77) + {2'd0, next_window[6:1]};

  // combined memory reads and what each one returns
  logic [2:0] read_kind;
  logic [3:0] read_index;
  logic       read_final;
  logic [2:0] pending_kind;
  logic [3:0] pending_index;
  logic       pending_final;
  logic [2:0] arrive_kind;
  logic [3:0] arrive_index;
  logic       arrive_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_read <= 1'b0;
      combined_read_addr <= 9'd0;
      read_kind <= READ_NONE;
      read_index <= 4'd0;
      read_final <= 1'b0;
      pending_kind <= READ_NONE;
      pending_index <= 4'd0;
      pending_final <= 1'b0;
      arrive_kind <= READ_NONE;
      arrive_index <= 4'd0;
      arrive_final <= 1'b0;
    end else begin
      if (header_active && header_read) begin
        combined_read <= 1'b1;
        combined_read_addr <= combined_base + {4'd0, header_word};
        read_kind <= header_kind;
        read_index <= header_word[3:0];
        read_final <= 1'b0;
      end else if (sample_read) begin
        combined_read <= 1'b1;
        combined_read_addr <= combined_base + {1'b0, sample_word};
        read_kind <= READ_SAMPLE;
        read_index <= {3'd0, next_window[0]};
        read_final <= next_window == 7'(LAST_WINDOW);
      end else begin
        combined_read <= 1'b0;
        read_kind <= READ_NONE;
        read_final <= 1'b0;
      end
      pending_kind <= read_kind;
      pending_index <= read_index;
      pending_final <= read_final;
      arrive_kind <= pending_kind;
      arrive_index <= pending_index;
      arrive_final <= pending_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_release <= 1'b0;
    end else begin
      combined_release <= arrive_kind == READ_SAMPLE && arrive_final;
    end
  end

  // training symbols start both halves
  logic        start;
  logic [2:0]  start_state_right;
  logic [2:0]  start_state_left;
  logic [14:0] start_survivor_right;
  logic [14:0] start_survivor_left;
  logic [25:0] training;

  assign start = arrive_kind == READ_TRAINING;
  assign training = combined_read_data[25:0];
  assign start_state_right = {~training[25], 2'd0};
  assign start_state_left = {~training[0], 2'd0};
  assign start_survivor_right = {~training[20], 2'd0, ~training[21], 2'd0, ~training[22], 2'd0,
                                 ~training[23], 2'd0, ~training[24], 2'd0};
  assign start_survivor_left = {~training[5], 2'd0, ~training[4], 2'd0, ~training[3], 2'd0,
                                ~training[2], 2'd0, ~training[1], 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      window <= 7'd0;
      cycle <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      window <= 7'd0;
      cycle <= 4'd0;
    end else if (running) begin
      if (cycle == 4'(WINDOW_CYCLES - 1)) begin
        cycle <= 4'd0;
        window <= next_window;
        running <= window != 7'(LAST_WINDOW);
      end else begin
        cycle <= cycle + 4'd1;
      end
    end
  end

  // sequencer state carried to the later stages
  logic [7:1]      delay_valid;
  logic [7:1]      delay_half;
  logic [7:1]      delay_output;
  logic [7:1]      delay_last;
  logic [7:1][3:0] delay_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 7'd0;
      delay_half <= 7'd0;
      delay_output <= 7'd0;
      delay_last <= 7'd0;
      delay_cycle <= '0;
    end else begin
      delay_valid <= {delay_valid[6:1], running};
      delay_half <= {delay_half[6:1], window[0]};
      delay_output <= {delay_output[6:1], window >= 7'd2};
      delay_last <= {delay_last[6:1], window == 7'(LAST_WINDOW)};
      delay_cycle <= {delay_cycle[6:1], cycle};
    end
  end

  // channel taps and their pi/4 rotations, right half at 0 to 6, left at 7 to 13
  logic [13:0][11:0] tap_real;
  logic [13:0][11:0] tap_imag;
  logic [13:0][12:0] rotated_real;
  logic [13:0][12:0] rotated_imag;
  logic [1:0][13:0]  sample_real;
  logic [1:0][13:0]  sample_imag;
  logic [15:0]       scale_right;
  logic [15:0]       scale_left;

  always_ff @(posedge gated_clk) begin
    if (arrive_kind == READ_TAP) begin
      tap_real[arrive_index] <= limit_tap(combined_read_data[15:0]);
      tap_imag[arrive_index] <= limit_tap(combined_read_data[31:16]);
    end
    if (arrive_kind == READ_SCALE) begin
      scale_right <= combined_read_data[15:0];
      scale_left <= combined_read_data[31:16];
    end
    if (arrive_kind == READ_SAMPLE) begin
      sample_real[arrive_index[0]] <= limit_sample(combined_read_data[15:0]);
      sample_imag[arrive_index[0]] <= limit_sample(combined_read_data[31:16]);
    end
  end

  // (re - im) and (re + im) times cos(pi/4) in Q1.14, rounded half away from zero
  logic [11:0] source_real;
  logic [11:0] source_imag;
  logic [3:0]  source_index;
  logic        source_first;
  logic        source_second;
  logic [12:0] operand;
  logic [11:0] operand_magnitude;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_first <= 1'b0;
      source_second <= 1'b0;
    end else begin
      source_first <= arrive_kind == READ_TAP;
      source_second <= source_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrive_kind == READ_TAP) begin
      source_real <= limit_tap(combined_read_data[15:0]);
      source_imag <= limit_tap(combined_read_data[31:16]);
      source_index <= arrive_index;
    end
  end

  assign operand = source_second
                 ? {source_real[11], source_real} + {source_imag[11], source_imag}
                 : {source_real[11], source_real} - {source_imag[11], source_imag};
  assign operand_magnitude = operand[12] ? 12'(13'd0 - operand) : operand[11:0];

  logic        rotate_valid;
  logic        rotate_imag;
  logic        rotate_negative;
  logic [3:0]  rotate_index;
  logic [11:0] rotate_magnitude;
  logic [25:0] rotate_product;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= source_first || source_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    rotate_imag <= source_second;
    rotate_negative <= operand[12];
    rotate_index <= source_index;
    rotate_magnitude <= operand_magnitude;
  end

  assign rotate_product = rotate_magnitude * 14'd11585 + 26'd8192;

  logic        store_valid;
  logic        store_imag;
  logic        store_negative;
  logic [3:0]  store_index;
  logic [11:0] store_magnitude;
  logic [12:0] store_value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= rotate_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    store_imag <= rotate_imag;
    store_negative <= rotate_negative;
    store_index <= rotate_index;
    store_magnitude <= rotate_product[25:14];
  end

  assign store_value = store_negative ? 13'd0 - {1'b0, store_magnitude} : {1'b0, store_magnitude};

  always_ff @(posedge gated_clk) begin
    if (store_valid) begin
      if (store_imag) begin
        rotated_imag[store_index] <= store_value;
      end else begin
        rotated_real[store_index] <= store_value;
      end
    end
  end

  // tail: y - g1 s - g2..g6 on the state's own survivor
  logic        request_half;
  logic [2:0]  request_state;
  logic [5:0]  master_schedule;
  logic [14:0] read_survivor;

  assign master_schedule = z_schedule(cycle);

  always_ff @(posedge gated_clk) begin
    request_half <= window[0];
    request_state <= master_schedule[5:3];
  end

  logic       gather_half;
  logic [2:0] gather_state;

  always_ff @(posedge gated_clk) begin
    gather_half <= request_half;
    gather_state <= request_state;
  end

  logic [6:1][2:0]  tail_symbol;
  logic [6:1][12:0] tail_part_real;
  logic [6:1][12:0] tail_part_imag;
  logic [6:1]       tail_invert_real;
  logic [6:1]       tail_invert_imag;
  logic [6:1][15:0] tail_term_real;
  logic [6:1][15:0] tail_term_imag;

  always_comb begin
    tail_symbol[1] = gather_state;
    for (int j = 2; j <= 6; j++) begin
      tail_symbol[j] = read_survivor[3*(j-2) +: 3];
    end
    for (int j = 1; j <= 6; j++) begin
      logic [3:0]  entry;
      logic [12:0] base_real;
      logic [12:0] base_imag;
      entry = gather_half ? 4'(7 + j) : 4'(j);
      if (tail_symbol[j][0]) begin
        base_real = rotated_real[entry];
        base_imag = rotated_imag[entry];
      end else begin
        base_real = {tap_real[entry][11], tap_real[entry]};
        base_imag = {tap_imag[entry][11], tap_imag[entry]};
      end
      tail_part_real[j] = tail_symbol[j][1] ? base_imag : base_real;
      tail_part_imag[j] = tail_symbol[j][1] ? base_real : base_imag;
      tail_invert_real[j] = ~(tail_symbol[j][2] ^ tail_symbol[j][1]);
      tail_invert_imag[j] = ~tail_symbol[j][2];
      tail_term_real[j] = {{3{tail_part_real[j][12]}}, tail_part_real[j]} ^ {16{tail_invert_real[j]}};
      tail_term_imag[j] = {{3{tail_part_imag[j][12]}}, tail_part_imag[j]} ^ {16{tail_invert_imag[j]}};
    end
  end

  // subtracting a rotation is adding its inverted part plus one
  logic [2:0][15:0] partial_real;
  logic [2:0][15:0] partial_imag;

  always_ff @(posedge gated_clk) begin
    partial_real[0] <= {{2{sample_real[gather_half][13]}}, sample_real[gather_half]}
                     + tail_term_real[1] + tail_term_real[2]
                     + 16'(tail_invert_real[1]) + 16'(tail_invert_real[2]);
    partial_imag[0] <= {{2{sample_imag[gather_half][13]}}, sample_imag[gather_half]}
                     + tail_term_imag[1] + tail_term_imag[2]
                     + 16'(tail_invert_imag[1]) + 16'(tail_invert_imag[2]);
    partial_real[1] <= tail_term_real[3] + tail_term_real[4]
                     + 16'(tail_invert_real[3]) + 16'(tail_invert_real[4]);
    partial_imag[1] <= tail_term_imag[3] + tail_term_imag[4]
                     + 16'(tail_invert_imag[3]) + 16'(tail_invert_imag[4]);
    partial_real[2] <= tail_term_real[5] + tail_term_real[6]
                     + 16'(tail_invert_real[5]) + 16'(tail_invert_real[6]);
    partial_imag[2] <= tail_term_imag[5] + tail_term_imag[6]
                     + 16'(tail_invert_imag[5]) + 16'(tail_invert_imag[6]);
  end

  // z beyond +-16383 saturates every metric of the state, so 15 bits suffice
  logic [16:0] z_sum_real;
  logic [16:0] z_sum_imag;
  logic [14:0] z_new_real;
  logic [14:0] z_new_imag;

  assign z_sum_real = {partial_real[0][15], partial_real[0]}
                    + {partial_real[1][15], partial_real[1]}
                    + {partial_real[2][15], partial_real[2]};
  assign z_sum_imag = {partial_imag[0][15], partial_imag[0]}
                    + {partial_imag[1][15], partial_imag[1]}
                    + {partial_imag[2][15], partial_imag[2]};

  always_ff @(posedge gated_clk) begin
    if (z_sum_real[16:14] != {3{z_sum_real[16]}}) begin
      z_new_real <= z_sum_real[16] ? 15'h4000 : 15'h3fff;
    end else begin
      z_new_real <= z_sum_real[14:0];
    end
    if (z_sum_imag[16:14] != {3{z_sum_imag[16]}}) begin
      z_new_imag <= z_sum_imag[16] ? 15'h4000 : 15'h3fff;
    end else begin
      z_new_imag <= z_sum_imag[14:0];
    end
  end

  // z of the low and high previous state of the coming issue cycle
  logic [5:0]  pair_schedule;
  logic [6:0]  pair_base;
  logic [14:0] z_low_real;
  logic [14:0] z_low_imag;
  logic [14:0] z_high_real;
  logic [14:0] z_high_imag;

  assign pair_schedule = z_schedule(delay_cycle[4]);
  assign pair_base = 7'(delay_cycle[4] * UNITS);

  always_ff @(posedge gated_clk) begin
    if (delay_valid[4]) begin
      if (pair_schedule[2]) begin
        z_low_real <= z_new_real;
        z_low_imag <= z_new_imag;
      end else if (SPANS && pair_schedule[0]) begin
        z_low_real <= z_high_real;
        z_low_imag <= z_high_imag;
      end
    end
  end

  // issue selections of each unit
  logic [UNITS-1:0][2:0] issue_hypothesis;
  logic [UNITS-1:0]      issue_high;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < UNITS; k++) begin
      issue_hypothesis[k] <= 3'(pair_base + 7'(k));
    end
  end

  // a cycle reaches a second previous state only when the units do not divide 8
  if (SPANS) begin : high_state
    always_ff @(posedge gated_clk) begin
      if (delay_valid[4] && pair_schedule[1]) begin
        z_high_real <= z_new_real;
        z_high_imag <= z_new_imag;
      end
      for (int k = 0; k < UNITS; k++) begin
        logic [6:0] index;
        index = pair_base + 7'(k);
        issue_high[k] <= index[5:3] != pair_base[5:3];
      end
    end
  end else begin : low_state_only
    assign z_high_real = 15'd0;
    assign z_high_imag = 15'd0;
    assign issue_high = '0;
  end

  // branch metric units
  logic [12:0]         tap0_real;
  logic [12:0]         tap0_imag;
  logic [12:0]         tap0_rotated_real;
  logic [12:0]         tap0_rotated_imag;
  logic [12*UNITS-1:0] metrics;

  // tap 0 of the issuing half is registered so the half select stays out of the metric stage
  always_ff @(posedge gated_clk) begin
    if (delay_half[4]) begin
      tap0_real <= {tap_real[7][11], tap_real[7]};
      tap0_imag <= {tap_imag[7][11], tap_imag[7]};
      tap0_rotated_real <= rotated_real[7];
      tap0_rotated_imag <= rotated_imag[7];
    end else begin
      tap0_real <= {tap_real[0][11], tap_real[0]};
      tap0_imag <= {tap_imag[0][11], tap_imag[0]};
      tap0_rotated_real <= rotated_real[0];
      tap0_rotated_imag <= rotated_imag[0];
    end
  end

  for (genvar k = 0; k < UNITS; k++) begin : unit
    branch_metric u_branch_metric (
      .clk              (clk),
      .scan_en          (scan_en),
      .enable           (busy),
      .z_real           (issue_high[k] ? z_high_real : z_low_real),
      .z_imag           (issue_high[k] ? z_high_imag : z_low_imag),
      .tap_real         (tap0_real),
      .tap_imag         (tap0_imag),
      .tap_rotated_real (tap0_rotated_real),
      .tap_rotated_imag (tap0_rotated_imag),
      .hypothesis       (issue_hypothesis[k]),
      .metric           (metrics[12*k +: 12])
    );
  end

  // path metrics and survivors
  logic [13:0] metric_low;

  add_compare_select #(
    .BRANCH_METRIC_UNITS (UNITS)
  ) u_add_compare_select (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .start                (start),
    .start_state_right    (start_state_right),
    .start_state_left     (start_state_left),
    .start_survivor_right (start_survivor_right),
    .start_survivor_left  (start_survivor_left),
    .read_half            (request_half),
    .read_state           (request_state),
    .read_survivor        (read_survivor),
    .stage_valid          (delay_valid[ACS_STAGE]),
    .stage_half           (delay_half[ACS_STAGE]),
    .stage_cycle          (delay_cycle[ACS_STAGE]),
    .route_cycle          (delay_cycle[6]),
    .metrics              (metrics),
    .metric_low           (metric_low)
  );

  // soft values
  logic       soft_valid;
  logic       soft_half;
  logic [1:0] soft_index;
  logic       soft_last;
  logic [7:0] soft_value;

  soft_decision #(
    .BRANCH_METRIC_UNITS (UNITS)
  ) u_soft_decision (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .stage_valid  (delay_valid[6]),
    .stage_half   (delay_half[6]),
    .stage_cycle  (delay_cycle[6]),
    .stage_output (delay_output[6]),
    .stage_last   (delay_last[6]),
    .metrics      (metrics),
    .metric_low   (metric_low),
    .scale_right  (scale_right),
    .scale_left   (scale_left),
    .soft_valid   (soft_valid),
    .soft_half    (soft_half),
    .soft_index   (soft_index),
    .soft_last    (soft_last),
    .soft_value   (soft_value)
  );

  // soft bit positions: right half upward from 174, left half downward from 171
  logic [8:0] right_bit;
  logic [8:0] left_bit;
  logic [8:0] soft_bit;

  assign soft_bit = (soft_half ? left_bit : right_bit) + {7'd0, soft_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_bit <= 9'd174;
      left_bit <= 9'd171;
    end else if (start) begin
      right_bit <= 9'd174;
      left_bit <= 9'd171;
    end else if (soft_valid && soft_index == 2'd2) begin
      if (soft_half) begin
        left_bit <= left_bit - 9'd3;
      end else begin
        right_bit <= right_bit + 9'd3;
      end
    end
  end

  // the byte goes to every lane and the mask picks one
  logic       last_write;
  logic [7:0] soft_write_value;
  logic [3:0] soft_write_lane;

  assign soft_write_data = {4{soft_write_value}};
  assign soft_write_mask = {{8{soft_write_lane[3]}}, {8{soft_write_lane[2]}},
                            {8{soft_write_lane[1]}}, {8{soft_write_lane[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_write <= 1'b0;
      soft_write_select <= 1'b0;
      soft_write_addr <= 9'd0;
      soft_write_value <= 8'd0;
      soft_write_lane <= 4'd0;
      last_write <= 1'b0;
      done <= 1'b0;
    end else begin
      soft_write <= soft_valid;
      soft_write_select <= soft_bit[2];
      soft_write_addr <= soft_base + {3'd0, soft_bit[8:3]};
      soft_write_value <= soft_value;
      soft_write_lane <= 4'd1 << soft_bit[1:0];
      last_write <= soft_valid && soft_last && soft_index == 2'd2;
      done <= last_write;
    end
  end

  assign finish = last_write;

endmodule
