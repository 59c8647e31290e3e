module channel_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         burst_valid,
  output logic         burst_ready,
  input  logic [2:0]   burst_slot,
  input  logic [4:0]   burst_carrier,
  input  logic [2:0]   burst_timeslot,

  output logic         buffer_read,
  output logic         buffer_read_bank,
  output logic [8:0]   buffer_read_addr,
  input  logic         buffer_read_gnt,
  input  logic [63:0]  buffer_read_data,

  output logic         inverse_read,
  output logic [8:0]   inverse_read_addr,
  input  logic         inverse_read_gnt,
  input  logic [31:0]  inverse_read_data,

  output logic         estimate_valid,
  input  logic         estimate_ready,
  output logic [2:0]   estimate_slot,
  output logic [4:0]   estimate_carrier,
  output logic [2:0]   estimate_timeslot,
  output logic [25:0]  estimate_training,
  output logic [3:0]   estimate_offset,
  output logic [223:0] estimate_channel0,
  output logic [223:0] estimate_channel1,
  output logic [15:0]  estimate_noise
);

  typedef enum logic [3:0] {
    IDLE,
    MAP,
    MAP_WAIT,
    TRAINING,
    SEARCH,
    SEARCH_WAIT,
    LEAST_SQUARES,
    LEAST_SQUARES_WAIT,
    NOISE,
    DONE
  } state_t;

  typedef enum logic [1:0] {
    KIND_MAP,
    KIND_TRAINING,
    KIND_SEARCH,
    KIND_TAP
  } kind_t;

  typedef enum logic [1:0] {
    LANE_TAP,
    LANE_ENERGY,
    LANE_NOISE
  } lane_kind_t;

  localparam logic [8:0] MAP_FIRST_WORD = 9'd456;
  localparam logic [5:0] TRAINING_ROW = 6'b111000;
  localparam logic [3:0] LAST_PASS = 4'd14;
  localparam logic [3:0] FIRST_ENERGY_PASS = 4'd6;

  // The lane totals and the offset comparison are written out as
  // ripple-carry chains, because the flow maps "+" onto prefix adders of more
  // than twice the cells and these two have the slack. The running sums and
  // the slide feed the chains through a select and keep "+".
  function automatic logic [36:0] ripple(input logic [35:0] a, input logic [35:0] b, input logic carry_in);
    logic [36:0] carry;
    logic [35:0] sum;
    carry[0] = carry_in;
    for (int i = 0; i < 36; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry[i];
      carry[i + 1] = (a[i] & b[i]) | (carry[i] & (a[i] ^ b[i]));
    end
    return {carry[36], sum};
  endfunction

  // three rows to two, the carry row shifted up with a free bit 0
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c, input logic carry_in);
    logic [35:0] sum;
    logic [35:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (c & (a ^ b));
    return {carry[34:0], carry_in, sum};
  endfunction

  function automatic logic [35:0] widen(input logic [15:0] value);
    return {{20{value[15]}}, value};
  endfunction

  function automatic logic [15:0] clip(input logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
  endfunction

  // sample order within a pass: the highest sample comes first and the
  // lowest last, because they are the window edges of this pass's steps
  // and of the next pass's
  function automatic logic [3:0] pass_observation(input logic [3:0] window);
    case (window)
      4'd0: return 4'd15;
      4'd15: return 4'd0;
      default: return window;
    endcase
  endfunction

  state_t      state;
  logic [8:0]  window_base;
  logic [8:0]  observation_base;
  logic [5:0]  code_row;

  logic [3:0]  pass;
  logic [3:0]  window;
  logic        rest;
  logic [2:0]  tap;
  logic        branch;
  logic        part;
  logic [3:0]  observation;
  logic [4:0]  noise_reads;
  logic        noise_outstanding;

  logic        issuing;
  logic        go;
  logic        search_last_read;
  logic        tap_last_beat;
  logic        tap_done;
  logic [3:0]  next_window;
  logic [3:0]  next_pass;
  logic [3:0]  next_observation;
  logic        next_part;
  logic        next_branch;
  logic [2:0]  next_tap;
  logic [8:0]  address_base;
  logic [4:0]  address_step;
  logic [8:0]  next_buffer_addr;
  kind_t       issue_kind;

  // read tags
  logic        stage1_valid;
  kind_t       stage1_kind;
  logic        stage1_fetch;
  logic        stage1_coefficient;
  logic [3:0]  stage1_index;
  logic [3:0]  stage1_pass;
  logic        stage1_branch;
  logic        stage1_part;
  logic        stage1_last;

  logic        stage2_valid;
  kind_t       stage2_kind;
  logic        stage2_fetch;
  logic        stage2_coefficient;
  logic [3:0]  stage2_index;
  logic [3:0]  stage2_pass;
  logic        stage2_branch;
  logic        stage2_part;
  logic        stage2_last;

  logic        stage3_valid;
  kind_t       stage3_kind;
  logic [3:0]  stage3_index;
  logic [3:0]  stage3_pass;
  logic        stage3_branch;
  logic        stage3_part;
  logic        stage3_last;

  logic        map_return;
  logic [2:0]  map_code;
  logic        table_load;
  logic        table_clk;
  logic        sample_load;
  logic        sample_clk;
  logic [63:0] sample;
  logic        coefficient_load;
  logic        coefficient_clk;
  logic [15:0] coefficient;
  logic        sample_ready;

  // search
  logic        arrival;
  logic [3:0]  arrival_observation;
  logic        arrival_sign;
  logic        search_rotate;
  logic        search_update;
  logic        search_insert;
  logic        energy_pass;
  logic [2:0]  upcoming_tap;
  logic        shift_branch;
  logic        new_sign;
  logic        old_sign;
  logic        edge_high_clk;
  logic        edge_low_clk;
  logic [63:0] edge_high;
  logic [63:0] edge_low;

  // running sums: the new lag of a pass, then the residuals
  logic        residual_active;
  logic [2:0]  residual_beat;
  logic [3:0]  residual_observation;
  logic        residual_load;
  logic        residual_tap;
  logic        residual_done;
  logic        residual_sign;
  logic        running_update;
  logic        running_first;
  logic        running_clk;
  logic [1:0][1:0][20:0] running;
  logic [1:0][1:0][20:0] running_next;
  logic        hold_load;
  logic        hold_clk;
  logic [2:0][15:0] residual_hold;
  logic [1:0]  squares_left;
  logic        residual_square;

  // correlations, then taps: part c, branch b, slot j, slot 0 at the head
  logic [1:0][1:0] chain_shift;
  logic [1:0][1:0] chain_clk;
  logic [1:0][1:0][6:0][20:0] chain;
  logic [1:0][1:0][20:0] chain_tail;
  logic        update_second;
  logic [20:0] step_head;
  logic [15:0] new_edge;
  logic [15:0] old_edge;
  logic [71:0] step_rows;
  logic [20:0] stepped;
  logic [1:0][1:0] step_shift;
  logic        noise_rotate;

  // multiplier lane
  logic [2:0]  energy_left;
  logic        energy_square;
  logic        energy_part;
  logic        energy_branch;
  logic        energy_first;
  logic        energy_last;
  logic [3:0]  energy_offset;
  logic        tap_beat;
  logic        lane_load;
  lane_kind_t  lane_kind;
  logic        lane_first;
  logic        lane_last;
  logic [20:0] correlation;
  logic [20:0] rounded;
  logic [15:0] square;
  logic [15:0] digit_source;
  logic [15:0] multiplicand_source;
  logic        operand_clk;
  logic [15:0] digit_operand;
  logic [15:0] multiplicand;

  logic        operand_valid;
  lane_kind_t  operand_kind;
  logic        operand_first;
  logic        operand_last;
  logic        operand_final;
  logic        operand_branch;
  logic        operand_part;
  logic [3:0]  operand_offset;
  logic        partial_clk;
  logic        partial_valid;
  lane_kind_t  partial_kind;
  logic        partial_first;
  logic        partial_last;
  logic        partial_final;
  logic        partial_branch;
  logic        partial_part;
  logic [3:0]  partial_offset;
  logic        tap_result;
  logic        result_final;
  logic        result_branch;
  logic        result_part;
  logic        compare;
  logic [3:0]  compare_offset;
  logic        noise_result;

  logic [35:0] partial_sum;
  logic [35:0] partial_carry;
  logic        total_clk;
  logic [35:0] total;
  logic [15:0] tap_value;

  logic [36:0] best_difference;
  logic        best_load;
  logic        best_clk;
  logic [32:0] best_energy;
  logic [3:0]  best_index;
  logic        search_done;
  logic        least_squares_done;
  logic        noise_clk;

  // requests
  assign issuing = (state == MAP) | (state == TRAINING) | ((state == SEARCH) & ~rest) | (state == LEAST_SQUARES) | ((state == NOISE) & ~noise_outstanding & (noise_reads != 5'd16));
  assign buffer_read = ((state == SEARCH) & ~rest) | (state == LEAST_SQUARES) | ((state == NOISE) & ~noise_outstanding & (noise_reads != 5'd16));
  assign inverse_read = (state == MAP) | (state == TRAINING) | (state == LEAST_SQUARES);

  // a beat goes only when every read it needs is granted in the same cycle;
  // a read granted alone is simply asked again, since reads have no side effect
  assign go = issuing & (~buffer_read | buffer_read_gnt) & (~inverse_read | inverse_read_gnt);

  assign burst_ready = (state == IDLE);
  assign estimate_valid = (state == DONE);

  // beat order
  assign next_window = window + 4'd1;
  assign next_pass = (window == 4'd15) ? pass + 4'd1 : pass;
  assign search_last_read = (pass == LAST_PASS) & (window == 4'd15);

  // one product a beat: observation, then part, then branch, then tap
  assign tap_done = (observation == 4'd15) & part & branch;
  assign next_observation = observation + 4'd1;
  assign next_part = (observation == 4'd15) ? ~part : part;
  assign next_branch = ((observation == 4'd15) & part) ? ~branch : branch;
  assign next_tap = tap_done ? tap + 3'd1 : tap;
  assign tap_last_beat = tap_done & (tap == 3'd6);

  always_comb begin
    case (state)
      SEARCH: begin
        address_base = window_base;
        address_step = {1'b0, next_pass} + {1'b0, pass_observation(next_window)};
      end
      LEAST_SQUARES: begin
        address_base = observation_base;
        address_step = {1'b0, next_observation};
      end
      default: begin
        address_base = observation_base;
        address_step = noise_reads + 5'd1;
      end
    endcase
  end

  assign next_buffer_addr = address_base + {4'd0, address_step};

  always_comb begin
    case (state)
      MAP: issue_kind = KIND_MAP;
      TRAINING: issue_kind = KIND_TRAINING;
      SEARCH: issue_kind = KIND_SEARCH;
      default: issue_kind = KIND_TAP;
    endcase
  end

  assign map_return = stage2_valid & (stage2_kind == KIND_MAP);
  assign map_code = inverse_read_data[{estimate_timeslot, 2'b00} +: 3];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      window <= '0;
      rest <= 1'b0;
      tap <= '0;
      branch <= 1'b0;
      part <= 1'b0;
      observation <= '0;
      noise_reads <= '0;
      buffer_read_addr <= '0;
      inverse_read_addr <= '0;
      buffer_read_bank <= 1'b0;
      window_base <= '0;
      observation_base <= '0;
      estimate_slot <= '0;
      estimate_carrier <= '0;
      estimate_timeslot <= '0;
    end else begin
      // a search step slides one part a cycle and its lag takes two squares
      // on the one lane, so after the first pass a read goes at most every
      // other cycle
      rest <= go & (state == SEARCH) & (pass != 4'd0);

      case (state)
        IDLE: begin
          if (burst_valid) begin
            state <= MAP;
            estimate_slot <= burst_slot;
            estimate_carrier <= burst_carrier;
            estimate_timeslot <= burst_timeslot;
            inverse_read_addr <= MAP_FIRST_WORD + {4'd0, burst_carrier};
            buffer_read_bank <= (burst_slot >= 3'd3);
            // sample 63 of the slot, the first that the search reads
            case (burst_slot)
              3'd1, 3'd4: window_base <= 9'd223;
              3'd2, 3'd5: window_base <= 9'd383;
              default: window_base <= 9'd63;
            endcase
          end
        end
        MAP: begin
          if (go) begin
            state <= MAP_WAIT;
          end
        end
        MAP_WAIT: begin
          if (map_return) begin
            state <= TRAINING;
            inverse_read_addr <= {TRAINING_ROW, map_code};
          end
        end
        TRAINING: begin
          if (go) begin
            state <= SEARCH;
            pass <= '0;
            window <= '0;
            buffer_read_addr <= window_base + {5'd0, pass_observation(4'd0)};
          end
        end
        SEARCH: begin
          if (go) begin
            window <= next_window;
            pass <= next_pass;
            buffer_read_addr <= next_buffer_addr;
            if (search_last_read) begin
              state <= SEARCH_WAIT;
            end
          end
        end
        SEARCH_WAIT: begin
          if (search_done) begin
            state <= LEAST_SQUARES;
            tap <= '0;
            branch <= 1'b0;
            part <= 1'b0;
            observation <= '0;
            // sample 73 + offset, offset = best_index - 4
            observation_base <= window_base + 9'd6 + {5'd0, best_index};
            buffer_read_addr <= window_base + 9'd6 + {5'd0, best_index};
            inverse_read_addr <= {code_row, 3'd0};
          end
        end
        LEAST_SQUARES: begin
          if (go) begin
            tap <= next_tap;
            branch <= next_branch;
            part <= next_part;
            observation <= next_observation;
            buffer_read_addr <= next_buffer_addr;
            inverse_read_addr <= {code_row + {3'd0, next_tap}, next_observation[3:1]};
            if (tap_last_beat) begin
              state <= LEAST_SQUARES_WAIT;
            end
          end
        end
        LEAST_SQUARES_WAIT: begin
          if (least_squares_done) begin
            state <= NOISE;
            noise_reads <= '0;
            buffer_read_addr <= observation_base;
          end
        end
        NOISE: begin
          if (go) begin
            noise_reads <= noise_reads + 5'd1;
            buffer_read_addr <= next_buffer_addr;
          end
          if (noise_result) begin
            state <= DONE;
          end
        end
        default: begin
          if (estimate_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= KIND_MAP;
      stage1_fetch <= 1'b0;
      stage1_coefficient <= 1'b0;
      stage1_index <= '0;
      stage1_pass <= '0;
      stage1_branch <= 1'b0;
      stage1_part <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_kind <= KIND_MAP;
      stage2_fetch <= 1'b0;
      stage2_coefficient <= 1'b0;
      stage2_index <= '0;
      stage2_pass <= '0;
      stage2_branch <= 1'b0;
      stage2_part <= 1'b0;
      stage2_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_kind <= KIND_MAP;
      stage3_index <= '0;
      stage3_pass <= '0;
      stage3_branch <= 1'b0;
      stage3_part <= 1'b0;
      stage3_last <= 1'b0;
    end else begin
      // noise reads travel as tap beats that fetch only, and stop at the sample register
      stage1_valid <= go & (state != NOISE);
      stage1_kind <= issue_kind;
      stage1_fetch <= go & buffer_read;
      stage1_coefficient <= go & inverse_read & (state == LEAST_SQUARES);
      stage1_index <= (state == SEARCH) ? window : observation;
      stage1_pass <= pass;
      stage1_branch <= branch;
      stage1_part <= part;
      stage1_last <= tap_last_beat;

      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_fetch <= stage1_fetch;
      stage2_coefficient <= stage1_coefficient;
      stage2_index <= stage1_index;
      stage2_pass <= stage1_pass;
      stage2_branch <= stage1_branch;
      stage2_part <= stage1_part;
      stage2_last <= stage1_last;

      stage3_valid <= stage2_valid & ((stage2_kind == KIND_SEARCH) | (stage2_kind == KIND_TAP));
      stage3_kind <= stage2_kind;
      stage3_index <= stage2_index;
      stage3_pass <= stage2_pass;
      stage3_branch <= stage2_branch;
      stage3_part <= stage2_part;
      stage3_last <= stage2_last;
    end
  end

  // read data, captured at the memory's output
  assign table_load = map_return | (stage2_valid & (stage2_kind == KIND_TRAINING));

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (map_return) begin
      code_row <= {map_code, 3'd0} - {3'd0, map_code};
    end else begin
      estimate_training <= inverse_read_data[25:0];
    end
  end

  assign sample_load = stage2_fetch;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= buffer_read_data;
  end

  assign coefficient_load = stage2_coefficient;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_load),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= stage2_index[0] ? inverse_read_data[31:16] : inverse_read_data[15:0];
  end

  // search pass: the new lag, and the window edges
  assign arrival = stage3_valid & (stage3_kind == KIND_SEARCH);
  assign arrival_observation = pass_observation(stage3_index);
  assign arrival_sign = estimate_training[{1'b0, arrival_observation} + 5'd2];

  clock_gate u_edge_high_gate (
    .clk         (clk),
    .enable      (arrival & (stage3_index == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (edge_high_clk)
  );

  always_ff @(posedge edge_high_clk) begin
    edge_high <= sample;
  end

  clock_gate u_edge_low_gate (
    .clk         (clk),
    .enable      (arrival & (stage3_index == 4'd15)),
    .test_enable (scan_en),
    .gated_clk   (edge_low_clk)
  );

  always_ff @(posedge edge_low_clk) begin
    edge_low <= sample;
  end

  // a pass steps every chain from the previous window to its own: each
  // chain turns its leaving lag to the tail, slides the six lags that stay,
  // and then drops the leaving lag for the new one at the last read; the
  // first pass only brings in its lag
  assign search_rotate = arrival & ((stage3_index == 4'd1) | (stage3_index == 4'd2)) & (stage3_pass != 4'd0);
  assign search_update = arrival & (stage3_index >= 4'd3) & (stage3_index != 4'd15) & (stage3_pass != 4'd0);
  assign search_insert = arrival & (stage3_index == 4'd15);
  assign energy_pass = stage3_pass >= FIRST_ENERGY_PASS;

  // the branch and tap of a step, and its training signs, are known a cycle
  // early and held for the second part
  assign upcoming_tap = 3'((stage2_index - 4'd3) >> 1);

  always_ff @(posedge clk) begin
    if (stage2_valid & (stage2_kind == KIND_SEARCH)) begin
      shift_branch <= ~stage2_index[0];
      new_sign <= estimate_training[5'd23 - {2'd0, upcoming_tap}];
      old_sign <= estimate_training[5'd7 - {2'd0, upcoming_tap}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_second <= 1'b0;
    end else begin
      update_second <= search_update;
    end
  end

  // noise beats: load the observation, then take off each tap's contribution
  assign residual_load = residual_active & (residual_beat == 3'd0) & sample_ready;
  assign residual_tap = residual_active & (residual_beat != 3'd0);

  // The training bit of the next beat's tap is looked up as the beat
  // advances, so that the variable select is off the running sums' path.
  always_ff @(posedge clk) begin
    if (residual_load | residual_tap) begin
      residual_sign <= estimate_training[5'd8 + {1'b0, residual_observation} - {2'd0, residual_beat}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_active <= 1'b0;
      residual_beat <= '0;
      residual_observation <= '0;
      residual_done <= 1'b0;
      squares_left <= '0;
      sample_ready <= 1'b0;
      noise_outstanding <= 1'b0;
    end else begin
      if (state == LEAST_SQUARES_WAIT) begin
        residual_active <= least_squares_done;
        residual_beat <= '0;
        residual_observation <= '0;
      end else if (residual_load | residual_tap) begin
        residual_beat <= residual_beat + 3'd1;
        if (residual_beat == 3'd7) begin
          residual_observation <= residual_observation + 4'd1;
          residual_active <= (residual_observation != 4'd15);
        end
      end
      residual_done <= residual_tap & (residual_beat == 3'd7);
      if (residual_done) begin
        squares_left <= 2'd3;
      end else if (residual_square) begin
        squares_left <= squares_left - 2'd1;
      end

      if (go & (state == NOISE)) begin
        noise_outstanding <= 1'b1;
      end else if (residual_load) begin
        noise_outstanding <= 1'b0;
      end
      if (stage2_fetch & (state == NOISE)) begin
        sample_ready <= 1'b1;
      end else if (residual_load) begin
        sample_ready <= 1'b0;
      end
    end
  end

  // running sums
  assign running_update = arrival | residual_load | residual_tap;
  assign running_first = (arrival & (stage3_index == 4'd0)) | residual_load;

  for (genvar b = 0; b < 2; b++) begin : g_running_branch
    for (genvar c = 0; c < 2; c++) begin : g_running_part
      logic [15:0] operand;
      logic        negate;
      logic [20:0] base;
      logic [20:0] sum;
      always_comb begin
        if (residual_tap) begin
          operand = chain[c][b][0][15:0];
          negate = residual_sign;
        end else begin
          operand = sample[32 * b + 16 * c +: 16];
          negate = arrival & ~arrival_sign;
        end
      end
      assign base = running_first ? 21'd0 : running[b][c];
      assign sum = base + ({{5{operand[15]}}, operand} ^ {21{negate}}) + {20'd0, negate};
      assign running_next[b][c] = sum;
    end
  end

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (running_update),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= running_next;
  end

  // the residuals of an observation are squared one a cycle, branch 0 I at
  // once and the other three from a hold, since the next observation loads
  // the running sums in the same cycle
  assign residual_square = squares_left != 2'd0;
  assign hold_load = residual_done | residual_square;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (residual_done) begin
      residual_hold <= {clip(running[1][1]), clip(running[1][0]), clip(running[0][1])};
    end else begin
      residual_hold[1:0] <= residual_hold[2:1];
    end
  end

  // chains: search steps as above, a tap result shifts one tap into one
  // chain, and the noise pass turns every chain a slot a beat
  assign noise_rotate = residual_tap;

  // one slide a cycle, I at the read and Q in the cycle after
  always_comb begin
    case ({shift_branch, update_second})
      2'b00: begin
        step_head = chain[0][0][0];
        new_edge = edge_high[15:0];
        old_edge = edge_low[15:0];
      end
      2'b01: begin
        step_head = chain[1][0][0];
        new_edge = edge_high[31:16];
        old_edge = edge_low[31:16];
      end
      2'b10: begin
        step_head = chain[0][1][0];
        new_edge = edge_high[47:32];
        old_edge = edge_low[47:32];
      end
      default: begin
        step_head = chain[1][1][0];
        new_edge = edge_high[63:48];
        old_edge = edge_low[63:48];
      end
    endcase
  end

  assign step_rows = compress({{15{step_head[20]}}, step_head}, widen(new_edge) ^ {36{~new_sign}}, widen(old_edge) ^ {36{old_sign}}, ~new_sign);
  assign stepped = step_rows[20:0] + step_rows[56:36] + {20'd0, old_sign};

  for (genvar c = 0; c < 2; c++) begin : g_step_shift
    for (genvar b = 0; b < 2; b++) begin : g_branch
      assign step_shift[c][b] = (shift_branch == b[0]) & (search_rotate | (c == 0 ? search_update : update_second));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_chain
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [6:0][20:0] slots;

      always_comb begin
        if (noise_rotate | search_rotate) begin
          chain_tail[c][b] = slots[0];
        end else if (search_update | update_second) begin
          chain_tail[c][b] = stepped;
        end else if (search_insert) begin
          chain_tail[c][b] = running_next[b][c];
        end else begin
          chain_tail[c][b] = {{5{tap_value[15]}}, tap_value};
        end
      end

      assign chain_shift[c][b] = step_shift[c][b] | search_insert | (tap_result & (result_branch == b[0]) & (result_part == c[0])) | noise_rotate;

      clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (chain_shift[c][b]),
        .test_enable (scan_en),
        .gated_clk   (chain_clk[c][b])
      );

      always_ff @(posedge chain_clk[c][b]) begin
        slots <= {chain_tail[c][b], slots[6:1]};
      end

      assign chain[c][b] = slots;
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_channel
    assign estimate_channel0[32 * j +: 32] = {chain[1][0][j][15:0], chain[0][0][j][15:0]};
    assign estimate_channel1[32 * j +: 32] = {chain[1][1][j][15:0], chain[0][1][j][15:0]};
  end

  // lane beats: coefficient by sample, or a square; a step's slid lag is
  // squared in two beats, and the new lags of both branches in four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_left <= '0;
      energy_part <= 1'b0;
      energy_branch <= 1'b0;
      energy_first <= 1'b0;
      energy_last <= 1'b0;
      energy_offset <= '0;
    end else begin
      if ((search_update | search_insert) & energy_pass) begin
        energy_left <= search_insert ? 3'd4 : 3'd2;
        energy_part <= 1'b0;
        energy_branch <= ~search_insert & shift_branch;
        energy_first <= (stage3_index == 4'd3);
        energy_last <= search_insert;
        energy_offset <= stage3_pass - FIRST_ENERGY_PASS;
      end else if (energy_square) begin
        energy_left <= energy_left - 3'd1;
        energy_part <= ~energy_part;
        energy_branch <= energy_branch ^ energy_part;
        energy_first <= 1'b0;
      end
    end
  end

  assign energy_square = (energy_left != 3'd0);

  assign tap_beat = stage3_valid & (stage3_kind == KIND_TAP);
  assign lane_load = tap_beat | energy_square | residual_done | residual_square;

  always_comb begin
    if (tap_beat) begin
      lane_kind = LANE_TAP;
      lane_first = (stage3_index == 4'd0);
      lane_last = (stage3_index == 4'd15);
    end else if (energy_square) begin
      lane_kind = LANE_ENERGY;
      lane_first = energy_first;
      lane_last = energy_last & (energy_left == 3'd1);
    end else begin
      lane_kind = LANE_NOISE;
      lane_first = residual_done & (residual_observation == 4'd1);
      lane_last = (squares_left == 2'd1) & (residual_observation == 4'd0);
    end
  end

  // correlations squared as (c + 16) >> 5, which always fits 16 bits
  always_comb begin
    case ({energy_branch, energy_part})
      2'b00: correlation = chain[0][0][6];
      2'b01: correlation = chain[1][0][6];
      2'b10: correlation = chain[0][1][6];
      default: correlation = chain[1][1][6];
    endcase
  end

  assign rounded = correlation + 21'd16;

  always_comb begin
    if (energy_square) begin
      square = rounded[20:5];
    end else if (residual_done) begin
      square = clip(running[0][0]);
    end else begin
      square = residual_hold[0];
    end
    if (tap_beat) begin
      digit_source = coefficient;
      multiplicand_source = sample[32 * stage3_branch + 16 * stage3_part +: 16];
    end else begin
      digit_source = square;
      multiplicand_source = square;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    digit_operand <= digit_source;
    multiplicand <= multiplicand_source;
  end

  // lane tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_kind <= LANE_TAP;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_final <= 1'b0;
      operand_branch <= 1'b0;
      operand_part <= 1'b0;
      operand_offset <= '0;
      partial_valid <= 1'b0;
      partial_kind <= LANE_TAP;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_final <= 1'b0;
      partial_branch <= 1'b0;
      partial_part <= 1'b0;
      partial_offset <= '0;
      tap_result <= 1'b0;
      result_final <= 1'b0;
      result_branch <= 1'b0;
      result_part <= 1'b0;
      compare <= 1'b0;
      compare_offset <= '0;
      noise_result <= 1'b0;
    end else begin
      operand_valid <= lane_load;
      operand_kind <= lane_kind;
      operand_first <= lane_first;
      operand_last <= lane_last;
      operand_final <= tap_beat & stage3_last;
      operand_branch <= stage3_branch;
      operand_part <= stage3_part;
      operand_offset <= energy_offset;

      partial_valid <= operand_valid;
      partial_kind <= operand_kind;
      partial_first <= operand_first;
      partial_last <= operand_last;
      partial_final <= operand_final;
      partial_branch <= operand_branch;
      partial_part <= operand_part;
      partial_offset <= operand_offset;

      // a sum is complete in the total register the cycle after its last beat
      tap_result <= partial_valid & partial_last & (partial_kind == LANE_TAP);
      result_final <= partial_final;
      result_branch <= partial_branch;
      result_part <= partial_part;
      compare <= partial_valid & partial_last & (partial_kind == LANE_ENERGY);
      compare_offset <= partial_offset;
      noise_result <= partial_valid & partial_last & (partial_kind == LANE_NOISE);
    end
  end

  // multiplier lane: radix-4 booth rows, compressed to two rows, then accumulated
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;
  logic [16:0] extended;
  logic [35:0] rows [8];
  logic [35:0] correction;
  logic [35:0] level1 [6];
  logic [35:0] level2 [4];
  logic [35:0] level3 [3];
  logic [71:0] reduced;
  logic [35:0] accumulated;
  logic [71:0] merged;
  logic [36:0] total_next;
  logic [20:0] rounding;

  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic below;
    if (i == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = digit_operand[2 * i - 1];
    end
    assign digit_one[i] = digit_operand[2 * i] ^ below;
    assign digit_two[i] = (digit_operand[2 * i + 1] & ~digit_operand[2 * i] & ~below) | (~digit_operand[2 * i + 1] & digit_operand[2 * i] & below);
    assign digit_negative[i] = digit_operand[2 * i + 1];
  end

  assign extended = {multiplicand[15], multiplicand};

  // every row carries its sign as an inverted top bit; the constant
  // -(2^17 + 2^19 + ... + 2^31) this costs sits above the negate bits
  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [17:0] multiple;
    logic [17:0] signed_row;
    assign multiple = digit_two[i] ? {extended, 1'b0} : (digit_one[i] ? {extended[16], extended} : 18'd0);
    assign signed_row = multiple ^ {18{digit_negative[i]}};
    assign rows[i] = 36'({~signed_row[17], signed_row[16:0]}) << (2 * i);
  end

  always_comb begin
    correction = 36'hf_5556_0000;
    for (int i = 0; i < 8; i++) begin
      correction[2 * i] = digit_negative[i];
    end
  end

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2], 1'b0);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5], 1'b0);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], correction, 1'b0);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2], 1'b0);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5], 1'b0);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2], 1'b0);
  assign level3[2] = level2[3];
  assign reduced = compress(level3[0], level3[1], level3[2], 1'b0);

  always_ff @(posedge partial_clk) begin
    {partial_carry, partial_sum} <= reduced;
  end

  // every sum runs over consecutive beats, so it accumulates in place
  assign accumulated = partial_first ? 36'd0 : total;
  assign merged = compress(accumulated, partial_sum, partial_carry, 1'b0);
  assign total_next = ripple(merged[35:0], merged[71:36], 1'b0);

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next[35:0];
  end

  // tap rounding: (sum + 2^16) >> 17 equals ((sum >> 16) + 1) >> 1
  assign rounding = {total[35], total[35:16]} + 21'd1;

  always_comb begin
    if (rounding[20:16] == {5{rounding[20]}}) begin
      tap_value = rounding[16:1];
    end else begin
      tap_value = rounding[20] ? 16'h8000 : 16'h7fff;
    end
  end

  // offset choice: the first offset always loads, later ones only when
  // strictly larger, so the lower offset wins a tie
  assign best_difference = ripple({3'd0, best_energy}, ~{3'd0, total[32:0]}, 1'b1);
  assign best_load = compare & ((compare_offset == 4'd0) | ~best_difference[36]);

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_energy <= total[32:0];
    best_index <= compare_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      least_squares_done <= 1'b0;
    end else begin
      search_done <= compare & (compare_offset == 4'd8);
      least_squares_done <= tap_result & result_final;
    end
  end

  assign estimate_offset = best_index - 4'd4;

  // noise: a sum at 2^29 or more saturates
  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_result),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (total[35:29] != 7'd0) begin
      estimate_noise <= 16'hffff;
    end else begin
      estimate_noise <= total[28:13];
    end
  end

endmodule
