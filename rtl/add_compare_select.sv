module add_compare_select #(
  parameter int BRANCH_METRIC_UNITS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [2:0]                        start_state_right,
  input  logic [2:0]                        start_state_left,
  input  logic [14:0]                       start_survivor_right,
  input  logic [14:0]                       start_survivor_left,
  input  logic                              read_half,
  input  logic [2:0]                        read_state,
  output logic [14:0]                       read_survivor,
  input  logic                              stage_valid,
  input  logic                              stage_half,
  input  logic [3:0]                        stage_cycle,
  input  logic [3:0]                        route_cycle,
  input  logic [12*BRANCH_METRIC_UNITS-1:0] metrics,
  output logic [13:0]                       metric_low
);

  localparam int UNITS = BRANCH_METRIC_UNITS;
  localparam int WINDOW_CYCLES = (64 + UNITS - 1) / UNITS;
  localparam bit SPANS = (8 % UNITS) != 0;

  logic [1:0][7:0][13:0] path_metric;
  logic [1:0][7:0][14:0] survivor;

  // survivor read for the tail
  always_ff @(posedge clk) begin
    read_survivor <= survivor[read_half][read_state];
  end

  // which unit feeds each new state in the coming cycle
  logic [6:0] base;
  logic [2:0] state_low;
  logic [7:0] take;
  logic [7:0] from_high;
  logic [7:0] first;

  assign base = 7'(stage_cycle * UNITS);
  assign state_low = base[5:3];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [2:0] unit;
      logic [6:0] index;
      unit = 3'(x - base[2:0]);
      index = base + 7'(unit);
      take[x] = (int'(unit) < UNITS) && (index < 7'd64);
      from_high[x] = SPANS && index[5:3] != state_low;
      first[x] = !from_high[x] && state_low == 3'd0;
    end
  end

  logic        lane_active;
  logic        lane_half;
  logic        lane_last;
  logic [2:0]  lane_state;
  logic [7:0]  lane_take;
  logic [7:0]  lane_high;
  logic [7:0]  lane_first;
  logic [11:0] survivor_low;
  logic [11:0] survivor_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
    end else begin
      lane_active <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_half <= stage_half;
    lane_last <= stage_cycle == 4'(WINDOW_CYCLES - 1);
    lane_state <= state_low;
    lane_take <= take;
    lane_first <= first;
    metric_low <= path_metric[stage_half][state_low];
    survivor_low <= survivor[stage_half][state_low][11:0];
  end

  // a cycle holds metrics of two previous states only when the units do not divide 8,
  // and then each lane gets its own previous path metric here
  logic [7:0][13:0] lane_previous;

  if (SPANS) begin : high_state
    logic [13:0] metric_high;

    assign metric_high = path_metric[stage_half][3'(state_low + 3'd1)];

    always_ff @(posedge clk) begin
      lane_high <= from_high;
      survivor_high <= survivor[stage_half][3'(state_low + 3'd1)][11:0];
      for (int x = 0; x < 8; x++) begin
        lane_previous[x] <= from_high[x] ? metric_high : path_metric[stage_half][state_low];
      end
    end
  end else begin : low_state_only
    assign lane_high = 8'd0;
    assign survivor_high = 12'd0;
    assign lane_previous = {8{metric_low}};
  end

  // metrics in new-state order; with units that do not divide 8 they pass a
  // register on the way, which keeps the crossbar out of the compare cycle
  logic [7:0][11:0] lane_metric;

  function automatic logic [7:0][11:0] route(input logic [12*UNITS-1:0] unit_metrics, input logic [2:0] rotation);
    for (int x = 0; x < 8; x++) begin
      logic [2:0] unit;
      unit = 3'(x - rotation);
      route[x] = 12'd0;
      for (int k = 0; k < UNITS; k++) begin
        if (unit == 3'(k)) begin
          route[x] = unit_metrics[12*k +: 12];
        end
      end
    end
  endfunction

  if (SPANS) begin : routed
    logic [6:0] route_base;
    logic [2:0] route_rotation;

    assign route_base = 7'(route_cycle * UNITS);

    always_ff @(posedge clk) begin
      route_rotation <= route_base[2:0];
      lane_metric <= route(metrics, route_rotation);
    end
  end else begin : direct
    logic [2:0] route_rotation;

    always_ff @(posedge clk) begin
      route_rotation <= base[2:0];
    end

    assign lane_metric = route(metrics, route_rotation);
  end

  // one previous state a cycle for every new state, lower state kept on a tie
  logic [7:0][13:0] best_metric;
  logic [7:0][14:0] best_survivor;
  logic [7:0][13:0] next_metric;
  logic [7:0][14:0] next_survivor;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [13:0] candidate;
      logic [13:0] difference;
      candidate = lane_previous[x] + {2'd0, lane_metric[x]};
      // one three-input sum, so the compare does not wait for the candidate
      difference = lane_previous[x] + {2'd0, lane_metric[x]} + ~best_metric[x] + 14'd1;
      if (lane_active && lane_take[x] && (lane_first[x] || difference[13])) begin
        next_metric[x] = candidate;
        if (lane_high[x]) begin
          next_survivor[x] = {survivor_high, 3'(lane_state + 3'd1)};
        end else begin
          next_survivor[x] = {survivor_low, lane_state};
        end
      end else begin
        next_metric[x] = best_metric[x];
        next_survivor[x] = best_survivor[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    best_metric <= next_metric;
    best_survivor <= next_survivor;
  end

  // start state and commit at the end of a window
  always_ff @(posedge clk) begin
    // the other seven states start 4096 behind, so the first step always leaves the start state
    if (start) begin
      for (int s = 0; s < 8; s++) begin
        path_metric[0][s] <= (3'(s) == start_state_right) ? 14'd0 : 14'd4096;
        path_metric[1][s] <= (3'(s) == start_state_left) ? 14'd0 : 14'd4096;
        survivor[0][s] <= start_survivor_right;
        survivor[1][s] <= start_survivor_left;
      end
    end else if (lane_active && lane_last) begin
      path_metric[lane_half] <= next_metric;
      survivor[lane_half] <= next_survivor;
    end
  end

endmodule
