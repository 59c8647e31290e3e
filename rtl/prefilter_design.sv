module prefilter_design (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         estimate_valid,
  output logic         estimate_ready,
  input  logic [2:0]   estimate_slot,
  input  logic [4:0]   estimate_carrier,
  input  logic [2:0]   estimate_timeslot,
  input  logic [25:0]  estimate_training,
  input  logic [3:0]   estimate_offset,
  input  logic [223:0] estimate_channel0,
  input  logic [223:0] estimate_channel1,
  input  logic [15:0]  estimate_noise,

  output logic         record_valid,
  output logic         record_half,
  input  logic         record_taken,
  output logic [383:0] record_coefficients,
  output logic [195:0] record_channel,
  output logic [5:0]   record_shift,
  output logic [15:0]  record_scale,
  output logic [25:0]  record_training,
  output logic [2:0]   record_slot,
  output logic [4:0]   record_carrier,
  output logic [2:0]   record_timeslot,
  output logic [3:0]   record_offset,
  output logic         design_busy
);

  localparam int ORDER = 8;
  localparam int TAPS = 7;
  localparam int FILTER_TAPS = 12;
  localparam int COEFFICIENTS = 2 * FILTER_TAPS;
  localparam logic signed [17:0] UNIT = 18'sd32768;

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_PHI0,
    ST_NORM_WAIT,
    ST_NORM_SHIFT,
    ST_NORM,
    ST_PHI,
    ST_NUM,
    ST_NUM_WAIT,
    ST_DIVIDE_START,
    ST_DIVIDE,
    ST_UPDATE,
    ST_ERROR_WAIT,
    ST_ERROR,
    ST_GA_WAIT,
    ST_GA,
    ST_SQUARE_WAIT,
    ST_SQUARE,
    ST_EXPONENT_WAIT,
    ST_EXPONENT,
    ST_HALF_WAIT,
    ST_HALF,
    ST_ENERGY_WAIT,
    ST_ENERGY,
    ST_PRODUCT_WAIT,
    ST_PRODUCT,
    ST_G,
    ST_FINISH
  } state_t;

  typedef enum logic [1:0] {
    KIND_A,
    KIND_B
  } kind_t;

  typedef enum logic [1:0] {
    FORM_XY,
    FORM_XCY,
    FORM_CXY
  } form_t;

  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_NUM,
    DEST_RAW,
    DEST_NORM,
    DEST_PHI,
    DEST_A,
    DEST_ERROR,
    DEST_GA,
    DEST_ENERGY,
    DEST_COEFFICIENT,
    DEST_G,
    DEST_M
  } dest_t;

  typedef enum logic [2:0] {
    SCALE_IDLE,
    SCALE_NORMALIZE,
    SCALE_START,
    SCALE_DIVIDE,
    SCALE_DONE
  } scale_state_t;

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int position = 0; position < 40; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  // clock gate
  logic datapath_enable;
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  state_t state;
  logic   accept;

  assign estimate_ready = (state == ST_IDLE);
  assign accept = estimate_valid & estimate_ready;
  assign datapath_enable = (state != ST_IDLE) | estimate_valid;
  assign design_busy = (state != ST_IDLE) | record_valid;

  // captured estimate
  logic signed [15:0] h_re [14];
  logic signed [15:0] h_im [14];
  logic        [15:0] noise;
  logic               estimate_clk;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 14; index++) begin
        h_re[index] <= '0;
        h_im[index] <= '0;
      end
      noise <= '0;
      record_training <= '0;
      record_slot <= '0;
      record_carrier <= '0;
      record_timeslot <= '0;
      record_offset <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        h_re[tap] <= estimate_channel0[32*tap +: 16];
        h_im[tap] <= estimate_channel0[32*tap+16 +: 16];
        h_re[TAPS+tap] <= estimate_channel1[32*tap +: 16];
        h_im[TAPS+tap] <= estimate_channel1[32*tap+16 +: 16];
      end
      noise <= estimate_noise;
      record_training <= estimate_training;
      record_slot <= estimate_slot;
      record_carrier <= estimate_carrier;
      record_timeslot <= estimate_timeslot;
      record_offset <= estimate_offset;
    end
  end

  // working registers
  logic signed [17:0] phi_re [TAPS];
  logic signed [17:0] phi_im [1:TAPS-1];
  logic signed [17:0] loaded;
  logic signed [17:0] a_re [1:ORDER];
  logic signed [17:0] a_im [1:ORDER];
  logic        [39:0] error;
  logic        [39:0] energy;
  logic        [4:0]  phi_shift;
  logic signed [4:0]  channel_shift;
  logic        [4:0]  exponent;
  logic               half;
  logic        [15:0] coefficient_stage [COEFFICIENTS];
  logic        [35:0] channel_stage [TAPS];

  // issue counters
  logic [3:0] outer;
  logic       branch;
  logic [3:0] term;
  logic [1:0] step;

  // pipeline: operands, products, their sum, accumulators, shift and limit,
  // then write back; data registers load every cycle, and the valid flags beside them
  // say which values count
  logic               valid1;
  kind_t              kind1;
  logic               first1;
  logic               last1;
  dest_t              dest1;
  logic [3:0]         index1;
  logic signed [17:0] m1a;
  logic        [26:0] digits1;
  logic signed [17:0] m2a;
  logic        [26:0] digits2;

  logic               valid2;
  kind_t              kind2;
  logic               first2;
  logic               last2;
  dest_t              dest2;
  logic [3:0]         index2;

  logic               pair_valid;
  kind_t              pair_kind;
  logic               pair_first;
  logic               pair_last;
  dest_t              pair_dest;
  logic [3:0]         pair_index;
  logic [4:0]         pair_round_shift;
  logic               pair_round_enable;
  logic signed [39:0] pair_total;

  logic               valid3;
  dest_t              dest3;
  logic [3:0]         index3;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;


  logic               write_valid;
  dest_t              write_dest;
  logic [3:0]         write_index;
  logic signed [39:0] write_re;
  logic signed [17:0] write_im;

  logic pipeline_empty;

  assign pipeline_empty = ~(valid1 | valid2 | pair_valid | valid3 | write_valid);

  // term bounds of the current state
  logic [3:0] order;
  logic [3:0] term_low;
  logic [3:0] term_high;
  logic [3:0] update_index;
  logic [3:0] half_tap;
  logic [3:0] last_outer;

  assign order = outer;

  always_comb begin
    half_tap = outer;
    update_index = term[0] ? 4'(order - 1 - (term >> 1)) : 4'(1 + (term >> 1));
    term_low = '0;
    term_high = '0;
    last_outer = '0;
    case (state)
      ST_PHI0: begin
        term_high = 4'(TAPS - 1);
      end
      ST_PHI: begin
        term_high = 4'(TAPS - 1 - outer);
        last_outer = 4'(TAPS - 1);
      end
      ST_NUM: begin
        term_low = (order > 4'd6) ? 4'(order - 6) : 4'd0;
        term_high = 4'(order - 1);
      end
      ST_UPDATE: begin
        term_high = 4'(order - 2);
      end
      ST_ERROR: begin
        term_high = (order > 4'd6) ? 4'd6 : order;
      end
      ST_GA, ST_G: begin
        term_high = 4'(TAPS - 1 - outer);
        last_outer = 4'(TAPS - 1);
      end
      ST_HALF: begin
        term_low = (half_tap > 4'd6) ? 4'(half_tap - 6) : 4'd0;
        term_high = (half_tap > 4'(ORDER)) ? 4'(ORDER) : half_tap;
        last_outer = 4'(FILTER_TAPS - 1);
      end
      default: begin
      end
    endcase
  end

  // operand selection: every state names its sources and indices, and each
  // register file is read once per port
  typedef enum logic [2:0] {
    X_H,
    X_A,
    X_UNIT,
    X_STAGE,
    X_COEFFICIENT,
    X_NOISE
  } x_source_t;

  typedef enum logic [2:0] {
    Y_H,
    Y_PHI,
    Y_LOADED,
    Y_A,
    Y_STAGE,
    Y_COEFFICIENT,
    Y_ENERGY
  } y_source_t;

  logic               issue;
  kind_t              issue_kind;
  form_t              issue_form;
  logic               issue_first;
  logic               issue_last;
  logic               term_last;
  dest_t              issue_dest;
  logic [3:0]         issue_index;
  x_source_t          x_source;
  y_source_t          y_source;
  logic [3:0]         x_h_index;
  logic [3:0]         y_h_index;
  logic [3:0]         x_a_index;
  logic [3:0]         y_a_index;
  logic [2:0]         y_phi_index;
  logic [2:0]         tap_index;
  logic signed [17:0] x_re;
  logic signed [17:0] x_im;
  logic signed [17:0] y_re;
  logic signed [17:0] y_im;

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_A;
    issue_form = FORM_XY;
    issue_first = 1'b0;
    issue_last = 1'b0;
    term_last = 1'b0;
    issue_dest = DEST_NONE;
    issue_index = '0;
    x_source = X_UNIT;
    y_source = Y_H;
    x_h_index = '0;
    y_h_index = '0;
    x_a_index = term;
    y_a_index = '0;
    y_phi_index = '0;
    tap_index = '0;

    case (state)
      ST_PHI0: begin
        issue = 1'b1;
        issue_form = FORM_XCY;
        x_source = X_H;
        y_source = Y_H;
        x_h_index = branch ? 4'(TAPS + term) : term;
        y_h_index = x_h_index;
        issue_first = ~branch & (term == 4'd0);
        term_last = 1'b1;
        issue_last = branch & (term == term_high);
        issue_dest = DEST_RAW;
      end

      ST_PHI: begin
        issue = 1'b1;
        if (step[0]) begin
          issue_kind = KIND_B;
        end
        issue_form = FORM_XCY;
        x_source = X_H;
        y_source = Y_H;
        y_h_index = branch ? 4'(TAPS + term) : term;
        x_h_index = 4'(y_h_index + outer);
        issue_first = ~branch & (term == 4'd0);
        term_last = step[0];
        issue_last = branch & (term == term_high) & step[0];
        issue_dest = DEST_PHI;
        issue_index = outer;
      end

      ST_NUM: begin
        issue = 1'b1;
        if (term != 4'd0) begin
          x_source = X_A;
        end
        if (step[0]) begin
          issue_kind = KIND_B;
        end
        y_source = Y_PHI;
        y_phi_index = 3'(order - term);
        issue_first = (term == term_low);
        term_last = step[0];
        issue_last = (term == term_high) & term_last;
        issue_dest = DEST_NUM;
      end

      ST_UPDATE: begin
        issue = 1'b1;
        y_source = Y_A;
        if (step[0]) begin
          issue_kind = KIND_B;
        end
        // updates run in pairs (i, order - i), and the product terms come
        // first, so that the second of a pair reads a[i] before the first
        // writes it back
        if (step[1]) begin
          y_a_index = update_index;
        end else begin
          issue_form = FORM_XCY;
          x_source = X_A;
          x_a_index = order;
          y_a_index = 4'(order - update_index);
        end
        issue_first = ~step[1];
        term_last = (step == 2'd3);
        issue_last = term_last;
        issue_dest = DEST_A;
        issue_index = update_index;
      end

      ST_ERROR: begin
        issue = 1'b1;
        issue_form = FORM_XCY;
        if (term == 4'd0) begin
          y_source = Y_LOADED;
        end else begin
          x_source = X_A;
          y_source = Y_PHI;
          y_phi_index = term[2:0];
        end
        issue_first = (term == 4'd0);
        term_last = 1'b1;
        issue_last = (term == term_high);
        issue_dest = DEST_ERROR;
      end

      ST_GA, ST_G: begin
        issue = 1'b1;
        issue_form = FORM_CXY;
        if (term != 4'd0) begin
          x_source = X_A;
        end
        if (step[0]) begin
          issue_kind = KIND_B;
        end
        y_source = Y_PHI;
        y_phi_index = 3'(outer + term);
        issue_first = (term == 4'd0);
        term_last = step[0];
        issue_last = (term == term_high) & term_last;
        if (state == ST_GA) begin
          issue_dest = DEST_GA;
        end else begin
          issue_dest = DEST_G;
        end
      end

      ST_SQUARE: begin
        issue = 1'b1;
        issue_form = FORM_XCY;
        x_source = X_STAGE;
        y_source = Y_STAGE;
        issue_first = (outer == 4'd0);
        term_last = 1'b1;
        issue_last = (outer == 4'(TAPS - 1));
        issue_dest = DEST_ENERGY;
      end

      ST_ENERGY: begin
        issue = 1'b1;
        issue_form = FORM_XCY;
        x_source = X_COEFFICIENT;
        y_source = Y_COEFFICIENT;
        issue_first = ~branch & (outer == 4'd0);
        term_last = 1'b1;
        issue_last = branch & (outer == 4'(FILTER_TAPS - 1));
      end

      ST_HALF: begin
        issue = 1'b1;
        if (half) begin
          issue_form = FORM_XCY;
          tap_index = 3'(6 - (half_tap - term));
        end else begin
          tap_index = 3'(half_tap - term);
        end
        if (term != 4'd0) begin
          x_source = X_A;
        end
        if (step[0]) begin
          issue_kind = KIND_B;
        end
        y_source = Y_H;
        y_h_index = branch ? 4'(TAPS + tap_index) : 4'(tap_index);
        issue_first = (term == term_low);
        term_last = step[0];
        issue_last = (term == term_high) & term_last;
        issue_dest = DEST_COEFFICIENT;
      end

      ST_PRODUCT: begin
        issue = 1'b1;
        x_source = X_NOISE;
        y_source = Y_ENERGY;
        issue_first = 1'b1;
        term_last = 1'b1;
        issue_last = 1'b1;
        issue_dest = DEST_M;
      end

      default: begin
      end
    endcase
  end

  logic signed [15:0] x_h_re;
  logic signed [15:0] x_h_im;
  logic signed [15:0] y_h_re;
  logic signed [15:0] y_h_im;
  logic signed [17:0] x_a_re;
  logic signed [17:0] x_a_im;
  logic signed [17:0] y_a_re;
  logic signed [17:0] y_a_im;
  logic signed [17:0] y_phi_re;
  logic signed [17:0] y_phi_im;

  assign x_h_re = h_re[x_h_index];
  assign x_h_im = h_im[x_h_index];
  assign y_h_re = h_re[y_h_index];
  assign y_h_im = h_im[y_h_index];
  assign x_a_re = a_re[x_a_index];
  assign x_a_im = a_im[x_a_index];
  assign y_a_re = a_re[y_a_index];
  assign y_a_im = a_im[y_a_index];
  assign y_phi_re = phi_re[y_phi_index];
  assign y_phi_im = (y_phi_index == 3'd0) ? 18'sd0 : phi_im[y_phi_index];

  always_comb begin
    case (x_source)
      X_H: begin
        x_re = 18'(x_h_re);
        x_im = 18'(x_h_im);
      end
      X_A: begin
        x_re = x_a_re;
        x_im = x_a_im;
      end
      X_COEFFICIENT: begin
        x_re = 18'(signed'(coefficient_stage[0][7:0]));
        x_im = 18'(signed'(coefficient_stage[0][15:8]));
      end
      X_STAGE: begin
        x_re = channel_stage[0][17:0];
        x_im = channel_stage[0][35:18];
      end
      X_NOISE: begin
        x_re = 18'(noise);
        x_im = '0;
      end
      default: begin
        x_re = UNIT;
        x_im = '0;
      end
    endcase
    case (y_source)
      Y_PHI: begin
        y_re = y_phi_re;
        y_im = y_phi_im;
      end
      Y_LOADED: begin
        y_re = loaded;
        y_im = '0;
      end
      Y_A: begin
        y_re = y_a_re;
        y_im = y_a_im;
      end
      Y_STAGE: begin
        y_re = channel_stage[0][17:0];
        y_im = channel_stage[0][35:18];
      end
      Y_COEFFICIENT: begin
        y_re = 18'(signed'(coefficient_stage[0][7:0]));
        y_im = 18'(signed'(coefficient_stage[0][15:8]));
      end
      // the coefficient energy stays in the accumulator until its product
      Y_ENERGY: begin
        y_re = 18'(acc_re >>> 3);
        y_im = '0;
      end
      default: begin
        y_re = 18'(y_h_re);
        y_im = 18'(y_h_im);
      end
    endcase
  end

  // divider, shared by both parts of each reflection coefficient and the
  // soft-bit scale; a numerator at or above the error limit saturates the
  // reflection coefficient anyway, so it is cut to the divider's width
  logic               divide_start;
  logic        [33:0] divide_numerator;
  logic        [33:0] divide_denominator;
  logic               divide_done;
  logic        [16:0] quotient;
  logic               lane;
  logic signed [39:0] numerator;
  logic        [33:0] magnitude;
  logic               saturated;

  fraction_divider #(.WIDTH(34)) u_divider (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // soft-bit scale
  scale_state_t scale_state;
  logic [32:0]  scale_value;
  logic [5:0]   scale_zeros;
  logic [4:0]   scale_count;
  logic         scale_zero;
  logic signed [7:0] scale_right;

  // the accumulators hold the numerator from its last term until the update
  assign numerator = lane ? acc_im : acc_re;
  assign magnitude = numerator[39] ? 34'(-numerator) : 34'(numerator);

  // |numerator| >= 2^34, found beside the negation rather than after it
  assign saturated = numerator[39] ? ((numerator[39:34] != 6'b111111) | (numerator[33:0] == 34'd0)) : (numerator[39:34] != 6'd0);

  always_comb begin
    divide_start = (state == ST_DIVIDE_START);
    divide_numerator = saturated ? 34'h3_FFFF_FFFF : magnitude;
    divide_denominator = error[33:0];
    if (scale_state == SCALE_START) begin
      divide_start = 1'b1;
      divide_numerator = 34'h1_0000_0000;
    end
    if (scale_state == SCALE_START || scale_state == SCALE_DIVIDE) begin
      divide_denominator = 34'(scale_value);
    end
  end

  // reflection coefficient, saturated inside the unit circle
  logic signed [17:0] reflection;
  logic [15:0]        size;

  assign size = quotient[16] ? 16'd32767 : quotient[16:1];
  assign reflection = numerator[39] ? 18'(size) : -18'(size);

  // issue control
  logic       term_done;
  logic       outer_done;
  logic [3:0] next_term_low;

  assign term_done = (term == term_high);
  assign outer_done = (outer == last_outer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      outer <= '0;
      branch <= 1'b0;
      term <= '0;
      step <= '0;
      half <= 1'b0;
      record_valid <= 1'b0;
      record_half <= 1'b0;
      lane <= 1'b0;
    end else begin
      if (record_taken) begin
        record_valid <= 1'b0;
      end

      if (issue) begin
        if (!term_last) begin
          step <= step + 2'd1;
        end else begin
          step <= '0;
        end
      end

      case (state)
        ST_IDLE: begin
          if (accept) begin
            state <= ST_PHI0;
            branch <= 1'b0;
            term <= '0;
            step <= '0;
          end
        end

        ST_PHI0: begin
          if (term_done) begin
            term <= '0;
            branch <= ~branch;
            if (branch) begin
              state <= ST_NORM_WAIT;
            end
          end else begin
            term <= term + 4'd1;
          end
        end

        ST_NORM_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_NORM_SHIFT;
          end
        end

        ST_NORM_SHIFT: begin
          state <= ST_NORM;
        end

        ST_NORM: begin
          state <= ST_PHI;
          outer <= 4'd1;
          branch <= 1'b0;
          term <= '0;
        end

        ST_PHI: begin
          if (term_last) begin
            if (term_done) begin
              term <= '0;
              branch <= ~branch;
              if (branch) begin
                outer <= outer + 4'd1;
                if (outer_done) begin
                  state <= ST_ERROR_WAIT;
                  outer <= 4'd0;
                end
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_NUM: begin
          if (term_last) begin
            if (term_done) begin
              state <= ST_NUM_WAIT;
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_NUM_WAIT: begin
          if (valid3 && dest3 == DEST_NUM) begin
            state <= ST_DIVIDE_START;
            lane <= 1'b0;
          end
        end

        ST_DIVIDE_START: begin
          state <= ST_DIVIDE;
        end

        ST_DIVIDE: begin
          if (divide_done & ~lane) begin
            state <= ST_DIVIDE_START;
            lane <= 1'b1;
          end
          if (divide_done & lane) begin
            term <= '0;
            if (order == 4'd1) begin
              state <= ST_ERROR_WAIT;
            end else begin
              state <= ST_UPDATE;
            end
          end
        end

        ST_UPDATE: begin
          if (term_last) begin
            if (term_done) begin
              state <= ST_ERROR_WAIT;
              term <= '0;
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_ERROR_WAIT: begin
          term <= '0;
          if (pipeline_empty) begin
            if (outer == 4'd0) begin
              state <= ST_NUM;
              outer <= 4'd1;
            end else begin
              state <= ST_ERROR;
            end
          end
        end

        ST_ERROR: begin
          if (term_done) begin
            term <= '0;
            if (order == 4'(ORDER)) begin
              state <= ST_GA_WAIT;
              outer <= '0;
            end else begin
              state <= ST_NUM;
              outer <= outer + 4'd1;
              term <= (outer >= 4'd6) ? 4'(outer - 5) : 4'd0;
            end
          end else begin
            term <= term + 4'd1;
          end
        end

        ST_GA_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_GA;
          end
        end

        ST_GA: begin
          if (term_last) begin
            if (term_done) begin
              term <= '0;
              outer <= outer + 4'd1;
              if (outer_done) begin
                state <= ST_SQUARE_WAIT;
                outer <= '0;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_SQUARE_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_SQUARE;
          end
        end

        ST_SQUARE: begin
          outer <= outer + 4'd1;
          if (outer == 4'(TAPS - 1)) begin
            state <= ST_EXPONENT_WAIT;
            outer <= '0;
          end
        end

        ST_EXPONENT_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_EXPONENT;
          end
        end

        ST_EXPONENT: begin
          state <= ST_HALF_WAIT;
          half <= 1'b0;
        end

        ST_HALF_WAIT: begin
          if (!record_valid) begin
            state <= ST_HALF;
            outer <= '0;
            branch <= 1'b0;
            term <= next_term_low;
          end
        end

        ST_HALF: begin
          if (term_last) begin
            if (term_done) begin
              if (outer_done) begin
                outer <= '0;
                branch <= ~branch;
                if (branch) begin
                  state <= ST_ENERGY_WAIT;
                end
                term <= next_term_low;
              end else begin
                outer <= outer + 4'd1;
                term <= next_term_low;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_ENERGY_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_ENERGY;
          end
        end

        ST_ENERGY: begin
          outer <= outer + 4'd1;
          if (outer == 4'(FILTER_TAPS - 1)) begin
            outer <= '0;
            branch <= ~branch;
            if (branch) begin
              state <= ST_PRODUCT_WAIT;
            end
          end
        end

        ST_PRODUCT_WAIT: begin
          if (pipeline_empty) begin
            state <= ST_PRODUCT;
          end
        end

        ST_PRODUCT: begin
          outer <= '0;
          term <= '0;
          if (half) begin
            state <= ST_FINISH;
          end else begin
            state <= ST_G;
          end
        end

        ST_G: begin
          if (term_last) begin
            if (term_done) begin
              term <= '0;
              outer <= outer + 4'd1;
              if (outer_done) begin
                state <= ST_FINISH;
              end
            end else begin
              term <= term + 4'd1;
            end
          end
        end

        ST_FINISH: begin
          if (pipeline_empty & (scale_state == SCALE_DONE)) begin
            record_valid <= 1'b1;
            record_half <= half;
            if (half) begin
              state <= ST_IDLE;
            end else begin
              state <= ST_HALF_WAIT;
              half <= 1'b1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // first term of the next filter tap in the half phase
  logic [3:0] next_tap;
  logic [3:0] next_position;

  always_comb begin
    if (state == ST_HALF_WAIT) begin
      next_tap = '0;
    end else if (outer_done) begin
      next_tap = '0;
    end else begin
      next_tap = 4'(outer + 1);
    end
    next_position = next_tap;
    next_term_low = (next_position > 4'd6) ? 4'(next_position - 6) : 4'd0;
  end

  // stage 1: operands, with b already in radix-4 Booth digits; a negated
  // product flips the sign of every digit
  function automatic logic [26:0] booth_digits(input logic signed [17:0] value, input logic negate);
    logic [18:0] bits;
    logic [2:0]  code;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  minus;
    bits = {value, 1'b0};
    for (int group = 0; group < 9; group++) begin
      code = bits[2*group +: 3];
      one[group] = code[0] ^ code[1];
      two[group] = (code == 3'b011) | (code == 3'b100);
      minus[group] = (code[2] & ~(code[1] & code[0])) ^ (negate & (one[group] | two[group]));
    end
    return {minus, two, one};
  endfunction

  logic        negate_first;
  logic        negate_second;
  logic [17:0] b_first;
  logic [17:0] b_second;

  always_comb begin
    negate_first = (issue_kind == KIND_B) & (issue_form == FORM_XCY);
    negate_second = ((issue_kind == KIND_A) & (issue_form == FORM_XY)) | ((issue_kind == KIND_B) & (issue_form == FORM_CXY));
    if (issue_kind == KIND_B) begin
      b_first = y_im;
      b_second = y_re;
    end else begin
      b_first = y_re;
      b_second = y_im;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      kind1 <= KIND_A;
      first1 <= 1'b0;
      last1 <= 1'b0;
      dest1 <= DEST_NONE;
      index1 <= '0;
      m1a <= '0;
      digits1 <= '0;
      m2a <= '0;
      digits2 <= '0;
    end else begin
      valid1 <= issue;
      kind1 <= issue_kind;
      first1 <= issue_first;
      last1 <= issue_last;
      dest1 <= issue_dest;
      index1 <= issue_index;
      m1a <= x_re;
      m2a <= x_im;
      digits1 <= booth_digits(b_first, negate_first);
      digits2 <= booth_digits(b_second, negate_second);
    end
  end

  // stage 2: each product in two parts, digits 0 to 4 and 5 to 8 of b, so
  // that a part sums only five rows. Each row is written as {~sign, low
  // bits}, which is its value plus 2^18, and the part then subtracts the
  // sum of those offsets as one constant.
  function automatic logic [27:0] booth_part(input logic signed [17:0] x, input logic [26:0] digits, input int first, input int count);
    logic [27:0] total;
    logic [27:0] offsets;
    logic [18:0] selected;
    total = '0;
    offsets = '0;
    for (int group = first; group < first + count; group++) begin
      selected = (digits[group] ? {x[17], x} : (digits[9+group] ? {x, 1'b0} : 19'd0)) ^ {19{digits[18+group]}};
      total = total + (28'({~selected[18], selected[17:0]}) << (2 * (group - first)));
      total = total + (28'(digits[18+group]) << (2 * (group - first)));
      offsets = offsets + (28'(1) << (18 + 2 * (group - first)));
    end
    return total - offsets;
  endfunction

  // rounding position of the destination, registered beside the products
  logic [4:0] round_shift;
  logic       round_enable;
  logic [4:0] round_shift2;
  logic       round_enable2;

  always_comb begin
    round_enable = 1'b1;
    case (dest1)
      DEST_A, DEST_GA: begin
        round_shift = 5'd14;
      end
      DEST_G: begin
        round_shift = 5'(5'sd14 + channel_shift);
      end
      DEST_COEFFICIENT: begin
        round_shift = 5'(exponent - 5'd1);
        round_enable = (exponent != 5'd0);
      end
      default: begin
        round_shift = '0;
        round_enable = 1'b0;
      end
    endcase
  end

  logic signed [27:0] low1;
  logic signed [25:0] high1;
  logic signed [27:0] low2;
  logic signed [25:0] high2;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      kind2 <= KIND_A;
      first2 <= 1'b0;
      last2 <= 1'b0;
      dest2 <= DEST_NONE;
      index2 <= '0;
      low1 <= '0;
      high1 <= '0;
      low2 <= '0;
      high2 <= '0;
      round_shift2 <= '0;
      round_enable2 <= 1'b0;
    end else begin
      round_shift2 <= round_shift;
      round_enable2 <= round_enable;
      valid2 <= valid1;
      kind2 <= kind1;
      first2 <= first1;
      last2 <= last1;
      dest2 <= dest1;
      index2 <= index1;
      low1 <= signed'(booth_part(m1a, digits1, 0, 5));
      high1 <= signed'(26'(booth_part(m1a, digits1, 5, 4)));
      low2 <= signed'(booth_part(m2a, digits2, 0, 5));
      high2 <= signed'(26'(booth_part(m2a, digits2, 5, 4)));
    end
  end

  // stage 3: both products of the cycle summed
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_kind <= KIND_A;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_dest <= DEST_NONE;
      pair_index <= '0;
      pair_round_shift <= '0;
      pair_round_enable <= 1'b0;
      pair_total <= '0;
    end else begin
      pair_valid <= valid2;
      pair_kind <= kind2;
      pair_first <= first2;
      pair_last <= last2;
      pair_dest <= dest2;
      pair_index <= index2;
      pair_round_shift <= round_shift2;
      pair_round_enable <= round_enable2;
      pair_total <= 40'(low1) + (40'(high1) <<< 10) + 40'(low2) + (40'(high2) <<< 10);
    end
  end

  // stage 4: accumulators; the first term of a sum starts from the
  // rounding constant of its destination, so that the shift below rounds
  logic signed [39:0] base;
  logic signed [39:0] sum;
  logic [4:0]         shift2;
  logic [4:0]         shift3;
  logic signed [39:0] rounding;

  always_comb begin
    rounding = pair_round_enable ? (40'sd1 <<< pair_round_shift) : 40'sd0;
    if (pair_first) begin
      base = rounding;
    end else if (pair_kind == KIND_B) begin
      base = acc_im;
    end else begin
      base = acc_re;
    end
    sum = base + pair_total;
  end

  logic acc_re_clk;
  logic acc_im_clk;

  clock_gate u_acc_re_gate (
    .clk         (clk),
    .enable      (pair_valid & (pair_kind == KIND_A)),
    .test_enable (scan_en),
    .gated_clk   (acc_re_clk)
  );

  clock_gate u_acc_im_gate (
    .clk         (clk),
    .enable      (pair_valid & (pair_kind == KIND_B)),
    .test_enable (scan_en),
    .gated_clk   (acc_im_clk)
  );

  always_ff @(posedge acc_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
    end else begin
      acc_re <= sum;
    end
  end

  always_ff @(posedge acc_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_im <= '0;
    end else begin
      acc_im <= sum;
    end
  end

  always_comb begin
    case (pair_dest)
      DEST_PHI: begin
        shift2 = phi_shift;
      end
      DEST_A, DEST_GA: begin
        shift2 = 5'd15;
      end
      DEST_G: begin
        shift2 = 5'(5'sd15 + channel_shift);
      end
      DEST_COEFFICIENT: begin
        shift2 = exponent;
      end
      default: begin
        shift2 = '0;
      end
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      dest3 <= DEST_NONE;
      index3 <= '0;
      shift3 <= '0;
    end else begin
      valid3 <= pair_valid & pair_last;
      dest3 <= pair_dest;
      index3 <= pair_index;
      shift3 <= shift2;
    end
  end

  // stage 5: shift and limit
  logic               norm_inject;
  dest_t              shift_dest;
  logic signed [39:0] shift_in_re;
  logic signed [39:0] shift_in_im;
  logic [4:0]         shift_amount;
  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;
  logic signed [39:0] limited_re;
  logic signed [39:0] limited_im;

  // the normalization enters here, in the cycle after ST_NORM_SHIFT
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_inject <= 1'b0;
    end else begin
      norm_inject <= (state == ST_NORM_SHIFT);
    end
  end

  function automatic logic signed [39:0] saturate18(input logic signed [39:0] value);
    if (value[39:17] != {23{value[39]}}) begin
      return value[39] ? -40'sd131072 : 40'sd131071;
    end
    return value;
  endfunction

  // symmetric limit at 2^bits - 1
  function automatic logic signed [39:0] limit_symmetric(input logic signed [39:0] value, input int bits);
    logic signed [39:0] top;
    top = (40'sd1 <<< bits) - 40'sd1;
    if (!value[39] && (value >>> bits) != 40'sd0) begin
      return top;
    end
    if (value[39] && (((value >>> bits) != -40'sd1) || ((value & top) == 40'sd0))) begin
      return -top;
    end
    return value;
  endfunction

  always_comb begin
    if (norm_inject) begin
      shift_dest = DEST_NORM;
    end else begin
      shift_dest = dest3;
    end
    shift_in_re = norm_inject ? 40'(energy) : acc_re;
    shift_in_im = norm_inject ? 40'(error) : acc_im;
    shift_amount = norm_inject ? phi_shift : shift3;
    shifted_re = shift_in_re >>> shift_amount;
    shifted_im = shift_in_im >>> shift_amount;
    case (shift_dest)
      DEST_A, DEST_GA: begin
        limited_re = saturate18(shifted_re);
        limited_im = saturate18(shifted_im);
      end
      DEST_G: begin
        limited_re = limit_symmetric(shifted_re, 13);
        limited_im = limit_symmetric(shifted_im, 13);
      end
      DEST_COEFFICIENT: begin
        limited_re = limit_symmetric(shifted_re, 7);
        limited_im = limit_symmetric(shifted_im, 7);
      end
      DEST_ERROR: begin
        limited_im = shifted_im;
        if (shifted_re[39] || shifted_re == 40'sd0) begin
          limited_re = 40'sd1;
        end else if (shifted_re[39:33] != 7'd0) begin
          limited_re = 40'sd8589934591;
        end else begin
          limited_re = shifted_re;
        end
      end
      default: begin
        limited_re = shifted_re;
        limited_im = shifted_im;
      end
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_dest <= DEST_NONE;
      write_index <= '0;
      write_re <= '0;
      write_im <= '0;
    end else begin
      write_valid <= valid3 | norm_inject;
      write_dest <= shift_dest;
      write_index <= index3;
      write_re <= limited_re;
      write_im <= limited_im[17:0];
    end
  end

  // write back
  logic signed [7:0] coefficient_re;
  logic signed [7:0] coefficient_im;
  logic              coefficient_write;

  assign coefficient_re = write_re[7:0];
  assign coefficient_im = half ? write_im[7:0] : -write_im[7:0];
  assign coefficient_write = write_valid & (write_dest == DEST_COEFFICIENT);

  // register groups load on their own gated clocks, so that no flop
  // needs a hold multiplexer
  logic       coefficient_clk;
  logic       channel_clk;
  logic       channel_load;
  logic       energy_clk;
  logic       error_clk;
  logic       error_load;
  logic       scale_clk;
  logic       scale_load;
  logic       phi_clk [TAPS];
  logic       a_re_clk [1:ORDER];
  logic       a_im_clk [1:ORDER];
  logic       reflection_write;
  logic signed [17:0] a_re_in;
  logic signed [17:0] a_im_in;

  assign channel_load = (state == ST_SQUARE) | (write_valid & ((write_dest == DEST_GA) | (write_dest == DEST_G)));
  assign error_load = (state == ST_NORM_WAIT) | ((state == ST_ERROR_WAIT) & (outer == 4'd0) & pipeline_empty) | (write_valid & (write_dest == DEST_ERROR));
  assign scale_load = ((scale_state == SCALE_NORMALIZE) & ~scale_value[32]) | (write_valid & (write_dest == DEST_M));
  assign reflection_write = (state == ST_DIVIDE) & divide_done;
  assign a_re_in = reflection_write ? reflection : write_re[17:0];
  assign a_im_in = reflection_write ? reflection : write_im[17:0];

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (coefficient_write | (state == ST_ENERGY)),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_load),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (write_valid & ((write_dest == DEST_RAW) | (write_dest == DEST_ENERGY))),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_load),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // phi[0] and the loaded power come from the normalization, the other
  // lags from their own sums
  for (genvar lag = 0; lag < TAPS; lag++) begin : g_phi
    logic               load;
    logic signed [17:0] value_re;
    logic signed [17:0] value_im;

    if (lag == 0) begin : g_first
      assign load = write_valid & (write_dest == DEST_NORM);
    end else begin : g_other
      assign load = write_valid & (write_dest == DEST_PHI) & (write_index == 4'(lag));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (phi_clk[lag])
    );

    always_ff @(posedge phi_clk[lag] or negedge rst_n) begin
      if (!rst_n) begin
        value_re <= '0;
        value_im <= '0;
      end else begin
        value_re <= write_re[17:0];
        value_im <= write_im;
      end
    end

    assign phi_re[lag] = value_re;
    if (lag == 0) begin : g_loaded
      assign loaded = value_im;
    end else begin : g_lag
      assign phi_im[lag] = value_im;
    end
  end

  // both parts of a reflection coefficient come from one divider in turn
  for (genvar index = 1; index <= ORDER; index++) begin : g_a
    logic               load_re;
    logic               load_im;
    logic signed [17:0] value_re;
    logic signed [17:0] value_im;

    assign load_re = (reflection_write & ~lane & (order == 4'(index))) | (write_valid & (write_dest == DEST_A) & (write_index == 4'(index)));
    assign load_im = (reflection_write & lane & (order == 4'(index))) | (write_valid & (write_dest == DEST_A) & (write_index == 4'(index)));

    clock_gate u_re_gate (
      .clk         (clk),
      .enable      (load_re),
      .test_enable (scan_en),
      .gated_clk   (a_re_clk[index])
    );

    clock_gate u_im_gate (
      .clk         (clk),
      .enable      (load_im),
      .test_enable (scan_en),
      .gated_clk   (a_im_clk[index])
    );

    always_ff @(posedge a_re_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value_re <= '0;
      end else begin
        value_re <= a_re_in;
      end
    end

    always_ff @(posedge a_im_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value_im <= '0;
      end else begin
        value_im <= a_im_in;
      end
    end

    assign a_re[index] = value_re;
    assign a_im[index] = value_im;
  end

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COEFFICIENTS; index++) begin
        coefficient_stage[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COEFFICIENTS - 1; index++) begin
        coefficient_stage[index] <= coefficient_stage[index+1];
      end
      if (state == ST_ENERGY) begin
        coefficient_stage[COEFFICIENTS-1] <= coefficient_stage[0];
      end else begin
        coefficient_stage[COEFFICIENTS-1] <= {coefficient_im, coefficient_re};
      end
    end
  end

  // the squares pass rotates the staged taps once round
  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < TAPS; index++) begin
        channel_stage[index] <= '0;
      end
    end else begin
      for (int index = 0; index < TAPS - 1; index++) begin
        channel_stage[index] <= channel_stage[index+1];
      end
      if (state == ST_SQUARE) begin
        channel_stage[TAPS-1] <= channel_stage[0];
      end else begin
        channel_stage[TAPS-1] <= {write_im[17:0], write_re[17:0]};
      end
    end
  end

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else begin
      energy <= write_re;
    end
  end

  // the loaded power waits in the error register until the recursion starts
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (state == ST_NORM_WAIT) begin
      error <= energy + (40'(noise) << 8);
    end else if (state == ST_ERROR_WAIT) begin
      error <= (loaded == 18'sd0) ? 40'd1 : (40'(loaded) << 15);
    end else begin
      error <= write_re;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_value <= '0;
    end else if (write_valid & (write_dest == DEST_M)) begin
      scale_value <= write_re[32:0];
    end else begin
      scale_value <= {scale_value[31:0], 1'b0};
    end
  end


  always_comb begin
    for (int index = 0; index < COEFFICIENTS; index++) begin
      record_coefficients[16*index +: 16] = coefficient_stage[index];
    end
    for (int index = 0; index < TAPS; index++) begin
      record_channel[28*index +: 28] = {channel_stage[index][31:18], channel_stage[index][13:0]};
    end
  end

  // shifts of the burst
  logic [5:0]        energy_length;
  logic [5:0]        error_length;
  logic [5:0]        loaded_length;
  logic signed [6:0] channel_length;
  logic [6:0]        exponent_bound;
  logic signed [7:0] shift_sum;

  assign energy_length = bit_length(energy);
  assign error_length = bit_length(error);
  assign loaded_length = bit_length(error);
  assign channel_length = signed'({1'b0, energy_length}) - 7'sd21;
  assign exponent_bound = (7'd15 + 7'(phi_shift) + 7'(error_length) + 7'd1) >> 1;
  assign shift_sum = 8'sd15 - signed'({3'b000, exponent}) + signed'({3'b000, phi_shift}) + 8'(channel_shift);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_shift <= '0;
      channel_shift <= '0;
      exponent <= '0;
      record_shift <= '0;
    end else begin
      if (state == ST_NORM_SHIFT) begin
        phi_shift <= (loaded_length > 6'd17) ? 5'(loaded_length - 17) : 5'd0;
      end
      if (state == ST_EXPONENT) begin
        channel_shift <= 5'(channel_length >>> 1);
        exponent <= (exponent_bound > 7'd7) ? 5'(exponent_bound - 7) : 5'd0;
      end
      if (state == ST_HALF_WAIT && !record_valid) begin
        if (shift_sum < -8'sd14) begin
          record_shift <= -6'sd14;
        end else if (shift_sum > 8'sd30) begin
          record_shift <= 6'sd30;
        end else begin
          record_shift <= 6'(shift_sum);
        end
      end
    end
  end

  // soft-bit scale: 2^(15 + 2 shift) / (noise coefficient energy / 8)
  logic signed [7:0] scale_length;
  logic signed [7:0] scale_double;

  assign scale_length = 8'sd33 - signed'({2'b00, scale_zeros});
  assign scale_double = signed'({record_shift[5], record_shift, 1'b0});
  assign scale_right = scale_length - scale_double;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_state <= SCALE_IDLE;
      scale_zeros <= '0;
      scale_count <= '0;
      scale_zero <= 1'b0;
      record_scale <= '0;
    end else begin
      case (scale_state)
        SCALE_IDLE: begin
          if (write_valid && write_dest == DEST_M) begin
            scale_zeros <= '0;
            scale_count <= '0;
            scale_zero <= (write_re[32:0] == 33'd0);
            scale_state <= SCALE_NORMALIZE;
          end
        end
        SCALE_NORMALIZE: begin
          scale_count <= scale_count + 5'd1;
          if (!scale_value[32]) begin
            scale_zeros <= scale_zeros + 6'd1;
          end
          if (scale_count == 5'd31) begin
            scale_state <= SCALE_START;
          end
        end
        SCALE_START: begin
          scale_state <= SCALE_DIVIDE;
        end
        SCALE_DIVIDE: begin
          if (divide_done) begin
            scale_state <= SCALE_DONE;
            if (scale_zero || scale_right < 8'sd0) begin
              record_scale <= 16'hFFFF;
            end else if (scale_right > 8'sd17) begin
              record_scale <= '0;
            end else if ((quotient >> scale_right) > 17'd65535) begin
              record_scale <= 16'hFFFF;
            end else begin
              record_scale <= 16'(quotient >> scale_right);
            end
          end
        end
        default: begin
          if (state == ST_FINISH && pipeline_empty) begin
            scale_state <= SCALE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
