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
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_addr[index] <= '0;
        queue_data[index] <= '0;
      end
    end else begin
      if (queue_push) begin
        queue_addr[queue_tail] <= push_addr;
        queue_data[queue_tail] <= push_data;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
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

  // sample window: a ring whose head is always the sample in use. It turns
  // by one place for every sample used, and at the last sample of a window
  // by two places while the sample for the next window enters at the
  // tail, which drops the window's first sample
  logic [63:0] window [FILTER_TAPS];
  logic [63:0] arriving;
  logic [63:0] next_sample;
  logic        next_valid;
  logic [3:0]  fill_count;
  logic        shift_fill;
  logic        window_step;
  logic        turn;

  assign arriving = tag2_zero ? 64'd0 : buffer_read_data;
  assign shift_fill = tag2_valid & tag2_fill;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < FILTER_TAPS; index++) begin
        window[index] <= '0;
      end
      next_sample <= '0;
    end else begin
      if (shift_fill) begin
        for (int index = 0; index < FILTER_TAPS - 1; index++) begin
          window[index] <= window[index+1];
        end
        window[FILTER_TAPS-1] <= arriving;
      end else if (window_step) begin
        for (int index = 0; index < FILTER_TAPS - 2; index++) begin
          window[index] <= window[index+2];
        end
        window[FILTER_TAPS-2] <= window[0];
        window[FILTER_TAPS-1] <= next_sample;
      end else if (turn) begin
        for (int index = 0; index < FILTER_TAPS - 1; index++) begin
          window[index] <= window[index+1];
        end
        window[FILTER_TAPS-1] <= window[0];
      end
      if (tag2_valid & ~tag2_fill) begin
        next_sample <= arriving;
      end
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
    turn = consume & ~window_step;
  end

  // coefficient rings, rotated by one for every sample used
  logic signed [7:0] ring_re [2][FILTER_TAPS];
  logic signed [7:0] ring_im [2][FILTER_TAPS];
  logic              ring_load;

  assign ring_load = take_right | take_left;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < FILTER_TAPS; index++) begin
          ring_re[branch][index] <= '0;
          ring_im[branch][index] <= '0;
        end
      end
    end else if (ring_load) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < FILTER_TAPS; index++) begin
          ring_re[branch][index] <= record_coefficients[16*(FILTER_TAPS*branch+index) +: 8];
          ring_im[branch][index] <= record_coefficients[16*(FILTER_TAPS*branch+index)+8 +: 8];
        end
      end
    end else if (consume) begin
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < FILTER_TAPS - 1; index++) begin
          ring_re[branch][index] <= ring_re[branch][index+1];
          ring_im[branch][index] <= ring_im[branch][index+1];
        end
        ring_re[branch][FILTER_TAPS-1] <= ring_re[branch][0];
        ring_im[branch][FILTER_TAPS-1] <= ring_im[branch][0];
      end
    end
  end

  // samples and coefficients of one step, with the sums that let each
  // complex product take three multiplies: re = r_re (c_re + c_im) - c_im
  // (r_re + r_im) and im = r_re (c_re + c_im) + c_re (r_im - r_re)
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [15:0] r_re [2];
  logic signed [16:0] r_sum [2];
  logic signed [16:0] r_difference [2];
  logic signed [7:0]  c_re [2];
  logic signed [7:0]  c_im [2];
  logic signed [8:0]  c_sum [2];
  logic [63:0]        used;
  logic signed [15:0] data_re [2];
  logic signed [15:0] data_im [2];

  assign used = window[0];
  assign data_re[0] = used[15:0];
  assign data_im[0] = used[31:16];
  assign data_re[1] = used[47:32];
  assign data_im[1] = used[63:48];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      for (int branch = 0; branch < 2; branch++) begin
        r_re[branch] <= '0;
        r_sum[branch] <= '0;
        r_difference[branch] <= '0;
        c_re[branch] <= '0;
        c_im[branch] <= '0;
        c_sum[branch] <= '0;
      end
    end else begin
      sample_valid <= consume;
      sample_first <= (tap == 4'd0);
      sample_last <= (tap == 4'(FILTER_TAPS - 1));
      for (int branch = 0; branch < 2; branch++) begin
        r_re[branch] <= data_re[branch];
        r_sum[branch] <= 17'(data_re[branch]) + 17'(data_im[branch]);
        r_difference[branch] <= 17'(data_im[branch]) - 17'(data_re[branch]);
        c_re[branch] <= ring_re[branch][0];
        c_im[branch] <= ring_im[branch][0];
        c_sum[branch] <= 9'(ring_re[branch][0]) + 9'(ring_im[branch][0]);
      end
    end
  end

  // products of both branches; data registers load every cycle, and the
  // valid flags beside them say which values count
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [24:0] common [2];
  logic signed [24:0] real_part [2];
  logic signed [24:0] imaginary_part [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      for (int branch = 0; branch < 2; branch++) begin
        common[branch] <= '0;
        real_part[branch] <= '0;
        imaginary_part[branch] <= '0;
      end
    end else begin
      product_valid <= sample_valid;
      product_first <= sample_first;
      product_last <= sample_last;
      for (int branch = 0; branch < 2; branch++) begin
        common[branch] <= r_re[branch] * c_sum[branch];
        real_part[branch] <= c_im[branch] * r_sum[branch];
        imaginary_part[branch] <= c_re[branch] * r_difference[branch];
      end
    end
  end

  // sum over the branches
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last <= product_last;
      sum_re <= 26'(common[0]) - 26'(real_part[0]) + 26'(common[1]) - 26'(real_part[1]);
      sum_im <= 26'(common[0]) + 26'(imaginary_part[0]) + 26'(common[1]) + 26'(imaginary_part[1]);
    end
  end

  // accumulation over the window; each window starts from half of the
  // output step (rounding, set with out_shift) rather than zero, so that
  // the output shift rounds without an adder of its own
  logic               acc_done;
  logic signed [30:0] rounding;
  logic signed [30:0] acc_re;
  logic signed [30:0] acc_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_done <= sum_valid & sum_last;
      if (sum_valid) begin
        acc_re <= (sum_first ? rounding : acc_re) + 31'(sum_re);
        acc_im <= (sum_first ? rounding : acc_im) + 31'(sum_im);
      end
    end
  end

  // output scaling: shift, then limit
  logic signed [43:0] left_re;
  logic signed [43:0] left_im;
  logic signed [30:0] right_re;
  logic signed [30:0] right_im;
  logic               output_valid;
  logic signed [43:0] scaled_re;
  logic signed [43:0] scaled_im;
  logic signed [13:0] y_re;
  logic signed [13:0] y_im;

  function automatic logic signed [13:0] limit(input logic signed [43:0] value);
    if (value > 44'sd8191) begin
      return 14'sd8191;
    end
    if (value < -44'sd8191) begin
      return -14'sd8191;
    end
    return 14'(value);
  endfunction

  always_comb begin
    left_re = 44'(acc_re) <<< (-out_shift);
    left_im = 44'(acc_im) <<< (-out_shift);
    right_re = acc_re >>> out_shift[4:0];
    right_im = acc_im >>> out_shift[4:0];
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      scaled_re <= '0;
      scaled_im <= '0;
    end else begin
      output_valid <= acc_done;
      if (out_shift > 6'sd0) begin
        scaled_re <= 44'(right_re);
        scaled_im <= 44'(right_im);
      end else begin
        scaled_re <= left_re;
        scaled_im <= left_im;
      end
    end
  end

  always_comb begin
    y_re = limit(scaled_re);
    y_im = half ? -limit(scaled_im) : limit(scaled_im);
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
      rounding <= '0;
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
            out_shift <= record_shift;
            rounding <= (signed'(record_shift) > 6'sd0) ? (31'sd1 <<< (record_shift - 6'd1)) : 31'sd0;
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
