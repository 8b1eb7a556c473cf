// 256-point inverse transform in radix-2^2 single-path delay feedback, one sample per cycle.
// It has four stage pairs of two butterflies each, with a twiddle multiplier after the first
// three. Roots may follow back to back. The output is in bit-reversed order, y[i] being bin
// bitrev8(i), and out_first marks y[0].
module prd_ifft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_first,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic               out_first,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // stage outputs, three per pair
  logic               first [12];
  logic               early [12];
  logic signed [15:0] stage_real [12];
  logic signed [15:0] stage_imag [12];

  // delay line inputs and outputs, imaginary part high
  logic [31:0] feedback [8];
  logic [31:0] delayed [8];

  assign first[0] = in_first;
  assign stage_real[0] = in_real;
  assign stage_imag[0] = in_imag;

  // pair 0, delay lines in RAM
  prd_ifft_butterfly #(.DELAY(128), .SCALED(1'b1), .ROTATED(1'b0)) u_bf2i_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_first     (first[0]),
    .in_real      (stage_real[0]),
    .in_imag      (stage_imag[0]),
    .delayed_real (delayed[0][15:0]),
    .delayed_imag (delayed[0][31:16]),
    .feedback_real(feedback[0][15:0]),
    .feedback_imag(feedback[0][31:16]),
    .out_early    (),
    .out_first    (first[1]),
    .out_real     (stage_real[1]),
    .out_imag     (stage_imag[1])
  );

  prd_ifft_butterfly #(.DELAY(64), .SCALED(1'b1), .ROTATED(1'b1)) u_bf2ii_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_first     (first[1]),
    .in_real      (stage_real[1]),
    .in_imag      (stage_imag[1]),
    .delayed_real (delayed[1][15:0]),
    .delayed_imag (delayed[1][31:16]),
    .feedback_real(feedback[1][15:0]),
    .feedback_imag(feedback[1][31:16]),
    .out_early    (early[2]),
    .out_first    (first[2]),
    .out_real     (stage_real[2]),
    .out_imag     (stage_imag[2])
  );

  prd_ifft_ram_delay u_ram_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .long_in  (feedback[0]),
    .long_out (delayed[0]),
    .short_in (feedback[1]),
    .short_out(delayed[1])
  );

  prd_ifft_twiddle #(.PAIR(0)) u_twiddle_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_early (early[2]),
    .in_first (first[2]),
    .in_real  (stage_real[2]),
    .in_imag  (stage_imag[2]),
    .out_first(first[3]),
    .out_real (stage_real[3]),
    .out_imag (stage_imag[3])
  );

  // pairs 1 to 3, delay lines in flops
  for (genvar pair = 1; pair < 4; pair++) begin : g_pair
    localparam int FIRST_DELAY = 128 >> (2 * pair);
    localparam int SECOND_DELAY = 64 >> (2 * pair);
    localparam bit SCALED = (pair < 3);
    localparam int STAGE = 3 * pair;

    prd_ifft_butterfly #(.DELAY(FIRST_DELAY), .SCALED(SCALED), .ROTATED(1'b0)) u_bf2i (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .in_first     (first[STAGE]),
      .in_real      (stage_real[STAGE]),
      .in_imag      (stage_imag[STAGE]),
      .delayed_real (delayed[2 * pair][15:0]),
      .delayed_imag (delayed[2 * pair][31:16]),
      .feedback_real(feedback[2 * pair][15:0]),
      .feedback_imag(feedback[2 * pair][31:16]),
      .out_early    (),
      .out_first    (first[STAGE + 1]),
      .out_real     (stage_real[STAGE + 1]),
      .out_imag     (stage_imag[STAGE + 1])
    );

    prd_ifft_shift_delay #(.DEPTH(FIRST_DELAY)) u_first_delay (
      .clk     (clk),
      .data_in (feedback[2 * pair]),
      .data_out(delayed[2 * pair])
    );

    prd_ifft_butterfly #(.DELAY(SECOND_DELAY), .SCALED(SCALED), .ROTATED(1'b1)) u_bf2ii (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .in_first     (first[STAGE + 1]),
      .in_real      (stage_real[STAGE + 1]),
      .in_imag      (stage_imag[STAGE + 1]),
      .delayed_real (delayed[2 * pair + 1][15:0]),
      .delayed_imag (delayed[2 * pair + 1][31:16]),
      .feedback_real(feedback[2 * pair + 1][15:0]),
      .feedback_imag(feedback[2 * pair + 1][31:16]),
      .out_early    (early[STAGE + 2]),
      .out_first    (first[STAGE + 2]),
      .out_real     (stage_real[STAGE + 2]),
      .out_imag     (stage_imag[STAGE + 2])
    );

    prd_ifft_shift_delay #(.DEPTH(SECOND_DELAY)) u_second_delay (
      .clk     (clk),
      .data_in (feedback[2 * pair + 1]),
      .data_out(delayed[2 * pair + 1])
    );

    if (pair < 3) begin : g_twiddle
      prd_ifft_twiddle #(.PAIR(pair)) u_twiddle (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear),
        .in_early (early[STAGE + 2]),
        .in_first (first[STAGE + 2]),
        .in_real  (stage_real[STAGE + 2]),
        .in_imag  (stage_imag[STAGE + 2]),
        .out_first(first[STAGE + 3]),
        .out_real (stage_real[STAGE + 3]),
        .out_imag (stage_imag[STAGE + 3])
      );
    end
  end

  assign out_first = first[11];
  assign out_real = stage_real[11];
  assign out_imag = stage_imag[11];

endmodule
