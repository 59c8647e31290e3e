module soft_decision #(
  parameter int BRANCH_METRIC_UNITS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              stage_valid,
  input  logic                              stage_half,
  input  logic [3:0]                        stage_cycle,
  input  logic                              stage_output,
  input  logic                              stage_last,
  input  logic [12*BRANCH_METRIC_UNITS-1:0] metrics,
  input  logic [13:0]                       metric_low,
  input  logic [15:0]                       scale_right,
  input  logic [15:0]                       scale_left,
  output logic                              soft_valid,
  output logic                              soft_half,
  output logic [1:0]                        soft_index,
  output logic                              soft_last,
  output logic [7:0]                        soft_value
);

  localparam int UNITS = BRANCH_METRIC_UNITS;
  localparam int WINDOW_CYCLES = (64 + UNITS - 1) / UNITS;
  localparam bit SPANS = (8 % UNITS) != 0;

  // bits of each state symbol, first bit in [0]; the left half is conjugated
  function automatic logic [2:0] symbol_bits(input logic [2:0] state, input logic half);
    logic [2:0] symbol;
    symbol = half ? 3'(3'd0 - state) : state;
    case (symbol)
      3'd0: symbol_bits = 3'b111;
      3'd1: symbol_bits = 3'b110;
      3'd2: symbol_bits = 3'b010;
      3'd3: symbol_bits = 3'b000;
      3'd4: symbol_bits = 3'b100;
      3'd5: symbol_bits = 3'b101;
      3'd6: symbol_bits = 3'b001;
      default: symbol_bits = 3'b011;
    endcase
  endfunction

  function automatic logic [11:0] lower(input logic [11:0] a, input logic [11:0] b);
    lower = (b < a) ? b : a;
  endfunction

  // unit masks for the coming cycle
  logic [6:0] base;
  logic [6:0] last_index;
  logic [2:0] state_low;
  logic       spans;
  logic [7:0] unit_low;
  logic [7:0] unit_high;

  assign base = 7'(stage_cycle * UNITS);
  assign state_low = base[5:3];
  assign last_index = (base + 7'(UNITS - 1) > 7'd63) ? 7'd63 : base + 7'(UNITS - 1);
  assign spans = SPANS && last_index[5:3] != state_low;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [6:0] index;
      index = base + 7'(k);
      unit_low[k] = (k < UNITS) && (index < 7'd64) && (index[5:3] == state_low);
      unit_high[k] = SPANS && (k < UNITS) && (index < 7'd64) && (index[5:3] != state_low);
    end
  end

  logic       mask_valid;
  logic       mask_half;
  logic       mask_output;
  logic       mask_last;
  logic       mask_first;
  logic       mask_end;
  logic       mask_spans;
  logic       mask_window_end;
  logic [2:0] mask_state;
  logic [7:0] mask_low;
  logic [7:0] mask_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask_half <= stage_half;
    mask_output <= stage_output;
    mask_last <= stage_last;
    mask_first <= stage_cycle == 4'd0;
    mask_end <= spans || 3'(base + 7'(UNITS)) == 3'd0 || stage_cycle == 4'(WINDOW_CYCLES - 1);
    mask_spans <= spans;
    mask_window_end <= stage_cycle == 4'(WINDOW_CYCLES - 1);
    mask_state <= state_low;
    mask_low <= unit_low;
    mask_high <= unit_high;
  end

  // smallest metric of each previous state in this cycle, in two stages
  function automatic logic [1:0][11:0] quarter_minima(input logic [7:0][11:0] leaf);
    logic [3:0][11:0] pair;
    for (int k = 0; k < 4; k++) begin
      pair[k] = lower(leaf[2*k], leaf[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quarter_minima[k] = lower(pair[2*k], pair[2*k+1]);
    end
  endfunction

  logic [7:0][11:0] leaf_low;
  logic [7:0][11:0] leaf_high;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      leaf_low[k] = 12'hfff;
      leaf_high[k] = 12'hfff;
      if (k < UNITS) begin
        if (mask_low[k]) begin
          leaf_low[k] = metrics[12*k +: 12];
        end
        if (mask_high[k]) begin
          leaf_high[k] = metrics[12*k +: 12];
        end
      end
    end
  end

  logic             quad_valid;
  logic             quad_half;
  logic             quad_output;
  logic             quad_last;
  logic             quad_first;
  logic             quad_end;
  logic             quad_spans;
  logic             quad_window_end;
  logic [2:0]       quad_state;
  logic [1:0][11:0] quad_low;
  logic [1:0][11:0] quad_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_half <= mask_half;
    quad_output <= mask_output;
    quad_last <= mask_last;
    quad_first <= mask_first;
    quad_end <= mask_end;
    quad_spans <= mask_spans;
    quad_window_end <= mask_window_end;
    quad_state <= mask_state;
    quad_low <= quarter_minima(leaf_low);
  end

  logic        tree_valid;
  logic        tree_half;
  logic        tree_output;
  logic        tree_last;
  logic        tree_first;
  logic        tree_end;
  logic        tree_spans;
  logic        tree_window_end;
  logic [2:0]  tree_state;
  logic [11:0] tree_low;
  logic [11:0] tree_high;
  logic [13:0] tree_metric_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_half <= quad_half;
    tree_output <= quad_output;
    tree_last <= quad_last;
    tree_first <= quad_first;
    tree_end <= quad_end;
    tree_spans <= quad_spans;
    tree_window_end <= quad_window_end;
    tree_state <= quad_state;
    tree_low <= lower(quad_low[0], quad_low[1]);
  end

  // the path metric arrives with the add-compare-select cycle, one stage later
  // when the metrics pass its routing register
  if (SPANS) begin : high_state
    always_ff @(posedge clk) begin
      quad_high <= quarter_minima(leaf_high);
      tree_high <= lower(quad_high[0], quad_high[1]);
      tree_metric_low <= metric_low;
    end
  end else begin : low_state_only
    logic [13:0] quad_metric_low;

    always_ff @(posedge clk) begin
      quad_metric_low <= metric_low;
      tree_metric_low <= quad_metric_low;
    end

    assign quad_high = '1;
    assign tree_high = 12'hfff;
  end

  // best candidate of each previous state, once all its hypotheses are in
  logic [11:0] running;
  logic [11:0] running_start;
  logic [11:0] running_final;

  assign running_start = tree_first ? 12'hfff : running;
  assign running_final = lower(running_start, tree_low);

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      if (!tree_end) begin
        running <= running_final;
      end else if (tree_spans) begin
        running <= tree_high;
      end else begin
        running <= 12'hfff;
      end
    end
  end

  logic        state_valid;
  logic        state_half;
  logic        state_output;
  logic        state_last;
  logic        state_window_end;
  logic [2:0]  state_index;
  logic [13:0] state_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= tree_valid && tree_end;
    end
  end

  always_ff @(posedge clk) begin
    state_half <= tree_half;
    state_output <= tree_output;
    state_last <= tree_last;
    state_window_end <= tree_window_end;
    state_index <= tree_state;
    state_metric <= tree_metric_low + {2'd0, running_final};
  end

  // smallest candidate with each bit at 1 and at 0
  logic [2:0]       state_bits;
  logic [2:0][13:0] group_one;
  logic [2:0][13:0] group_zero;
  logic [2:0]       zero_seen;

  assign state_bits = symbol_bits(state_index, state_half);

  always_ff @(posedge clk) begin
    if (state_valid) begin
      for (int k = 0; k < 3; k++) begin
        logic [13:0] above_one;
        logic [13:0] above_zero;
        above_one = state_metric - group_one[k];
        above_zero = state_metric - group_zero[k];
        if (state_index == 3'd0) begin
          group_one[k] <= state_metric;
          zero_seen[k] <= 1'b0;
        end else if (state_bits[k]) begin
          if (above_one[13]) begin
            group_one[k] <= state_metric;
          end
        end else begin
          if (!zero_seen[k] || above_zero[13]) begin
            group_zero[k] <= state_metric;
          end
          zero_seen[k] <= 1'b1;
        end
      end
    end
  end

  logic group_done;
  logic group_half;
  logic group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done <= 1'b0;
    end else begin
      group_done <= state_valid && state_window_end && state_output;
    end
  end

  always_ff @(posedge clk) begin
    group_half <= state_half;
    group_last <= state_last;
  end

  // the three differences go through one multiplier in turn
  logic [2:0][13:0] delta;
  logic             serial_active;
  logic [1:0]       serial_index;
  logic             serial_half;
  logic             serial_last;

  always_ff @(posedge clk) begin
    if (group_done) begin
      for (int k = 0; k < 3; k++) begin
        delta[k] <= group_one[k] - group_zero[k];
      end
      serial_half <= group_half;
      serial_last <= group_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_active <= 1'b0;
      serial_index <= 2'd0;
    end else if (group_done) begin
      serial_active <= 1'b1;
      serial_index <= 2'd0;
    end else if (serial_active) begin
      serial_active <= serial_index != 2'd2;
      serial_index <= serial_index + 2'd1;
    end
  end

  logic [13:0] selected;
  logic [15:0] magnitude_scale;
  logic        magnitude_valid;
  logic        magnitude_half;
  logic        magnitude_last;
  logic        magnitude_negative;
  logic [1:0]  magnitude_index;
  logic [13:0] magnitude;

  assign selected = delta[serial_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= serial_active;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_half <= serial_half;
    magnitude_last <= serial_last;
    magnitude_index <= serial_index;
    magnitude_negative <= selected[13];
    magnitude <= selected[13] ? 14'd0 - selected : selected;
    magnitude_scale <= serial_half ? scale_left : scale_right;
  end

  // scaled by the half's own scale, split in two partial products
  logic        product_valid;
  logic        product_half;
  logic        product_last;
  logic        product_negative;
  logic [1:0]  product_index;
  logic [21:0] product_low;
  logic [21:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_half <= magnitude_half;
    product_last <= magnitude_last;
    product_index <= magnitude_index;
    product_negative <= magnitude_negative;
    product_low <= magnitude * magnitude_scale[7:0];
    product_high <= magnitude * magnitude_scale[15:8];
  end

  // round half away from zero and limit to 127
  logic [30:0] product;
  logic [14:0] rounded;
  logic [6:0]  limited;

  assign product = {1'b0, product_high, 8'd0} + {9'd0, product_low} + 31'd32768;
  assign rounded = product[30:16];
  assign limited = (rounded > 15'd127) ? 7'd127 : rounded[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    soft_half <= product_half;
    soft_last <= product_last;
    soft_index <= product_index;
    soft_value <= product_negative ? 8'd0 - {1'b0, limited} : {1'b0, limited};
  end

endmodule
