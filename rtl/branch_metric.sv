module branch_metric (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [14:0] z_real,
  input  logic [14:0] z_imag,
  input  logic [12:0] tap_real,
  input  logic [12:0] tap_imag,
  input  logic [12:0] tap_rotated_real,
  input  logic [12:0] tap_rotated_imag,
  input  logic [2:0]  hypothesis,
  output logic [11:0] metric
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // tap 0 times the hypothesis
  logic [12:0] base_real;
  logic [12:0] base_imag;
  logic [12:0] term_real;
  logic [12:0] term_imag;
  logic        invert_real;
  logic        invert_imag;

  assign base_real = hypothesis[0] ? tap_rotated_real : tap_real;
  assign base_imag = hypothesis[0] ? tap_rotated_imag : tap_imag;
  assign term_real = hypothesis[1] ? base_imag : base_real;
  assign term_imag = hypothesis[1] ? base_real : base_imag;
  assign invert_real = ~(hypothesis[2] ^ hypothesis[1]);
  assign invert_imag = ~hypothesis[2];

  // error and its magnitude
  logic [15:0] error_real;
  logic [15:0] error_imag;
  logic [10:0] absolute_real;
  logic [10:0] absolute_imag;

  assign error_real = {z_real[14], z_real}
                    + ({{3{term_real[12]}}, term_real} ^ {16{invert_real}})
                    + {15'd0, invert_real};
  assign error_imag = {z_imag[14], z_imag}
                    + ({{3{term_imag[12]}}, term_imag} ^ {16{invert_imag}})
                    + {15'd0, invert_imag};
  assign absolute_real = error_real[15] ? 11'd0 - error_real[10:0] : error_real[10:0];
  assign absolute_imag = error_imag[15] ? 11'd0 - error_imag[10:0] : error_imag[10:0];

  logic [9:0] magnitude_real;
  logic [9:0] magnitude_imag;
  logic       beyond_range;

  // an error of 1024 or more in either part saturates the metric on its own
  always_ff @(posedge gated_clk) begin
    magnitude_real <= absolute_real[9:0];
    magnitude_imag <= absolute_imag[9:0];
    beyond_range <= error_real[15:10] != {6{error_real[15]}}
                 || error_imag[15:10] != {6{error_imag[15]}}
                 || absolute_real[10]
                 || absolute_imag[10];
  end

  // both squares in one sum, each cross product counted once at twice its weight
  logic [20:0] energy;

  always_comb begin
    energy = 21'd0;
    for (int i = 0; i < 10; i++) begin
      energy = energy + (21'(magnitude_real[i]) << (2 * i)) + (21'(magnitude_imag[i]) << (2 * i));
      for (int j = i + 1; j < 10; j++) begin
        energy = energy
               + (21'(magnitude_real[i] & magnitude_real[j]) << (i + j + 1))
               + (21'(magnitude_imag[i] & magnitude_imag[j]) << (i + j + 1));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beyond_range || energy[20]) begin
      metric <= 12'hfff;
    end else begin
      metric <= energy[19:8];
    end
  end

endmodule
