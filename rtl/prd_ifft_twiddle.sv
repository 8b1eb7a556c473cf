// Twiddle multiplier after the stage pair PAIR, three cycles deep.
// Point n + L/4 of each block of L = 256 / 4^PAIR points is multiplied by TW(2n 4^PAIR),
// point n + L/2 by TW(n 4^PAIR) and point n + 3L/4 by TW(3n 4^PAIR); the first quarter
// passes through TW(0), which the rounding leaves unchanged. The twiddle is looked up from
// in_early, two cycles ahead of the first point, so the lookup adds no latency. The complex
// product takes three real products: k1 = wr (ar + ai), k2 = ar (wi - wr), k3 = ai (wr + wi),
// giving re = k1 - k3 and im = k1 + k2 exactly.
module prd_ifft_twiddle #(
  parameter int PAIR = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_early,
  input  logic               in_first,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic               out_first,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  localparam int BLOCK_BITS = 8 - 2 * PAIR;
  localparam int OFFSET_BITS = BLOCK_BITS - 2;

  // sign and quarter-table index of an angle
  function automatic logic [7:0] quarter_angle(input logic [7:0] angle);
    logic [6:0] index;
    index = angle[6] ? (7'd64 - {1'b0, angle[5:0]}) : {1'b0, angle[5:0]};
    return {angle[7], index};
  endfunction

  // position of the point whose twiddle is looked up
  logic [7:0] position;
  logic [7:0] position_now;
  logic [2:0] first_delay;

  assign position_now = in_early ? 8'd0 : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      first_delay <= '0;
    end else begin
      position <= position_now + 8'd1;
      first_delay <= clear ? 3'd0 : {first_delay[1:0], in_first};
    end
  end

  assign out_first = first_delay[2];

  // twiddle angle
  logic [1:0] quarter;
  logic [7:0] offset;
  logic [7:0] multiple;
  logic [7:0] sine_quarter;
  logic [7:0] cosine_quarter;

  assign quarter = position_now[BLOCK_BITS - 1 -: 2];
  assign offset = 8'(position_now[OFFSET_BITS - 1:0]);

  always_comb begin
    case (quarter)
      2'd1: multiple = offset << 1;
      2'd2: multiple = offset;
      2'd3: multiple = (offset << 1) + offset;
      default: multiple = 8'd0;
    endcase
  end

  assign sine_quarter = quarter_angle(8'(multiple << (2 * PAIR)));
  assign cosine_quarter = quarter_angle(8'((multiple << (2 * PAIR)) + 8'd64));

  logic [7:0] sine_point;
  logic [7:0] cosine_point;

  always_ff @(posedge clk) begin
    sine_point <= sine_quarter;
    cosine_point <= cosine_quarter;
  end

  // TW = (cos, sin) from the quarter table
  logic [14:0]        sine_magnitude;
  logic [14:0]        cosine_magnitude;
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;

  prd_ifft_twiddle_table u_sine_table (
    .index(sine_point[6:0]),
    .value(sine_magnitude)
  );

  prd_ifft_twiddle_table u_cosine_table (
    .index(cosine_point[6:0]),
    .value(cosine_magnitude)
  );

  always_ff @(posedge clk) begin
    twiddle_imag <= sine_point[7] ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    twiddle_real <= cosine_point[7] ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

  // Both sums stay within 16 bits because |wr| + |wi| <= 16384 sqrt(2).
  logic signed [15:0] factor_sum;
  logic signed [15:0] factor_difference;
  logic signed [15:0] factor_real;

  always_ff @(posedge clk) begin
    factor_real <= twiddle_real;
    factor_sum <= twiddle_real + twiddle_imag;
    factor_difference <= twiddle_imag - twiddle_real;
  end

  // point sums
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [16:0] a_sum;

  always_ff @(posedge clk) begin
    a_real <= in_real;
    a_imag <= in_imag;
    a_sum <= 17'(in_real) + 17'(in_imag);
  end

  // products, each split into a low and a high half of the twiddle factor
  logic signed [25:0] k1_low;
  logic signed [24:0] k1_high;
  logic signed [24:0] k2_low;
  logic signed [23:0] k2_high;
  logic signed [24:0] k3_low;
  logic signed [23:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low <= a_sum * signed'({1'b0, factor_real[7:0]});
    k1_high <= a_sum * signed'(factor_real[15:8]);
    k2_low <= a_real * signed'({1'b0, factor_difference[7:0]});
    k2_high <= a_real * signed'(factor_difference[15:8]);
    k3_low <= a_imag * signed'({1'b0, factor_sum[7:0]});
    k3_high <= a_imag * signed'(factor_sum[15:8]);
  end

  // sums and rounding
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;

  assign product_real = ((35'(k1_high) - 35'(k3_high)) <<< 8) + 35'(k1_low) - 35'(k3_low) + 35'sd8192;
  assign product_imag = ((35'(k1_high) + 35'(k2_high)) <<< 8) + 35'(k1_low) + 35'(k2_low) + 35'sd8192;

  always_ff @(posedge clk) begin
    out_real <= 16'(product_real >>> 14);
    out_imag <= 16'(product_imag >>> 14);
  end

endmodule
