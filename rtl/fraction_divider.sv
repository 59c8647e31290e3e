module fraction_divider #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] numerator,
  input  logic [WIDTH-1:0] denominator,
  output logic             done,
  output logic [16:0]      quotient
);

  // floor(numerator 2^16 / denominator), one bit a cycle from bit 16 down;
  // bit 16 alone tells whether numerator >= denominator, and the lower bits
  // are exact for numerator < denominator < 2^(WIDTH-1)

  // non-restoring steps: a negative partial remainder adds the divisor and
  // any other subtracts it, with the operand inverted and a carry in for the
  // subtraction. The carry enters through a bit below the lower half, and
  // the upper half is formed for both carries out of the lower one, which
  // keeps the carry chain at half length. The denominator is not copied, so
  // it must stay unchanged from start to done.
  localparam int SPLIT = (WIDTH + 1) / 2;

  logic signed [WIDTH:0] partial;
  logic [4:0]            count;
  logic                  running;
  logic                  subtract;
  logic [WIDTH:0]        operand;
  logic [SPLIT+1:0]      low;
  logic [WIDTH-SPLIT:0]  high;
  logic [WIDTH-SPLIT:0]  high_carry;
  logic signed [WIDTH:0] step;

  assign subtract = ~partial[WIDTH];
  assign operand = {1'b0, denominator} ^ {(WIDTH + 1){subtract}};
  assign low = {1'b0, partial[SPLIT-1:0], 1'b1} + {1'b0, operand[SPLIT-1:0], subtract};
  assign high = partial[WIDTH:SPLIT] + operand[WIDTH:SPLIT];
  assign high_carry = partial[WIDTH:SPLIT] + operand[WIDTH:SPLIT] + 1'b1;
  assign step = signed'({low[SPLIT+1] ? high_carry : high, low[SPLIT:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      quotient <= '0;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        partial <= signed'({1'b0, numerator});
        quotient <= '0;
        count <= 5'd16;
        running <= 1'b1;
      end else if (running) begin
        quotient <= {quotient[15:0], ~step[WIDTH]};
        partial <= step <<< 1;
        count <= count - 5'd1;
        if (count == 5'd0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
