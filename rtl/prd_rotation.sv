// Taper and conjugate rotation of the subcarrier stream, and the energy E of the root's input.
// Each sample is weighted by the Hann taper, multiplied by the root generator's C + jS and
// rounded to 16-bit I/Q, five cycles after it left the buffer. E is ready once the last
// subcarrier's power has been added, and energy_valid marks that cycle. The data path runs on
// data_clk, which stops outside the subcarriers, so the output is forced to zero after them.
module prd_rotation (
  input  logic               clk,
  input  logic               data_clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               stream_first,
  input  logic [19:0]        stream_data,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               rotated_first,
  output logic signed [15:0] rotated_real,
  output logic signed [15:0] rotated_imag,
  output logic [39:0]        energy,
  output logic               energy_valid
);

  localparam int LAST_SUBCARRIER = ginan_pkg::SUBCARRIERS - 1;
  localparam int HALF_TAPER = LAST_SUBCARRIER / 2;

  // subcarrier k's power enters E six cycles after the stream, so E is whole at this count
  localparam int ENERGY_READY = ginan_pkg::SUBCARRIERS + 6;

  // Subcarrier k leaves five cycles after the stream. The valid flag is registered, so it is decoded
  // from the position one cycle earlier.
  localparam int OUTPUT_FIRST = 4;
  localparam int OUTPUT_LAST = LAST_SUBCARRIER + OUTPUT_FIRST;

  // position in the root
  logic [7:0] position;
  logic [7:0] position_now;
  logic [3:0] first_delay;
  logic       rotated_valid;

  assign position_now = stream_first ? 8'd0 : position;
  assign energy_valid = (position_now == 8'(ENERGY_READY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd255;
      first_delay <= '0;
      rotated_first <= 1'b0;
      rotated_valid <= 1'b0;
    end else if (clear) begin
      position <= 8'd255;
      first_delay <= '0;
      rotated_first <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      if (position_now != 8'd255) begin
        position <= position_now + 8'd1;
      end else begin
        position <= position_now;
      end
      first_delay <= {first_delay[2:0], stream_first};
      rotated_first <= first_delay[3];
      rotated_valid <= (position_now >= 8'(OUTPUT_FIRST)) && (position_now <= 8'(OUTPUT_LAST));
    end
  end

  // taper
  logic [6:0]         taper_index;
  logic [9:0]         taper_weight;
  logic [9:0]         weight;
  logic signed [9:0]  sample_real;
  logic signed [9:0]  sample_imag;
  logic signed [19:0] weighted_real;
  logic signed [19:0] weighted_imag;
  logic signed [10:0] tapered_real;
  logic signed [10:0] tapered_imag;

  assign taper_index = (position_now <= 8'(HALF_TAPER)) ? position_now[6:0] : 7'(8'(LAST_SUBCARRIER) - position_now);

  prd_taper_table u_taper_table (
    .index (taper_index),
    .weight(taper_weight)
  );

  always_ff @(posedge data_clk) begin
    sample_real <= signed'(stream_data[19:10]);
    sample_imag <= signed'(stream_data[9:0]);
    weight <= taper_weight;
    weighted_real <= 20'(sample_real * signed'({1'b0, weight}));
    weighted_imag <= 20'(sample_imag * signed'({1'b0, weight}));
    tapered_real <= 11'((weighted_real + 20'sd256) >>> 9);
    tapered_imag <= 11'((weighted_imag + 20'sd256) >>> 9);
  end

  // complex multiply by C + jS
  logic signed [22:0] real_cosine;
  logic signed [22:0] imag_sine;
  logic signed [22:0] real_sine;
  logic signed [22:0] imag_cosine;

  always_ff @(posedge data_clk) begin
    real_cosine <= tapered_real * cosine;
    imag_sine <= tapered_imag * sine;
    real_sine <= tapered_real * sine;
    imag_cosine <= tapered_imag * cosine;
  end

  logic signed [23:0] sum_real;
  logic signed [23:0] sum_imag;
  logic signed [15:0] rounded_real;
  logic signed [15:0] rounded_imag;

  assign sum_real = 24'(real_cosine) - 24'(imag_sine) + 24'sd64;
  assign sum_imag = 24'(real_sine) + 24'(imag_cosine) + 24'sd64;

  always_ff @(posedge data_clk) begin
    rounded_real <= 16'(sum_real >>> 7);
    rounded_imag <= 16'(sum_imag >>> 7);
  end

  // zero padding of the transform input
  assign rotated_real = rotated_valid ? rounded_real : '0;
  assign rotated_imag = rotated_valid ? rounded_imag : '0;

  // energy, each square split into products of its high and low bytes
  logic signed [15:0] real_high_square;
  logic signed [15:0] real_cross;
  logic signed [16:0] real_low_square;
  logic signed [15:0] imag_high_square;
  logic signed [15:0] imag_cross;
  logic signed [16:0] imag_low_square;
  logic               energy_first;
  logic signed [33:0] square_sum;

  always_ff @(posedge data_clk) begin
    real_high_square <= 16'(signed'(rounded_real[15:8]) * signed'(rounded_real[15:8]));
    real_cross <= 16'(signed'(rounded_real[15:8]) * signed'({1'b0, rounded_real[7:0]}));
    real_low_square <= 17'(rounded_real[7:0] * rounded_real[7:0]);
    imag_high_square <= 16'(signed'(rounded_imag[15:8]) * signed'(rounded_imag[15:8]));
    imag_cross <= 16'(signed'(rounded_imag[15:8]) * signed'({1'b0, rounded_imag[7:0]}));
    imag_low_square <= 17'(rounded_imag[7:0] * rounded_imag[7:0]);
  end

  assign square_sum = ((34'(real_high_square) + 34'(imag_high_square)) <<< 16) + ((34'(real_cross) + 34'(imag_cross)) <<< 9)
                      + 34'(real_low_square) + 34'(imag_low_square);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_first <= 1'b0;
    end else begin
      energy_first <= rotated_first;
    end
  end

  always_ff @(posedge data_clk) begin
    if (energy_first) begin
      energy <= 40'(unsigned'(square_sum));
    end else begin
      energy <= energy + 40'(unsigned'(square_sum));
    end
  end

endmodule
