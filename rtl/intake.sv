module intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,
  input  logic [4:0]  sample_carrier,
  input  logic [2:0]  sample_slot,
  input  logic        sample_first,
  input  logic        sample_last,

  output logic        buffer_write,
  output logic        buffer_write_bank,
  output logic [8:0]  buffer_write_addr,
  output logic [63:0] buffer_write_data,

  input  logic        slot_release,
  input  logic [2:0]  slot_release_id,

  output logic        burst_valid,
  input  logic        burst_ready,
  output logic [2:0]  burst_slot,
  output logic [4:0]  burst_carrier,
  output logic [2:0]  burst_timeslot,

  output logic        accepted,
  output logic        dropped,
  output logic        occupied
);

  localparam int LAST_SAMPLE = 155;
  localparam int SLOT_WORDS = 160;
  localparam int QUEUE_DEPTH = 6;

  // framing state
  logic       ready;
  logic       in_burst;
  logic       absorbing;
  logic [7:0] sample_count;
  logic [8:0] next_address;
  logic [2:0] current_slot;
  logic [4:0] current_carrier;
  logic [2:0] current_timeslot;
  logic [5:0] free_slots;
  logic       last_bank;
  logic       drop_pending;

  logic transfer;
  logic at_end;
  logic start_burst;
  logic restart_burst;
  logic single_sample;
  logic continue_burst;
  logic complete;
  logic drop_short;
  logic drop_long;
  logic stray;
  logic write_sample;
  logic release_current;

  assign sample_ready = enable & ready;
  assign transfer = sample_valid & sample_ready;
  assign at_end = sample_count == LAST_SAMPLE[7:0];

  assign start_burst = transfer & sample_first & ~sample_last & ~in_burst;
  assign restart_burst = transfer & sample_first & ~sample_last & in_burst;
  assign single_sample = transfer & sample_first & sample_last;
  assign continue_burst = transfer & ~sample_first & in_burst;
  assign complete = continue_burst & at_end & sample_last;
  assign drop_short = continue_burst & ~at_end & sample_last;
  assign drop_long = continue_burst & at_end & ~sample_last;
  assign stray = transfer & ~sample_first & ~in_burst;

  assign write_sample = start_burst | restart_burst | complete | (continue_burst & ~at_end & ~sample_last);
  assign release_current = drop_short | drop_long | (single_sample & in_burst);

  // slot allocation
  // a new burst takes the lowest free slot of the bank that the previous
  // burst did not use, so the estimator reads that burst undisturbed
  logic [2:0] free_bank0;
  logic [2:0] free_bank1;
  logic [2:0] lowest_bank0;
  logic [2:0] lowest_bank1;
  logic       use_bank1;
  logic [2:0] new_slot;

  assign free_bank0 = free_slots[2:0];
  assign free_bank1 = free_slots[5:3];

  always_comb begin
    lowest_bank0 = 3'd2;
    if (free_bank0[1]) begin
      lowest_bank0 = 3'd1;
    end
    if (free_bank0[0]) begin
      lowest_bank0 = 3'd0;
    end
  end

  always_comb begin
    lowest_bank1 = 3'd5;
    if (free_bank1[1]) begin
      lowest_bank1 = 3'd4;
    end
    if (free_bank1[0]) begin
      lowest_bank1 = 3'd3;
    end
  end

  assign use_bank1 = last_bank ? (free_bank1 != 3'b000 && free_bank0 == 3'b000) : (free_bank1 != 3'b000);
  assign new_slot = use_bank1 ? lowest_bank1 : lowest_bank0;

  // slot map
  logic [5:0] allocate_mask;
  logic [5:0] release_mask;
  logic [5:0] drop_mask;
  logic [5:0] free_slots_next;
  logic       in_burst_next;

  always_comb begin
    allocate_mask = '0;
    release_mask = '0;
    drop_mask = '0;
    if (start_burst) begin
      allocate_mask[new_slot] = 1'b1;
    end
    if (slot_release) begin
      release_mask[slot_release_id] = 1'b1;
    end
    if (release_current) begin
      drop_mask[current_slot] = 1'b1;
    end
  end

  assign free_slots_next = (free_slots & ~allocate_mask) | release_mask | drop_mask;
  assign in_burst_next = (in_burst | start_burst) & ~(complete | drop_short | drop_long | single_sample);

  // write address
  logic [2:0] write_slot;
  logic [8:0] slot_base;
  logic [8:0] write_address;

  assign write_slot = start_burst ? new_slot : current_slot;

  always_comb begin
    case (write_slot)
      3'd1, 3'd4: slot_base = 9'(SLOT_WORDS);
      3'd2, 3'd5: slot_base = 9'(2 * SLOT_WORDS);
      default:    slot_base = 9'd0;
    endcase
  end

  assign write_address = sample_first ? slot_base : next_address;

  // drop count
  // a first-and-last sample inside a burst drops two bursts at once, so
  // the second count is held over one cycle in drop_pending
  logic [1:0] drop_events;
  logic [1:0] drop_total;

  always_comb begin
    drop_events = 2'd0;
    if (restart_burst | drop_short | drop_long | single_sample | (stray & ~absorbing)) begin
      drop_events = 2'd1;
    end
    if (single_sample & in_burst) begin
      drop_events = 2'd2;
    end
  end

  assign drop_total = drop_events + {1'b0, drop_pending};

  // framing registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_burst <= 1'b0;
      absorbing <= 1'b0;
      sample_count <= '0;
      next_address <= '0;
      current_slot <= '0;
      current_carrier <= '0;
      current_timeslot <= '0;
      free_slots <= '1;
      last_bank <= 1'b0;
      drop_pending <= 1'b0;
      dropped <= 1'b0;
    end else begin
      ready <= in_burst_next | (free_slots_next != 6'b000000);
      in_burst <= in_burst_next;
      free_slots <= free_slots_next;
      drop_pending <= drop_total[1];
      dropped <= drop_total != 2'd0;

      if (transfer & sample_first) begin
        sample_count <= 8'd1;
        absorbing <= 1'b0;
        current_carrier <= sample_carrier;
        current_timeslot <= sample_slot;
      end else if (write_sample) begin
        sample_count <= sample_count + 8'd1;
      end

      if (drop_long | (stray & ~absorbing)) begin
        absorbing <= 1'b1;
      end

      if (write_sample) begin
        next_address <= write_address + 9'd1;
      end

      if (start_burst) begin
        current_slot <= new_slot;
        last_bank <= use_bank1;
      end
    end
  end

  // datapath clock
  logic capture_write;
  logic quadrant_write;
  logic product_write;
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (transfer | capture_write | quadrant_write | product_write),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // stage 1: capture
  // the phase m = 3k mod 16 splits into 4 quadrant + rest, rest -1 to 2.
  // stage 2 applies the exact quarter turns and folds rest 2 into
  // (u + v, v - u), so stage 3 needs one cos(pi/4) product per output
  logic [3:0] sample_phase;
  logic [1:0] sample_quadrant;

  assign sample_phase = sample_first ? 4'd0 : sample_count[3:0] + {sample_count[2:0], 1'b0};
  assign sample_quadrant = 2'((sample_phase + 4'd1) >> 2);

  logic [63:0] capture_data;
  logic        capture_swap;
  logic        capture_u_negate;
  logic        capture_v_negate;
  logic        capture_odd;
  logic        capture_diagonal;
  logic        capture_negative;
  logic [8:0]  capture_address;
  logic        capture_bank;
  logic        capture_complete;

  always_ff @(posedge datapath_clk) begin
    capture_data <= sample_data;
    capture_swap <= sample_quadrant[0];
    capture_u_negate <= sample_quadrant[1];
    capture_v_negate <= sample_quadrant[0] ^ sample_quadrant[1];
    capture_odd <= sample_phase[0];
    capture_diagonal <= sample_phase[1:0] == 2'd2;
    capture_negative <= sample_phase[1:0] == 2'd3;
    capture_address <= write_address;
    capture_bank <= write_slot > 3'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
      capture_complete <= 1'b0;
    end else begin
      capture_write <= write_sample;
      capture_complete <= complete;
    end
  end

  // stage 2: quarter turns
  logic b_negate;
  logic a_carry;
  logic b_carry;

  assign b_negate = capture_v_negate ^ capture_negative;
  assign a_carry = capture_diagonal & capture_v_negate;
  assign b_carry = capture_diagonal & ~capture_u_negate;

  logic signed [17:0] u_source [2];
  logic signed [17:0] v_source [2];
  logic signed [17:0] rotation_a [2];
  logic signed [17:0] rotation_b [2];

  for (genvar b = 0; b < 2; b++) begin : g_quadrant
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    assign in_phase = capture_data[32*b +: 16];
    assign quadrature = capture_data[32*b+16 +: 16];
    assign u_source[b] = capture_swap ? 18'(quadrature) : 18'(in_phase);
    assign v_source[b] = capture_swap ? 18'(in_phase) : 18'(quadrature);

    // a = u + (v on the diagonal), b = (-u on the diagonal) +/- v
    assign rotation_a[b] = (u_source[b] ^ {18{capture_u_negate}})
                         + (capture_diagonal ? v_source[b] ^ {18{capture_v_negate}} : 18'd0)
                         + 18'(capture_u_negate)
                         + 18'(a_carry);
    assign rotation_b[b] = (capture_diagonal ? u_source[b] ^ {18{~capture_u_negate}} : 18'd0)
                         + (v_source[b] ^ {18{b_negate}})
                         + 18'(b_carry)
                         + 18'(b_negate);
  end

  logic signed [17:0] quadrant_a [2];
  logic signed [17:0] quadrant_b [2];
  logic               quadrant_odd;
  logic               quadrant_diagonal;
  logic               quadrant_negative;
  logic [8:0]         quadrant_address;
  logic               quadrant_bank;
  logic               quadrant_complete;

  always_ff @(posedge datapath_clk) begin
    for (int b = 0; b < 2; b++) begin
      quadrant_a[b] <= rotation_a[b];
      quadrant_b[b] <= rotation_b[b];
    end
    quadrant_odd <= capture_odd;
    quadrant_diagonal <= capture_diagonal;
    quadrant_negative <= capture_negative;
    quadrant_address <= capture_address;
    quadrant_bank <= capture_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_write <= 1'b0;
      quadrant_complete <= 1'b0;
    end else begin
      quadrant_write <= capture_write;
      quadrant_complete <= capture_complete;
    end
  end

  // stage 3: products
  // rest +/-1 gives 15137 a + 6270 b and 15137 b - 6270 a, rest 2 gives
  // 11585 a and 11585 b, rest 0 gives a and b shifted by 14. the constants
  // are in signed digits, and both cases share one adder tree by sign
  logic signed [30:0] product [4];
  logic [16:0]        rounded_high [4];
  logic               round_half [4];
  logic               round_sticky [4];

  for (genvar n = 0; n < 4; n++) begin : g_product
    logic signed [30:0] own;
    logic signed [30:0] other;
    logic signed [30:0] own_minus [2];
    logic signed [30:0] own_plus [3];
    logic signed [30:0] other_first;
    logic signed [30:0] other_second;
    logic signed [30:0] other_third;
    logic signed [30:0] other_fourth;

    // real parts own a, imaginary parts own b
    if (n % 2 == 0) begin : g_real
      assign own = 31'(quadrant_a[n/2]);
      assign other = 31'(quadrant_b[n/2]);
    end else begin : g_imaginary
      assign own = 31'(quadrant_b[n/2]);
      assign other = 31'(quadrant_a[n/2]);
    end

    always_comb begin
      own_minus[0] = '0;
      own_minus[1] = '0;
      own_plus[0] = '0;
      own_plus[1] = '0;
      own_plus[2] = '0;
      other_first = '0;
      other_second = '0;
      other_third = '0;
      other_fourth = '0;
      if (quadrant_odd) begin
        own_minus[0] = own <<< 10;
        own_minus[1] = own <<< 8;
        own_plus[0] = own <<< 5;
        own_plus[1] = own;
        other_first = other <<< 13;
        other_second = other <<< 11;
        other_third = other <<< 7;
        other_fourth = other <<< 1;
      end else if (quadrant_diagonal) begin
        own_minus[0] = own <<< 10;
        own_minus[1] = own <<< 12;
        own_plus[0] = own <<< 8;
        own_plus[1] = own <<< 6;
        own_plus[2] = own;
      end
    end

    if (n % 2 == 0) begin : g_real_sum
      assign product[n] = (own <<< 14) - own_minus[0] - own_minus[1] + own_plus[0] + own_plus[1] + own_plus[2]
                        + other_first - other_second + other_third - other_fourth;
    end else begin : g_imaginary_sum
      assign product[n] = (own <<< 14) - own_minus[0] - own_minus[1] + own_plus[0] + own_plus[1] + own_plus[2]
                        - other_first + other_second - other_third + other_fourth;
    end

    assign rounded_high[n] = product[n][30:14];
    assign round_half[n] = product[n][13];
    assign round_sticky[n] = product[n][12:0] != 13'd0;
  end

  logic [16:0] product_high [4];
  logic        product_half [4];
  logic        product_sticky [4];
  logic        product_negate;
  logic [8:0]  product_address;
  logic        product_bank;
  logic        product_complete;

  always_ff @(posedge datapath_clk) begin
    for (int n = 0; n < 4; n++) begin
      product_high[n] <= rounded_high[n];
      product_half[n] <= round_half[n];
      product_sticky[n] <= round_sticky[n];
    end
    product_negate <= quadrant_negative;
    product_address <= quadrant_address;
    product_bank <= quadrant_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_write <= 1'b0;
      product_complete <= 1'b0;
    end else begin
      product_write <= quadrant_write;
      product_complete <= quadrant_complete;
    end
  end

  // stage 4: round, negate and saturate
  // rest -1 ran stage 3 with b negated, so the imaginary part comes out
  // negated. rounding is symmetric, so it is negated back after rounding
  // as -(h + c) = ~h + ~c
  logic signed [16:0] rounded [4];
  logic [15:0]        saturated [4];

  for (genvar n = 0; n < 4; n++) begin : g_saturate
    logic round_up;
    logic negate;

    assign round_up = product_half[n] & (~product_high[n][16] | product_sticky[n]);
    assign negate = (n % 2 == 1) & product_negate;
    assign rounded[n] = (product_high[n] ^ {17{negate}}) + 17'(round_up ^ negate);

    always_comb begin
      saturated[n] = rounded[n][15:0];
      if (rounded[n][16] != rounded[n][15]) begin
        saturated[n] = rounded[n][16] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  logic write_complete;

  always_ff @(posedge datapath_clk) begin
    buffer_write_data <= {saturated[3], saturated[2], saturated[1], saturated[0]};
    buffer_write_addr <= product_address;
    buffer_write_bank <= product_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      write_complete <= 1'b0;
    end else begin
      buffer_write <= product_write;
      write_complete <= product_complete;
    end
  end

  // descriptor queue
  // the descriptor is queued only with the last sample write, so the
  // estimator never reads ahead of it. six entries cover every slot
  logic [2:0]  completed_slot;
  logic [4:0]  completed_carrier;
  logic [2:0]  completed_timeslot;
  logic [10:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign queue_pop = burst_valid & burst_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_slot <= '0;
      completed_carrier <= '0;
      completed_timeslot <= '0;
    end else if (complete) begin
      completed_slot <= current_slot;
      completed_carrier <= current_carrier;
      completed_timeslot <= current_timeslot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < QUEUE_DEPTH; n++) begin
        queue[n] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (write_complete) begin
        queue[queue_write] <= {completed_slot, completed_carrier, completed_timeslot};
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + 3'(write_complete) - 3'(queue_pop);
    end
  end

  assign burst_valid = queue_count != 3'd0;
  assign {burst_slot, burst_carrier, burst_timeslot} = queue[queue_read];

  assign accepted = write_complete;
  assign occupied = free_slots != 6'b111111;

endmodule
