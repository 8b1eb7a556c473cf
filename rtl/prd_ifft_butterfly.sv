// One radix-2 stage of the delay-feedback transform, with its delay line outside.
// For the first DELAY points of each block of 2 DELAY the input is loaded into the delay line
// and the line's contents leave. For the next DELAY points the sum leaves and the difference
// goes back into the line. The rotated stage (the second of each pair) first multiplies the
// last quarter of each block of 4 DELAY by +j. out_early leads out_first by two cycles, so
// that a twiddle multiplier behind the stage can look its factors up ahead of the points.
module prd_ifft_butterfly #(
  parameter int DELAY = 128,
  parameter bit SCALED = 1'b1,
  parameter bit ROTATED = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_first,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic signed [15:0] delayed_real,
  input  logic signed [15:0] delayed_imag,
  output logic signed [15:0] feedback_real,
  output logic signed [15:0] feedback_imag,
  output logic               out_early,
  output logic               out_first,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  function automatic int bit_of(input int value);
    int index;
    index = 0;
    while ((1 << index) < value) begin
      index = index + 1;
    end
    return index;
  endfunction

  localparam int SELECT_BIT = bit_of(DELAY);

  // position in the root, 256 once the root has passed
  logic [8:0] position;
  logic [8:0] position_now;
  logic       active;
  logic       second_half;
  logic       rotate;

  assign position_now = in_first ? 9'd0 : position;
  assign active = !position_now[8];
  assign second_half = active && position_now[SELECT_BIT];
  assign rotate = ROTATED && second_half && position_now[SELECT_BIT + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 9'd256;
      out_early <= 1'b0;
      out_first <= 1'b0;
    end else if (clear) begin
      position <= 9'd256;
      out_early <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (active) begin
        position <= position_now + 9'd1;
      end else begin
        position <= position_now;
      end
      out_early <= active && (DELAY > 2) && (position_now == 9'(DELAY - 2));
      out_first <= active && (position_now == 9'(DELAY));
    end
  end

  // the later point b, after the +j of the last quarter
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [15:0] sum_out_real;
  logic signed [15:0] sum_out_imag;
  logic signed [15:0] difference_out_real;
  logic signed [15:0] difference_out_imag;

  assign b_real = rotate ? -17'(in_imag) : 17'(in_real);
  assign b_imag = rotate ? 17'(in_real) : 17'(in_imag);

  assign sum_real = 17'(delayed_real) + b_real;
  assign sum_imag = 17'(delayed_imag) + b_imag;
  assign difference_real = 17'(delayed_real) - b_real;
  assign difference_imag = 17'(delayed_imag) - b_imag;

  if (SCALED) begin : g_scaled
    assign sum_out_real = 16'((18'(sum_real) + 18'sd1) >>> 1);
    assign sum_out_imag = 16'((18'(sum_imag) + 18'sd1) >>> 1);
    assign difference_out_real = 16'((18'(difference_real) + 18'sd1) >>> 1);
    assign difference_out_imag = 16'((18'(difference_imag) + 18'sd1) >>> 1);
  end else begin : g_unscaled
    assign sum_out_real = 16'(sum_real);
    assign sum_out_imag = 16'(sum_imag);
    assign difference_out_real = 16'(difference_real);
    assign difference_out_imag = 16'(difference_imag);
  end

  assign feedback_real = second_half ? difference_out_real : in_real;
  assign feedback_imag = second_half ? difference_out_imag : in_imag;

  always_ff @(posedge clk) begin
    out_real <= second_half ? sum_out_real : delayed_real;
    out_imag <= second_half ? sum_out_imag : delayed_imag;
  end

endmodule
