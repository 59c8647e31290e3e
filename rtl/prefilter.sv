module prefilter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         record_valid,
  input  logic         record_half,
  output logic         record_taken,
  input  logic [383:0] record_coefficients,
  input  logic [195:0] record_channel,
  input  logic [5:0]   record_shift,
  input  logic [15:0]  record_scale,
  input  logic [25:0]  record_training,
  input  logic [2:0]   record_slot,
  input  logic [4:0]   record_carrier,
  input  logic [2:0]   record_timeslot,
  input  logic [3:0]   record_offset,
  input  logic         design_busy,

  output logic         buffer_read,
  output logic         buffer_read_bank,
  output logic [8:0]   buffer_read_addr,
  input  logic         buffer_read_gnt,
  input  logic [63:0]  buffer_read_data,

  output logic         slot_release,
  output logic [2:0]   slot_release_id,

  output logic         combined_write,
  output logic [8:0]   combined_write_addr,
  output logic [31:0]  combined_write_data,
  input  logic         combined_write_gnt,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [1:0]   frame_slot,
  output logic [4:0]   frame_carrier,
  output logic [2:0]   frame_timeslot,

  input  logic         combined_release,
  input  logic [1:0]   combined_release_id,

  output logic         occupied
);

  localparam int FILTER_TAPS = 12;
  localparam int POSITIONS = 61;
  localparam int QUEUE_DEPTH = 4;
  localparam int HEADER_WORDS = 15;

  typedef enum logic [2:0] {
    PF_IDLE,
    PF_HEADER,
    PF_FILTER,
    PF_LEFT,
    PF_FINISH
  } state_t;

  state_t state;
  logic   half;
  logic   take_right;
  logic   take_left;

  // combined slots and the frame queue
  logic [2:0] free;
  logic [1:0] slot;
  logic [1:0] first_free;

  always_comb begin
    first_free = 2'd0;
    if (!free[0]) begin
      first_free = free[1] ? 2'd1 : 2'd2;
    end
  end

  // clock gate
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != PF_IDLE) | take_right),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // write queue toward u_combined
  logic [8:0]  queue_addr [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [8:0]  push_addr;
  logic [31:0] push_data;
  logic        queue_pop;

  assign combined_write = (queue_count != 3'd0);
  assign combined_write_addr = queue_addr[queue_head];
  assign combined_write_data = queue_data[queue_head];
  assign queue_pop = combined_write & combined_write_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_addr[entry] <= '0;
        queue_data[entry] <= '0;
      end else begin
        queue_addr[entry] <= push_addr;
        queue_data[entry] <= push_data;
      end
    end
  end

  // burst held for the whole slot
  logic [2:0]        buffer_slot;
  logic signed [3:0] offset;
  logic [4:0]        carrier;
  logic [2:0]        timeslot;
  logic signed [5:0] out_shift;
  logic [15:0]       scale_right;
  logic [3:0]        header_index;
  logic [8:0]        combined_base;

  assign combined_base = (slot == 2'd0) ? 9'd0 : ((slot == 2'd1) ? 9'd168 : 9'd336);

  // sample fetch: every sample of a half is read once, in the order in
  // which the windows use it, the first twelve to fill the window and then
  // one for each window while the one before it runs
  localparam int FETCHES = FILTER_TAPS + POSITIONS - 1;

  logic [2:0]         windows_open;

  logic [6:0]         fetch_count;
  logic [5:0]         windows_done;
  logic signed [9:0]  sample_index;
  logic               in_range;
  logic               fetch_allowed;
  logic               fetch;
  logic [8:0]         buffer_base;

  assign take_right = (state == PF_IDLE) & record_valid & ~record_half & (free != 3'b000);
  assign take_left = (state == PF_LEFT) & record_valid & record_half & (windows_open == 3'd0) & (queue_count < 3'(QUEUE_DEPTH));

  always_comb begin
    if (half) begin
      sample_index = 10'sd70 + 10'(offset) - signed'({3'b000, fetch_count});
    end else begin
      sample_index = 10'sd91 + 10'(offset) + signed'({3'b000, fetch_count});
    end
    in_range = (sample_index >= 10'sd0) & (sample_index <= 10'sd155);
    buffer_base = (buffer_slot == 3'd0 || buffer_slot == 3'd3) ? 9'd0 : ((buffer_slot == 3'd1 || buffer_slot == 3'd4) ? 9'd160 : 9'd320);
    fetch_allowed = (state == PF_FILTER) & (fetch_count < 7'(FETCHES)) & (fetch_count <= 7'(windows_done + 6'(FILTER_TAPS)));
    buffer_read = fetch_allowed & in_range;
    buffer_read_bank = (buffer_slot >= 3'd3);
    buffer_read_addr = 9'(buffer_base + 9'(sample_index));
    fetch = fetch_allowed & (~in_range | buffer_read_gnt);
  end

  // reads in flight: data arrives two cycles after the grant
  logic tag1_valid;
  logic tag1_zero;
  logic tag1_fill;
  logic tag2_valid;
  logic tag2_zero;
  logic tag2_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_zero <= 1'b0;
      tag1_fill <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_zero <= 1'b0;
      tag2_fill <= 1'b0;
    end else begin
      tag1_valid <= fetch;
      tag1_zero <= ~in_range;
      tag1_fill <= (fetch_count < 7'(FILTER_TAPS));
      tag2_valid <= tag1_valid;
      tag2_zero <= tag1_zero;
      tag2_fill <= tag1_fill;
    end
  end

  // sample window, read by tap. It shifts by one place as each of the
  // first twelve samples arrives and at the last tap of every window, when
  // the sample fetched for the next window enters at the tail
  logic [63:0] window [FILTER_TAPS];
  logic [63:0] arriving;
  logic [63:0] next_sample;
  logic        next_valid;
  logic        next_load;
  logic [3:0]  fill_count;
  logic        shift_fill;
  logic        window_step;
  logic        window_clk;
  logic        next_clk;

  assign arriving = tag2_zero ? 64'd0 : buffer_read_data;
  assign shift_fill = tag2_valid & tag2_fill;
  assign next_load = tag2_valid & ~tag2_fill;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift_fill | window_step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < FILTER_TAPS; index++) begin
        window[index] <= '0;
      end
    end else begin
      for (int index = 0; index < FILTER_TAPS - 1; index++) begin
        window[index] <= window[index+1];
      end
      window[FILTER_TAPS-1] <= shift_fill ? arriving : next_sample;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample <= '0;
    end else begin
      next_sample <= arriving;
    end
  end

  // window consumer: one sample and one coefficient of each branch a cycle
  logic [3:0] tap;
  logic [5:0] position;
  logic       consume;
  logic       window_ready;
  logic       half_consumed;

  always_comb begin
    if (tap == 4'd0 && position == 6'd0) begin
      window_ready = (fill_count == 4'(FILTER_TAPS));
    end else if (tap == 4'(FILTER_TAPS - 1) && position != 6'(POSITIONS - 1)) begin
      window_ready = next_valid;
    end else begin
      window_ready = 1'b1;
    end
    consume = (state == PF_FILTER) & ~half_consumed & window_ready & ((tap != 4'd0) | ((queue_count + windows_open) < 3'(QUEUE_DEPTH)));
    window_step = consume & (tap == 4'(FILTER_TAPS - 1)) & (position != 6'(POSITIONS - 1));
  end

  // coefficients of the half, copied from the record and read by tap
  logic [15:0] coefficient [2][FILTER_TAPS];
  logic        coefficient_load;
  logic        coefficient_clk;

  assign coefficient_load = take_right | take_left;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < FILTER_TAPS; index++) begin
          coefficient[branch][index] <= '0;
        end
      end
    end else begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < FILTER_TAPS; index++) begin
          coefficient[branch][index] <= record_coefficients[16*(FILTER_TAPS*branch+index) +: 16];
        end
      end
    end
  end

  // operands and radix-4 digits of one step
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic [63:0] sample;
  logic [3:0]  digit_one [2][2];
  logic [3:0]  digit_two [2][2];
  logic [3:0]  digit_sign [2][2];
  logic [3:0]  imaginary_sign [2][2];
  logic [2:0]  top_carries [2];
  logic [15:0] tap_coefficient [2];
  logic [3:0]  next_one [2][2];
  logic [3:0]  next_two [2][2];
  logic [3:0]  next_sign [2][2];

  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      tap_coefficient[branch] = coefficient[branch][tap];
      for (int factor = 0; factor < 2; factor++) begin
        for (int digit = 0; digit < 4; digit++) begin
          logic [2:0] bits;
          bits = {tap_coefficient[branch][8*factor+2*digit +: 2], (digit == 0) ? 1'b0 : tap_coefficient[branch][8*factor+2*digit-1]};
          next_one[branch][factor][digit] = bits[1] ^ bits[0];
          next_two[branch][factor][digit] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
          next_sign[branch][factor][digit] = bits[2];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample <= '0;
      for (int branch = 0; branch < 2; branch++) begin
        for (int factor = 0; factor < 2; factor++) begin
          digit_one[branch][factor] <= '0;
          digit_two[branch][factor] <= '0;
          digit_sign[branch][factor] <= '0;
          imaginary_sign[branch][factor] <= '0;
        end
      end
      top_carries[0] <= '0;
      top_carries[1] <= '0;
    end else begin
      sample_valid <= consume;
      sample_first <= (tap == 4'd0);
      sample_last <= (tap == 4'(FILTER_TAPS - 1));
      sample <= window[tap];
      for (int branch = 0; branch < 2; branch++) begin
        for (int factor = 0; factor < 2; factor++) begin
          digit_one[branch][factor] <= next_one[branch][factor];
          digit_two[branch][factor] <= next_two[branch][factor];
          digit_sign[branch][factor] <= next_sign[branch][factor];
          imaginary_sign[branch][factor] <= next_sign[branch][factor] ^ {4{half}};
        end
      end
      top_carries[0] <= 3'(next_sign[0][0][3]) + 3'(!next_sign[0][1][3]) + 3'(next_sign[1][0][3]) + 3'(!next_sign[1][1][3]);
      top_carries[1] <= 3'(next_sign[0][0][3] ^ half) + 3'(next_sign[0][1][3] ^ half) + 3'(next_sign[1][0][3] ^ half) + 3'(next_sign[1][1][3] ^ half);
    end
  end

  // partial products. Each row has its sign bit inverted, so that every
  // row is positive, and the accumulator removes the 2^16 that this adds
  // to a row. The +1 of a negative digit enters beside the next row, and
  // those of the top digits as one count. The imaginary products of the
  // left half are negated, so that conj(y) needs no negation after rounding
  localparam int PRODUCT_BITS = 26;
  localparam int ROWS = 17;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  function automatic row_t [3:0] booth_rows(input logic [3:0] one, input logic [3:0] two, input logic [3:0] sign, input logic [15:0] multiplicand);
    logic [16:0] multiple;
    logic [16:0] partial;
    logic        negative;
    logic        carry;
    carry = 1'b0;
    for (int digit = 0; digit < 4; digit++) begin
      negative = sign[digit];
      multiple = ({17{one[digit]}} & {multiplicand[15], multiplicand}) | ({17{two[digit]}} & {multiplicand, 1'b0});
      partial = multiple ^ {17{negative}};
      booth_rows[digit] = (row_t'({~partial[16], partial[15:0]}) << (2 * digit)) | ((row_t'(carry) << (2 * digit)) >> 2);
      carry = negative;
    end
  endfunction

  // carry-save sums of the real (0) and imaginary (1) parts
  function automatic int rows_after(input int count, input int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  logic signed [15:0] sample_re [2];
  logic signed [15:0] sample_im [2];
  row_t               rows [2][ROWS];

  always_comb begin
    for (int branch = 0; branch < 2; branch++) begin
      sample_re[branch] = sample[32*branch +: 16];
      sample_im[branch] = sample[32*branch+16 +: 16];
    end
    for (int branch = 0; branch < 2; branch++) begin
      row_t [3:0] real_by_real;
      row_t [3:0] imaginary_by_imaginary;
      row_t [3:0] real_by_imaginary;
      row_t [3:0] imaginary_by_real;
      real_by_real = booth_rows(digit_one[branch][0], digit_two[branch][0], digit_sign[branch][0], sample_re[branch]);
      imaginary_by_imaginary = booth_rows(digit_one[branch][1], digit_two[branch][1], ~digit_sign[branch][1], sample_im[branch]);
      real_by_imaginary = booth_rows(digit_one[branch][0], digit_two[branch][0], imaginary_sign[branch][0], sample_im[branch]);
      imaginary_by_real = booth_rows(digit_one[branch][1], digit_two[branch][1], imaginary_sign[branch][1], sample_re[branch]);
      for (int digit = 0; digit < 4; digit++) begin
        rows[0][8*branch+digit] = real_by_real[digit];
        rows[0][8*branch+4+digit] = imaginary_by_imaginary[digit];
        rows[1][8*branch+digit] = real_by_imaginary[digit];
        rows[1][8*branch+4+digit] = imaginary_by_real[digit];
      end
    end
    rows[0][16] = row_t'(top_carries[0]) << 6;
    rows[1][16] = row_t'(top_carries[1]) << 6;
  end

  row_t product_sum [2];
  row_t product_carry [2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(ROWS, level);
      row_t vector [COUNT];
      if (level == 0) begin : g_rows
        for (genvar index = 0; index < COUNT; index++) begin : g_row
          assign vector[index] = rows[part][index];
        end
      end else begin : g_reduce
        localparam int BEFORE = rows_after(ROWS, level - 1);
        localparam int GROUPS = BEFORE / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          row_t first;
          row_t second;
          row_t third;
          assign first = g_level[level-1].vector[3*group];
          assign second = g_level[level-1].vector[3*group+1];
          assign third = g_level[level-1].vector[3*group+2];
          assign vector[2*group] = first ^ second ^ third;
          assign vector[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
        for (genvar index = 3 * GROUPS; index < BEFORE; index++) begin : g_pass
          assign vector[index-GROUPS] = g_level[level-1].vector[index];
        end
      end
    end
    assign product_sum[part] = g_level[LEVELS].vector[0];
    assign product_carry[part] = g_level[LEVELS].vector[1];
  end

  logic product_valid;
  logic product_first;
  logic product_last;
  row_t partial_sum [2];
  row_t partial_carry [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      for (int part = 0; part < 2; part++) begin
        partial_sum[part] <= '0;
        partial_carry[part] <= '0;
      end
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last <= sample_last;
      for (int part = 0; part < 2; part++) begin
        partial_sum[part] <= product_sum[part];
        partial_carry[part] <= product_carry[part];
      end
    end
  end

  // accumulation over the window. A window starts from half of the output
  // step, and the negated imaginary part of the left half from one less,
  // so that both round as the sum itself. Adding 769 x 2^20 with the first
  // product cancels the row offsets of the window modulo 2^30
  localparam int ACC_BITS = 30;
  localparam logic [ACC_BITS-1:0] WINDOW_OFFSET = ACC_BITS'(769) << 20;

  logic [ACC_BITS-1:0]        rounding [2];
  logic signed [ACC_BITS-1:0] acc [2];
  logic                       acc_done;
  logic                       acc_clk;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      rounding[part] = '0;
      for (int bit_index = 0; bit_index < ACC_BITS - 1; bit_index++) begin
        if (out_shift == bit_index + 1) begin
          rounding[part][bit_index] = ~(half & (part == 1));
        end
        if (out_shift > bit_index + 1) begin
          rounding[part][bit_index] = half & (part == 1);
        end
      end
    end
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc[0] <= '0;
      acc[1] <= '0;
    end else begin
      for (int part = 0; part < 2; part++) begin
        acc[part] <= (product_first ? rounding[part] : acc[part]) + (product_first ? WINDOW_OFFSET : '0) + ACC_BITS'(partial_sum[part]) + ACC_BITS'(partial_carry[part]);
      end
    end
  end

  // output field at bit T + 14 of acc 2^14, limited. The imaginary part is
  // held for a cycle, so that one shifter serves both parts
  logic [ACC_BITS-1:0] held_im;
  logic signed [43:0]  extended;
  logic [5:0]          field_shift;
  logic [13:0]         field;
  logic [30:0]         above;
  logic [13:0]         limited;
  logic                output_ready;
  logic                output_valid;
  logic                real_clk;
  logic                imaginary_clk;
  logic [13:0]         y_re;
  logic [13:0]         y_im;

  always_comb begin
    field_shift = 6'(out_shift + 6'sd14);
    for (int index = 0; index < 31; index++) begin
      above[index] = (index >= field_shift);
    end
    extended = {output_ready ? held_im : acc[0], 14'd0};
    field = 14'(extended >>> field_shift);
    if (extended[43]) begin
      if ((extended[43:13] | ~above) != '1 || field == 14'h2000) begin
        limited = 14'h2001;
      end else begin
        limited = field;
      end
    end else begin
      if ((extended[43:13] & above) != '0) begin
        limited = 14'h1fff;
      end else begin
        limited = field;
      end
    end
  end

  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (acc_done),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (output_ready),
    .test_enable (scan_en),
    .gated_clk   (imaginary_clk)
  );

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      held_im <= '0;
    end else begin
      y_re <= limited;
      held_im <= acc[1];
    end
  end

  always_ff @(posedge imaginary_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_im <= '0;
    end else begin
      y_im <= limited;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      output_ready <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      acc_done <= product_valid & product_last;
      output_ready <= acc_done;
      output_valid <= output_ready;
    end
  end

  // queue input
  logic [5:0]  out_position;
  logic [7:0]  out_word;
  logic [4:0]  channel_tap;
  logic [27:0] channel_word;

  always_comb begin
    out_word = half ? 8'(8'd77 + out_position) : 8'(8'd16 + out_position);
    channel_tap = (header_index >= 4'd7) ? 5'(header_index - 7) : 5'(header_index);
    channel_word = record_channel[28*channel_tap +: 28];
    queue_push = 1'b0;
    push_addr = '0;
    push_data = '0;
    if (state == PF_HEADER && queue_count < 3'(QUEUE_DEPTH)) begin
      queue_push = 1'b1;
      if (header_index == 4'd14) begin
        push_addr = 9'(combined_base + 9'd15);
        push_data = {6'b000000, record_training};
      end else begin
        push_addr = 9'(combined_base + 9'(header_index));
        push_data = {{2{channel_word[27]}}, channel_word[27:14], {2{channel_word[13]}}, channel_word[13:0]};
      end
    end
    if (take_left) begin
      queue_push = 1'b1;
      push_addr = 9'(combined_base + 9'd14);
      push_data = {record_scale, scale_right};
    end
    if (output_valid) begin
      queue_push = 1'b1;
      push_addr = 9'(combined_base + 9'(out_word));
      push_data = {{2{y_im[13]}}, y_im, {2{y_re[13]}}, y_re};
    end
  end

  // burst control
  logic [1:0] frame_count;
  logic [1:0] frame_head;
  logic [1:0] frame_tail;
  logic [1:0] frame_slot_queue [3];
  logic [4:0] frame_carrier_queue [3];
  logic [2:0] frame_timeslot_queue [3];
  logic       frame_push;
  logic       frame_pop;
  logic       window_start;
  logic       window_end;

  assign window_start = consume & (tap == 4'd0);
  assign window_end = output_valid;
  assign frame_push = (state == PF_FINISH);
  assign frame_pop = frame_valid & frame_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PF_IDLE;
      half <= 1'b0;
      free <= 3'b111;
      slot <= '0;
      buffer_slot <= '0;
      offset <= '0;
      carrier <= '0;
      timeslot <= '0;
      out_shift <= '0;
      scale_right <= '0;
      header_index <= '0;
      position <= '0;
      tap <= '0;
      half_consumed <= 1'b0;
      fetch_count <= '0;
      windows_done <= '0;
      fill_count <= '0;
      next_valid <= 1'b0;
      windows_open <= '0;
      out_position <= '0;
      record_taken <= 1'b0;
      slot_release <= 1'b0;
      slot_release_id <= '0;
    end else begin
      record_taken <= 1'b0;
      slot_release <= 1'b0;

      if (combined_release) begin
        free[combined_release_id] <= 1'b1;
      end

      windows_open <= windows_open + 3'(window_start) - 3'(window_end);

      if (output_valid) begin
        out_position <= out_position + 6'd1;
      end

      if (fetch) begin
        fetch_count <= fetch_count + 7'd1;
        if (half && fetch_count == 7'(FETCHES - 1)) begin
          slot_release <= 1'b1;
          slot_release_id <= buffer_slot;
        end
      end

      if (shift_fill) begin
        fill_count <= fill_count + 4'd1;
      end
      if (window_step) begin
        next_valid <= 1'b0;
        windows_done <= windows_done + 6'd1;
      end
      if (tag2_valid & ~tag2_fill) begin
        next_valid <= 1'b1;
      end

      if (consume) begin
        if (tap == 4'(FILTER_TAPS - 1)) begin
          tap <= '0;
          position <= position + 6'd1;
          if (position == 6'(POSITIONS - 1)) begin
            half_consumed <= 1'b1;
          end
        end else begin
          tap <= tap + 4'd1;
        end
      end

      case (state)
        PF_IDLE: begin
          if (take_right) begin
            state <= PF_HEADER;
            slot <= first_free;
            free[first_free] <= 1'b0;
            buffer_slot <= record_slot;
            offset <= record_offset;
            carrier <= record_carrier;
            timeslot <= record_timeslot;
            out_shift <= (signed'(record_shift) > 6'sd29) ? 6'sd29 : record_shift;
            scale_right <= record_scale;
            header_index <= '0;
            half <= 1'b0;
          end
        end

        PF_HEADER: begin
          if (queue_push) begin
            header_index <= header_index + 4'd1;
            if (header_index == 4'(HEADER_WORDS - 1)) begin
              state <= PF_FILTER;
              record_taken <= 1'b1;
              position <= '0;
              tap <= '0;
              half_consumed <= 1'b0;
              fetch_count <= '0;
              windows_done <= '0;
              fill_count <= '0;
              next_valid <= 1'b0;
                      out_position <= '0;
            end
          end
        end

        PF_FILTER: begin
          if (half_consumed & (windows_open == 3'd0)) begin
            if (half) begin
              if (queue_count == 3'd0) begin
                state <= PF_FINISH;
              end
            end else begin
              state <= PF_LEFT;
            end
          end
        end

        PF_LEFT: begin
          if (take_left) begin
            state <= PF_FILTER;
            half <= 1'b1;
            record_taken <= 1'b1;
            position <= '0;
            tap <= '0;
            half_consumed <= 1'b0;
            fetch_count <= '0;
            windows_done <= '0;
            fill_count <= '0;
            next_valid <= 1'b0;
                  out_position <= '0;
          end
        end

        PF_FINISH: begin
          state <= PF_IDLE;
        end

        default: begin
          state <= PF_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_head <= '0;
      frame_tail <= '0;
      for (int index = 0; index < 3; index++) begin
        frame_slot_queue[index] <= '0;
        frame_carrier_queue[index] <= '0;
        frame_timeslot_queue[index] <= '0;
      end
    end else begin
      if (frame_push) begin
        frame_slot_queue[frame_tail] <= slot;
        frame_carrier_queue[frame_tail] <= carrier;
        frame_timeslot_queue[frame_tail] <= timeslot;
        frame_tail <= (frame_tail == 2'd2) ? 2'd0 : frame_tail + 2'd1;
      end
      if (frame_pop) begin
        frame_head <= (frame_head == 2'd2) ? 2'd0 : frame_head + 2'd1;
      end
      frame_count <= frame_count + 2'(frame_push) - 2'(frame_pop);
    end
  end

  assign frame_valid = (frame_count != 2'd0);
  assign frame_slot = frame_slot_queue[frame_head];
  assign frame_carrier = frame_carrier_queue[frame_head];
  assign frame_timeslot = frame_timeslot_queue[frame_head];

  assign occupied = (state != PF_IDLE) | (queue_count != 3'd0) | frame_valid | design_busy;

endmodule
