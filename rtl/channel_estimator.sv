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
    SEARCH_DRAIN,
    RECOMPUTE,
    RECOMPUTE_DRAIN,
    NOISE,
    NOISE_DRAIN,
    DONE
  } state_t;

  // what a beat reads, and where its multiplier coefficient comes from
  typedef enum logic [1:0] {
    KIND_MAP,
    KIND_TRAINING,
    KIND_TABLE,
    KIND_UNIT
  } kind_t;

  localparam logic [8:0] MAP_FIRST_WORD = 9'd456;
  localparam logic [5:0] TRAINING_ROW = 6'b111000;

  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    logic overflow;
    overflow = (value[35:15] != {21{1'b0}}) & (value[35:15] != {21{1'b1}});
    if (!overflow) begin
      return value[15:0];
    end
    return value[35] ? 16'h8000 : 16'h7fff;
  endfunction

  // a square needs only the partial products on and above the diagonal
  function automatic logic [31:0] square(input logic [15:0] value);
    logic [31:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + (value[i] ? (((32'(value) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i))) : 32'd0);
    end
    return total;
  endfunction

  state_t      state;
  logic [3:0]  observation;
  logic [2:0]  term;
  logic [3:0]  offset_index;
  logic [8:0]  window_base;
  logic [5:0]  code_row;

  logic        issuing;
  logic        go;
  logic        last_beat;
  logic [3:0]  next_observation;
  logic [2:0]  next_term;
  logic [3:0]  next_offset;
  logic [8:0]  next_buffer_addr;
  logic [8:0]  next_inverse_addr;
  logic [4:0]  training_index;
  logic        training_bit;

  kind_t       issue_kind;
  logic        issue_channel;
  logic        issue_negative;
  logic        issue_first;
  logic        issue_last;
  logic        issue_group_first;
  logic        issue_group_last;

  logic        stage1_valid;
  kind_t       stage1_kind;
  logic        stage1_odd;
  logic        stage1_channel;
  logic        stage1_negative;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_group_first;
  logic        stage1_group_last;

  logic        stage2_valid;
  kind_t       stage2_kind;
  logic        stage2_odd;
  logic        stage2_channel;
  logic        stage2_negative;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_group_first;
  logic        stage2_group_last;

  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_group_first;
  logic        stage3_group_last;

  logic        stage4_done;
  logic        stage4_group_first;
  logic        stage4_group_last;

  logic        map_return;
  logic [2:0]  map_code;
  logic        busy;
  logic        search_mode;
  logic        recompute_mode;
  logic        noise_mode;
  logic        in_flight;

  logic                pipeline_clk;
  logic [63:0]         sample_operand;
  logic [15:0]         coefficient;
  logic [15:0]         coefficient_high;
  logic [7:0]          digit_one;
  logic [7:0]          digit_two;
  logic [7:0]          digit_negative;
  logic [35:0]         booth_correction;

  logic                accumulator_clk;
  logic [35:0]         accumulator [4];

  logic                result_load;
  logic                result_clk;
  logic [15:0]         tap_value [4];
  logic [15:0]         magnitude [4];
  logic [15:0]         result [4];

  logic                channel_load;
  logic                channel_clk;
  logic [63:0]         channel [7];

  logic                square_active;
  logic [1:0]          square_step;
  logic                square_group_first;
  logic                square_group_last;
  logic [30:0]         squared;
  logic                squared_valid;
  logic                squared_first;
  logic                squared_last;

  logic                total_clk;
  logic [36:0]         total;
  logic                compare_pending;
  logic [3:0]          compare_index;
  logic                best_load;
  logic                best_clk;
  logic [34:0]         best_energy;
  logic [3:0]          best_index;

  // requests
  assign issuing = (state == MAP) | (state == TRAINING) | (state == SEARCH) | (state == RECOMPUTE) | (state == NOISE);
  assign buffer_read = (state == SEARCH) | (state == RECOMPUTE) | ((state == NOISE) & (term == 3'd0));
  assign inverse_read = (state == MAP) | (state == TRAINING) | (((state == SEARCH) | (state == RECOMPUTE)) & ~observation[0]);

  // a beat goes only when every read it needs is granted in the same cycle;
  // a read granted alone is simply asked again, since reads have no side effect
  assign go = issuing & (~buffer_read | buffer_read_gnt) & (~inverse_read | inverse_read_gnt);

  assign burst_ready = (state == IDLE);
  assign estimate_valid = (state == DONE);

  // beat order
  always_comb begin
    next_observation = observation;
    next_term = term;
    next_offset = offset_index;
    last_beat = 1'b0;
    if (state == NOISE) begin
      next_term = term + 3'd1;
      if (term == 3'd7) begin
        next_observation = observation + 4'd1;
        last_beat = (observation == 4'd15);
      end
    end else begin
      next_observation = observation + 4'd1;
      if (observation == 4'd15) begin
        next_term = (term == 3'd6) ? 3'd0 : term + 3'd1;
        if ((term == 3'd6) & (state == SEARCH)) begin
          next_offset = offset_index + 4'd1;
        end
        last_beat = (term == 3'd6) & ((state == RECOMPUTE) | (offset_index == 4'd8));
      end
    end
  end

  assign next_buffer_addr = window_base + {5'd0, next_offset} + {5'd0, next_observation};
  assign next_inverse_addr = {code_row + {3'd0, next_term}, next_observation[3:1]};

  // training symbol of the noise term: position 69 + observation - tap, tap = term - 1
  assign training_index = 5'd9 + {1'b0, observation} - {2'd0, term};
  assign training_bit = estimate_training[training_index];

  // beat tags
  always_comb begin
    case (state)
      MAP: issue_kind = KIND_MAP;
      TRAINING: issue_kind = KIND_TRAINING;
      NOISE: issue_kind = KIND_UNIT;
      default: issue_kind = KIND_TABLE;
    endcase
  end

  assign issue_channel = (state == NOISE) & (term != 3'd0);
  assign issue_negative = (term == 3'd0) | ~training_bit;
  assign issue_first = (state == NOISE) ? (term == 3'd0) : (observation == 4'd0);
  assign issue_last = (state == NOISE) ? (term == 3'd7) : (observation == 4'd15);
  assign issue_group_first = (state == NOISE) ? (observation == 4'd0) : (term == 3'd0);
  assign issue_group_last = (state == NOISE) ? (observation == 4'd15) : (term == 3'd6);

  assign map_return = stage2_valid & (stage2_kind == KIND_MAP);
  assign map_code = inverse_read_data[{estimate_timeslot, 2'b00} +: 3];

  assign busy = (state != IDLE) & (state != DONE);
  assign search_mode = (state == SEARCH) | (state == SEARCH_DRAIN);
  assign recompute_mode = (state == RECOMPUTE) | (state == RECOMPUTE_DRAIN);
  assign noise_mode = (state == NOISE) | (state == NOISE_DRAIN);
  assign in_flight = stage1_valid | stage2_valid | stage3_valid | stage4_done | square_active | squared_valid | compare_pending;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      observation <= '0;
      term <= '0;
      offset_index <= '0;
      buffer_read_addr <= '0;
      inverse_read_addr <= '0;
      buffer_read_bank <= 1'b0;
      window_base <= '0;
      estimate_slot <= '0;
      estimate_carrier <= '0;
      estimate_timeslot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (burst_valid) begin
            state <= MAP;
            estimate_slot <= burst_slot;
            estimate_carrier <= burst_carrier;
            estimate_timeslot <= burst_timeslot;
            inverse_read_addr <= MAP_FIRST_WORD + {4'd0, burst_carrier};
            buffer_read_bank <= (burst_slot >= 3'd3);
            case (burst_slot)
              3'd1, 3'd4: window_base <= 9'd229;
              3'd2, 3'd5: window_base <= 9'd389;
              default: window_base <= 9'd69;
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
            observation <= '0;
            term <= '0;
            offset_index <= '0;
            buffer_read_addr <= window_base;
            inverse_read_addr <= {code_row, 3'd0};
          end
        end
        SEARCH, RECOMPUTE, NOISE: begin
          if (go) begin
            observation <= next_observation;
            term <= next_term;
            offset_index <= next_offset;
            buffer_read_addr <= next_buffer_addr;
            inverse_read_addr <= next_inverse_addr;
            if (last_beat) begin
              case (state)
                SEARCH: state <= SEARCH_DRAIN;
                RECOMPUTE: state <= RECOMPUTE_DRAIN;
                default: state <= NOISE_DRAIN;
              endcase
            end
          end
        end
        SEARCH_DRAIN: begin
          if (!in_flight) begin
            state <= RECOMPUTE;
            offset_index <= best_index;
            buffer_read_addr <= window_base + {5'd0, best_index};
            inverse_read_addr <= {code_row, 3'd0};
          end
        end
        RECOMPUTE_DRAIN: begin
          if (!in_flight) begin
            state <= NOISE;
          end
        end
        NOISE_DRAIN: begin
          if (!in_flight) begin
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

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= KIND_MAP;
      stage1_odd <= 1'b0;
      stage1_channel <= 1'b0;
      stage1_negative <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_group_first <= 1'b0;
      stage1_group_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_kind <= KIND_MAP;
      stage2_odd <= 1'b0;
      stage2_channel <= 1'b0;
      stage2_negative <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_group_first <= 1'b0;
      stage2_group_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage3_group_first <= 1'b0;
      stage3_group_last <= 1'b0;
      stage4_done <= 1'b0;
      stage4_group_first <= 1'b0;
      stage4_group_last <= 1'b0;
    end else begin
      stage1_valid <= go;
      stage1_kind <= issue_kind;
      stage1_odd <= observation[0];
      stage1_channel <= issue_channel;
      stage1_negative <= issue_negative;
      stage1_first <= issue_first;
      stage1_last <= issue_last;
      stage1_group_first <= issue_group_first;
      stage1_group_last <= issue_group_last;

      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
      stage2_odd <= stage1_odd;
      stage2_channel <= stage1_channel;
      stage2_negative <= stage1_negative;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_group_first <= stage1_group_first;
      stage2_group_last <= stage1_group_last;

      stage3_valid <= stage2_valid & ((stage2_kind == KIND_TABLE) | (stage2_kind == KIND_UNIT));
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage3_group_first <= stage2_group_first;
      stage3_group_last <= stage2_group_last;

      stage4_done <= stage3_valid & stage3_last;
      stage4_group_first <= stage3_group_first;
      stage4_group_last <= stage3_group_last;
    end
  end

  // operands, while the unit is busy
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (map_return) begin
      code_row <= {map_code, 3'd0} - {3'd0, map_code};
    end
    if (stage2_valid & (stage2_kind == KIND_TRAINING)) begin
      estimate_training <= inverse_read_data[25:0];
    end
    if (stage2_valid & (stage2_kind == KIND_TABLE) & ~stage2_odd) begin
      coefficient_high <= inverse_read_data[31:16];
    end
    sample_operand <= stage2_channel ? channel[0] : buffer_read_data;
    if (stage2_kind == KIND_UNIT) begin
      coefficient <= stage2_negative ? 16'hffff : 16'h0001;
    end else begin
      coefficient <= stage2_odd ? coefficient_high : inverse_read_data[15:0];
    end
  end

  // radix-4 booth digits of the coefficient, shared by the four lanes
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic below;
    if (i == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = coefficient[2 * i - 1];
    end
    assign digit_one[i] = coefficient[2 * i] ^ below;
    assign digit_two[i] = (coefficient[2 * i + 1] & ~coefficient[2 * i] & ~below) | (~coefficient[2 * i + 1] & coefficient[2 * i] & below);
    assign digit_negative[i] = coefficient[2 * i + 1];
  end

  // every row carries its sign as an inverted top bit; the constant
  // -(2^17 + 2^19 + ... + 2^31) this costs sits above the negate bits
  always_comb begin
    booth_correction = 36'hf_5556_0000;
    for (int i = 0; i < 8; i++) begin
      booth_correction[2 * i] = digit_negative[i];
    end
  end

  // multiply-accumulate, one adder tree per lane
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [16:0] sample;
    logic [35:0] start;
    logic [35:0] rows [8];
    assign sample = {sample_operand[16 * k + 15], sample_operand[16 * k +: 16]};
    assign start = stage3_first ? 36'd0 : accumulator[k];

    for (genvar i = 0; i < 8; i++) begin : g_row
      logic [17:0] multiple;
      logic [17:0] signed_row;
      assign multiple = digit_two[i] ? {sample, 1'b0} : (digit_one[i] ? {sample[16], sample} : 18'd0);
      assign signed_row = multiple ^ {18{digit_negative[i]}};
      assign rows[i] = 36'({~signed_row[17], signed_row[16:0]}) << (2 * i);
    end

    always_ff @(posedge accumulator_clk) begin
      accumulator[k] <= start + rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + booth_correction;
    end
  end

  // tap rounding: (sum + 2^16) >> 17 equals ((sum >> 16) + 1) >> 1
  for (genvar k = 0; k < 4; k++) begin : g_result
    logic signed [19:0] rounding;
    logic [15:0] value;
    assign rounding = accumulator[k][35:16] + 20'sd1;
    assign tap_value[k] = saturate({{17{rounding[19]}}, rounding[19:1]});

    // a residual clipped to 16 bits still saturates the noise power, so clipping is exact
    assign value = noise_mode ? saturate(accumulator[k]) : tap_value[k];
    assign magnitude[k] = value[15] ? 16'(-value) : value;
  end

  assign result_load = stage4_done & ~recompute_mode;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int k = 0; k < 4; k++) begin
      result[k] <= magnitude[k];
    end
  end

  // channel taps: shifted in by the recompute pass, rotated once per tap by the noise pass
  assign channel_load = (stage4_done & recompute_mode) | (stage2_valid & stage2_channel);

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_load),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    for (int j = 0; j < 6; j++) begin
      channel[j] <= channel[j + 1];
    end
    if (recompute_mode) begin
      channel[6] <= {tap_value[3], tap_value[2], tap_value[1], tap_value[0]};
    end else begin
      channel[6] <= channel[0];
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_channel
    assign estimate_channel0[32 * j +: 32] = channel[j][31:0];
    assign estimate_channel1[32 * j +: 32] = channel[j][63:32];
  end

  // squares, one lane a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_active <= 1'b0;
      square_step <= '0;
      square_group_first <= 1'b0;
      square_group_last <= 1'b0;
      squared_valid <= 1'b0;
      squared_first <= 1'b0;
      squared_last <= 1'b0;
      compare_pending <= 1'b0;
      compare_index <= '0;
    end else begin
      if (result_load) begin
        square_active <= 1'b1;
        square_step <= '0;
        square_group_first <= stage4_group_first;
        square_group_last <= stage4_group_last;
      end else if (square_active) begin
        square_step <= square_step + 2'd1;
        square_active <= (square_step != 2'd3);
      end
      squared_valid <= square_active;
      squared_first <= square_active & (square_step == 2'd0) & square_group_first;
      squared_last <= square_active & (square_step == 2'd3) & square_group_last;
      compare_pending <= squared_valid & squared_last & search_mode;
      if (state == IDLE) begin
        compare_index <= '0;
      end else if (compare_pending) begin
        compare_index <= compare_index + 4'd1;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    squared <= 31'(square(result[square_step]));
  end

  // energy of an offset, or the noise sum
  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (squared_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= (squared_first ? 37'd0 : total) + {6'd0, squared};
  end

  // the first offset always loads, later ones only when strictly larger,
  // so the lower offset wins a tie
  assign best_load = compare_pending & ((compare_index == 4'd0) | (total > {2'd0, best_energy}));

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_energy <= total[34:0];
    best_index <= compare_index;
  end

  assign estimate_offset = best_index - 4'd4;
  assign estimate_noise = (total[36:29] != 8'd0) ? 16'hffff : total[28:13];

endmodule
