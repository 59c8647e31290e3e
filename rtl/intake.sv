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

  // write slot
  // a first sample starts at the base of its slot, and every later write
  // of the burst goes to the next address, so only the slot's position in
  // its bank travels with a first sample, as 1 to 3, and 0 otherwise
  logic [2:0] write_slot;
  logic [1:0] write_start;

  assign write_slot = start_burst ? new_slot : current_slot;

  always_comb begin
    case (write_slot)
      3'd0, 3'd3: write_start = 2'd1;
      3'd1, 3'd4: write_start = 2'd2;
      default:    write_start = 2'd3;
    endcase
    if (!sample_first) begin
      write_start = 2'd0;
    end
  end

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
  logic [1:0]  capture_start;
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
    capture_start <= write_start;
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
  // a negated component is held as its complement, and the +1 that it
  // owes goes into the bias of stage 3
  logic signed [16:0] u_source [2];
  logic signed [16:0] v_source [2];
  logic signed [16:0] rotation_a [2];
  logic signed [16:0] rotation_b [2];
  logic               b_negate;

  assign b_negate = capture_v_negate ^ capture_negative;

  for (genvar b = 0; b < 2; b++) begin : g_quadrant
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    assign in_phase = capture_data[32*b +: 16];
    assign quadrature = capture_data[32*b+16 +: 16];
    assign u_source[b] = capture_swap ? 17'(quadrature) : 17'(in_phase);
    assign v_source[b] = capture_swap ? 17'(in_phase) : 17'(quadrature);

    // a = u + (v on the diagonal), b = (-u on the diagonal) +/- v
    assign rotation_a[b] = (u_source[b] ^ {17{capture_u_negate}})
                         + (capture_diagonal ? v_source[b] ^ {17{capture_v_negate}} : 17'd0);
    assign rotation_b[b] = (capture_diagonal ? u_source[b] ^ {17{~capture_u_negate}} : 17'd0)
                         + (v_source[b] ^ {17{b_negate}});
  end

  logic signed [16:0] quadrant_a [2];
  logic signed [16:0] quadrant_b [2];
  logic               quadrant_odd;
  logic               quadrant_even;
  logic               quadrant_diagonal;
  logic               quadrant_rest;
  logic               quadrant_negative;
  logic               quadrant_u_negate;
  logic               quadrant_v_negate;
  logic [1:0]         quadrant_start;
  logic               quadrant_bank;
  logic               quadrant_complete;

  always_ff @(posedge datapath_clk) begin
    for (int b = 0; b < 2; b++) begin
      quadrant_a[b] <= rotation_a[b];
      quadrant_b[b] <= rotation_b[b];
    end
    quadrant_odd <= capture_odd;
    quadrant_even <= ~capture_odd;
    quadrant_diagonal <= capture_diagonal;
    quadrant_rest <= capture_odd | capture_diagonal;
    quadrant_negative <= capture_negative;
    quadrant_u_negate <= capture_u_negate;
    quadrant_v_negate <= capture_v_negate;
    quadrant_start <= capture_start;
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
  // output = own K1 + sigma other K2, with (K1, K2) = (16384, 0) at rest 0,
  // (15137, 6270) at rest +/-1 and (11585, 0) at rest 2. own is a for the
  // real part and b for the imaginary part, and sigma is -1 for the
  // imaginary part
  //
  // each signed digit of K1 and K2 is one row of a carry-save tree. a row
  // holds its component with the sign bit flipped, so that no row needs
  // sign extension, and a negated row holds the complement. a bias pays
  // back the flips, the +1 of every negated row and the +1 that a and b
  // owe from stage 2
  localparam int ROWS = 9;

  // row r at rest 0 (kind 0), an odd rest (1) or rest 2 (2): whether it
  // takes other, its shift and its sign, 0 where unused. a row keeps one
  // sign in every case that uses it. rest 2 leaves other unused, so row 5
  // carries the last digit of 11585 there and a digit of 6270 at odd rests
  function automatic int row_other(input int row, input int kind);
    if (row >= 6) begin
      return 1;
    end
    return (row == 5 && kind != 2) ? 1 : 0;
  endfunction

  function automatic int row_shift(input int row, input int kind, input int imaginary);
    case (row)
      0:       return 14;
      1:       return kind == 1 ? 10 : 9;
      2:       return 8;
      3:       return kind == 1 ? 5 : 6;
      4:       return 0;
      5:       return kind == 2 ? 12 : (imaginary ? 13 : 11);
      6:       return imaginary ? 11 : 13;
      7:       return 7;
      default: return 1;
    endcase
  endfunction

  function automatic int row_sign(input int row, input int kind, input int imaginary);
    if (kind == 0) begin
      return row == 0 ? 1 : 0;
    end
    case (row)
      0, 3, 4: return 1;
      1, 2, 5: return -1;
      6:       return kind == 1 ? 1 : 0;
      7:       return kind == 1 ? (imaginary ? -1 : 1) : 0;
      default: return kind == 1 ? (imaginary ? 1 : -1) : 0;
    endcase
  endfunction

  // rows of other serve odd rests alone, where a and b fit in 16 bits
  function automatic int row_width(input int row);
    return row >= 6 ? 16 : 17;
  endfunction

  // bias for the flags {odd, diagonal, negative, u_negate, v_negate}
  function automatic logic [30:0] tree_bias(input int flags, input int imaginary);
    int          kind;
    int          diagonal;
    int          u_negate;
    int          v_negate;
    int          b_negate;
    int          a_carry;
    int          b_carry;
    int          carry;
    int          other;
    int          sign;
    int          shift;
    logic [30:0] bias;

    kind = (flags & 16) != 0 ? 1 : ((flags & 8) != 0 ? 2 : 0);
    diagonal = kind == 2;
    u_negate = (flags & 2) != 0;
    v_negate = (flags & 1) != 0;
    b_negate = v_negate ^ ((flags & 4) != 0);
    a_carry = u_negate + (diagonal & v_negate);
    b_carry = b_negate + (diagonal & ~u_negate & 1);
    bias = '0;
    for (int r = 0; r < ROWS; r++) begin
      shift = row_shift(r, kind, imaginary);
      sign = row_sign(r, kind, imaginary);
      other = row_other(r, kind);
      if ((other != 0) == (imaginary != 0)) begin
        carry = a_carry;
      end else begin
        carry = b_carry;
      end
      bias = bias - (31'd1 << (row_width(r) - 1 + shift));
      if (sign < 0) begin
        bias = bias + (31'd1 << shift) - 31'(carry << shift);
      end else if (sign > 0) begin
        bias = bias + 31'(carry << shift);
      end
    end
    return bias;
  endfunction

  logic [16:0] rounded_high [4];
  logic        round_half [4];
  logic        round_sticky [4];
  logic [4:0]  bias_flags;

  assign bias_flags = {quadrant_odd, quadrant_diagonal, quadrant_negative, quadrant_u_negate, quadrant_v_negate};

  for (genvar n = 0; n < 4; n++) begin : g_product
    logic [16:0] own;
    logic [16:0] other;
    logic [30:0] bias_table [32];
    logic [30:0] bias;

    // real parts own a, imaginary parts own b
    if (n % 2 == 0) begin : g_real
      assign own = quadrant_a[n/2];
      assign other = quadrant_b[n/2];
    end else begin : g_imaginary
      assign own = quadrant_b[n/2];
      assign other = quadrant_a[n/2];
    end

    for (genvar f = 0; f < 32; f++) begin : g_bias
      assign bias_table[f] = tree_bias(f, n % 2);
    end

    assign bias = bias_table[bias_flags];

    // digit rows
    logic [30:0] digit_row [ROWS];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int WIDTH = row_width(r);
      localparam bit USE_TURN = row_sign(r, 0, n % 2) != 0;
      localparam bit USE_ODD = row_sign(r, 1, n % 2) != 0;
      localparam bit USE_DIAGONAL = row_sign(r, 2, n % 2) != 0;
      localparam bit NEGATE = row_sign(r, 1, n % 2) < 0 || row_sign(r, 2, n % 2) < 0;
      localparam int ODD_SHIFT = row_shift(r, 1, n % 2);
      localparam int EVEN_SHIFT = row_shift(r, 2, n % 2);

      logic [WIDTH-1:0] odd_source;
      logic [WIDTH-1:0] even_source;
      logic             used;
      logic [WIDTH-1:0] odd_digit;
      logic [WIDTH-1:0] even_digit;

      if (row_other(r, 1)) begin : g_odd_other
        assign odd_source = other[WIDTH-1:0];
      end else begin : g_odd_own
        assign odd_source = own[WIDTH-1:0];
      end

      if (row_other(r, 2)) begin : g_even_other
        assign even_source = other[WIDTH-1:0];
      end else begin : g_even_own
        assign even_source = own[WIDTH-1:0];
      end

      if (USE_TURN) begin : g_always
        assign used = 1'b1;
      end else if (USE_ODD && USE_DIAGONAL) begin : g_rest
        assign used = quadrant_rest;
      end else if (USE_ODD) begin : g_odd
        assign used = quadrant_odd;
      end else begin : g_diagonal
        assign used = quadrant_diagonal;
      end

      assign odd_digit = {WIDTH{used}} & (odd_source ^ {WIDTH{NEGATE}});
      assign even_digit = {WIDTH{used}} & (even_source ^ {WIDTH{NEGATE}});
      if (r == 5) begin : g_diagonal_shift
        assign digit_row[r] = quadrant_diagonal ? 31'({~even_digit[WIDTH-1], even_digit[WIDTH-2:0]}) << EVEN_SHIFT
                                                : 31'({~odd_digit[WIDTH-1], odd_digit[WIDTH-2:0]}) << ODD_SHIFT;
      end else begin : g_even_shift
        assign digit_row[r] = quadrant_even ? 31'({~even_digit[WIDTH-1], even_digit[WIDTH-2:0]}) << EVEN_SHIFT
                                            : 31'({~odd_digit[WIDTH-1], odd_digit[WIDTH-2:0]}) << ODD_SHIFT;
      end
    end

    // carry-save tree
    // bits 0 to 13 of the bias sit below row 0, bits 17 to 30 above row 4,
    // and bits 14 to 16 make a short row of their own
    logic [30:0] row [26];

    for (genvar r = 0; r < ROWS; r++) begin : g_place
      if (r == 0) begin : g_low_bias
        assign row[r] = digit_row[r] | {17'd0, bias[13:0]};
      end else if (r == 4) begin : g_high_bias
        assign row[r] = digit_row[r] | {bias[30:17], 17'd0};
      end else begin : g_plain
        assign row[r] = digit_row[r];
      end
    end

    assign row[ROWS] = {14'd0, bias[16:14], 14'd0};

    for (genvar c = 0; c < 8; c++) begin : g_compress
      logic [30:0] x;
      logic [30:0] y;
      logic [30:0] z;

      assign x = row[3*c];
      assign y = row[3*c+1];
      assign z = row[3*c+2];
      assign row[10+2*c] = x ^ y ^ z;
      assign row[11+2*c] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    // final add
    // bits 0 to 12 only give their carry and whether they sum to zero, so
    // the carry chain covers bits 13 to 30
    logic [30:0] left;
    logic [30:0] right;
    logic [13:0] low_sum;
    logic [12:0] low_bit;
    logic [17:0] upper_sum;

    assign left = row[24];
    assign right = row[25];
    assign low_sum = {1'b0, left[12:0]} + {1'b0, right[12:0]};

    // a + b is 0 mod 2^13 exactly when every bit of a ^ b equals the
    // carry a | b from the bit below
    for (genvar i = 0; i < 13; i++) begin : g_zero
      if (i == 0) begin : g_first
        assign low_bit[i] = left[i] ^ right[i];
      end else begin : g_next
        assign low_bit[i] = left[i] ^ right[i] ^ (left[i-1] | right[i-1]);
      end
    end

    assign upper_sum = left[30:13] + right[30:13] + 18'(low_sum[13]);
    assign rounded_high[n] = upper_sum[17:1];
    assign round_half[n] = upper_sum[0];
    assign round_sticky[n] = low_bit != 13'd0;
  end

  logic [16:0] product_high [4];
  logic        product_half [4];
  logic        product_sticky [4];
  logic        product_negate;
  logic [1:0]  product_start;
  logic        product_bank;
  logic        product_complete;

  always_ff @(posedge datapath_clk) begin
    for (int n = 0; n < 4; n++) begin
      product_high[n] <= rounded_high[n];
      product_half[n] <= round_half[n];
      product_sticky[n] <= round_sticky[n];
    end
    product_negate <= quadrant_negative;
    product_start <= quadrant_start;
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
    buffer_write_bank <= product_bank;
    if (product_write) begin
      case (product_start)
        2'd0:    buffer_write_addr <= buffer_write_addr + 9'd1;
        2'd1:    buffer_write_addr <= 9'd0;
        2'd2:    buffer_write_addr <= 9'(SLOT_WORDS);
        default: buffer_write_addr <= 9'(2 * SLOT_WORDS);
      endcase
    end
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
