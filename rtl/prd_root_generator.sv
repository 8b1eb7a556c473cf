// Root multiplier C + jS of each streamed subcarrier, valid three cycles after the stream.
// The phase q(k) follows a quadratic recursion modulo 139, is mapped onto a circle of 1024
// points and looked up in a quarter-wave sine table.
module prd_root_generator (
  input  logic               clk,
  input  logic               stream_first,
  input  logic [7:0]         root_inverse,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  localparam int MODULUS = ginan_pkg::SUBCARRIERS;

  function automatic logic [7:0] add_modulo(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 9'(MODULUS)) begin
      sum = sum - 9'(MODULUS);
    end
    return sum[7:0];
  endfunction

  // sign and quarter-table index of a circle point
  function automatic logic [9:0] quarter_point(input logic [9:0] point);
    logic [8:0] index;
    index = point[8] ? (9'd256 - {1'b0, point[7:0]}) : {1'b0, point[7:0]};
    return {point[9], index};
  endfunction

  // phase recursion
  logic [7:0] inverse;
  logic [7:0] phase;
  logic [7:0] step;
  logic [7:0] inverse_now;
  logic [7:0] phase_now;
  logic [7:0] step_now;
  logic [8:0] first_step_sum;

  // d(0) = 70 (v + 1) mod 139 is half of v + 1 for odd v and half of v + 140 for even v.
  // For v = 138 that gives 139, which the modulo adders take as 0.
  assign first_step_sum = {1'b0, root_inverse} + (root_inverse[0] ? 9'd1 : 9'd140);

  assign inverse_now = stream_first ? root_inverse : inverse;
  assign phase_now = stream_first ? 8'd0 : phase;
  assign step_now = stream_first ? first_step_sum[8:1] : step;

  always_ff @(posedge clk) begin
    inverse <= inverse_now;
    phase <= add_modulo(phase_now, step_now);
    step <= add_modulo(step_now, inverse_now);
  end

  // circle map
  logic [20:0] circle_product;
  logic [9:0]  circle_point;

  assign circle_product = phase_now * 21'd7544 + 21'd512;

  always_ff @(posedge clk) begin
    circle_point <= circle_product[19:10];
  end

  // quadrants of S = -sin and C = cos
  logic [9:0] sine_quarter;
  logic [9:0] cosine_quarter;
  logic       sine_negative;
  logic       cosine_negative;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;

  assign sine_quarter = quarter_point(circle_point);
  assign cosine_quarter = quarter_point(circle_point + 10'd256);

  always_ff @(posedge clk) begin
    sine_negative <= !sine_quarter[9];
    sine_index <= sine_quarter[8:0];
    cosine_negative <= cosine_quarter[9];
    cosine_index <= cosine_quarter[8:0];
  end

  // table lookup
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  prd_root_sine_table u_sine_table (
    .index(sine_index),
    .value(sine_magnitude)
  );

  prd_root_sine_table u_cosine_table (
    .index(cosine_index),
    .value(cosine_magnitude)
  );

  always_ff @(posedge clk) begin
    sine <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

endmodule
