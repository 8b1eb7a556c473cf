// Bin power, noise floor and bin reorder of one antenna.
// The power of each transform output is written to the two-port RAM in output order and read
// in natural order one root later, the address map changing roles every root. The noise of the
// root is summed on the write side over the bins at or below the clip level and added to the
// slot's entry of the noise table, which leaves in the head beat with P[255] one cycle before
// the root's first bin.
module prd_power_noise (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               energy_valid,
  input  logic [39:0]        energy,
  input  logic [7:0]         noise_clip,
  input  logic [3:0]         root_slot,
  input  logic               first_repetition,

  input  logic               in_first,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,

  output logic               head_valid,
  output logic [27:0]        noise_sum,
  output logic [23:0]        wrap_power,
  output logic               bin_valid,
  output logic               bin_first,
  output logic [23:0]        bin_power
);

  localparam logic [23:0] POWER_MAX = 24'hFF_FFFF;

  localparam int CLIP_SHIFT = 4;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  // root context, taken when the root's energy is known
  logic [24:0] pending_energy;
  logic [7:0]  pending_clip;
  logic [3:0]  pending_slot;
  logic        pending_first;

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      pending_energy <= energy[39:15];
      pending_clip <= noise_clip;
      pending_slot <= root_slot;
      pending_first <= first_repetition;
    end
  end

  // The clip product (E >> 15) x NOISE_CLIP is formed by shift and add over eight cycles,
  // most significant bit first. The energy is ready more than a hundred cycles before the
  // root's first power is compared, so a multiplier would only cost area.
  logic [3:0]  clip_steps;
  logic [32:0] clip_product;
  logic [7:0]  clip_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_steps <= '0;
    end else if (energy_valid) begin
      clip_steps <= 4'd8;
    end else if (clip_steps != 4'd0) begin
      clip_steps <= clip_steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      clip_product <= '0;
      clip_bits <= noise_clip;
    end else if (clip_steps != 4'd0) begin
      clip_product <= (clip_product << 1) + (clip_bits[7] ? 33'(pending_energy) : 33'd0);
      clip_bits <= clip_bits << 1;
    end
  end

  // power, each square split into products of its high and low bytes
  logic signed [15:0] real_high_square;
  logic signed [15:0] real_cross;
  logic signed [16:0] real_low_square;
  logic signed [15:0] imag_high_square;
  logic signed [15:0] imag_cross;
  logic signed [16:0] imag_low_square;
  logic signed [33:0] square_sum;
  logic [24:0]        scaled_power;
  logic [23:0]        power;
  logic               power_counted;
  logic [2:0]         first_delay;

  always_ff @(posedge clk) begin
    real_high_square <= 16'(signed'(in_real[15:8]) * signed'(in_real[15:8]));
    real_cross <= 16'(signed'(in_real[15:8]) * signed'({1'b0, in_real[7:0]}));
    real_low_square <= 17'(in_real[7:0] * in_real[7:0]);
    imag_high_square <= 16'(signed'(in_imag[15:8]) * signed'(in_imag[15:8]));
    imag_cross <= 16'(signed'(in_imag[15:8]) * signed'({1'b0, in_imag[7:0]}));
    imag_low_square <= 17'(in_imag[7:0] * in_imag[7:0]);
  end

  assign square_sum = ((34'(real_high_square) + 34'(imag_high_square)) <<< 16) + ((34'(real_cross) + 34'(imag_cross)) <<< 9)
                      + 34'(real_low_square) + 34'(imag_low_square) + 34'sd64;

  always_ff @(posedge clk) begin
    scaled_power <= 25'(unsigned'(square_sum) >> 7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
    end else if (clear) begin
      first_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], in_first};
    end
  end

  // clip level of the root whose powers are being compared
  logic [28:0] clip_level;
  logic        clip_off;
  logic [23:0] clipped_power;

  always_ff @(posedge clk) begin
    if (first_delay[0]) begin
      clip_level <= 29'(clip_product >> CLIP_SHIFT);
      clip_off <= (pending_clip == 8'd0);
    end
  end

  assign clipped_power = scaled_power[24] ? POWER_MAX : scaled_power[23:0];

  always_ff @(posedge clk) begin
    power <= clipped_power;
    power_counted <= clip_off || (29'(clipped_power) <= clip_level);
  end

  // write side
  logic       write_first;
  logic [8:0] write_position;
  logic [8:0] write_position_now;
  logic       write_active;
  logic       write_last;
  logic       write_map;
  logic       write_map_now;
  logic [7:0] write_address;
  logic [3:0] head_slot;
  logic       head_first;
  logic [31:0] noise_accumulator;

  assign write_first = first_delay[2];
  assign write_position_now = write_first ? 9'd0 : write_position;
  assign write_active = !write_position_now[8] && !clear;
  assign write_last = write_active && (write_position_now == 9'd255);

  // One root writes at bitrev8(i) and is read at i, the next writes at i and is read at
  // bitrev8(i), so every write lands on the word read one cycle before.
  assign write_map_now = write_first ? !write_map : write_map;
  assign write_address = write_map_now ? write_position_now[7:0] : bit_reverse(write_position_now[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 9'd256;
      write_map <= 1'b0;
      head_valid <= 1'b0;
    end else if (clear) begin
      write_position <= 9'd256;
      head_valid <= 1'b0;
    end else begin
      if (write_active) begin
        write_position <= write_position_now + 9'd1;
      end else begin
        write_position <= write_position_now;
      end
      write_map <= write_map_now;
      head_valid <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      head_slot <= pending_slot;
      head_first <= pending_first;
    end
    if (write_active) begin
      noise_accumulator <= (write_first ? 32'd0 : noise_accumulator) + (power_counted ? 32'(power) : 32'd0);
    end
    if (write_last) begin
      wrap_power <= power;
    end
  end

  // noise table, updated with the head beat
  logic [27:0] noise_table [ginan_pkg::MAX_ROOTS];
  logic [27:0] root_noise;

  assign root_noise = 28'(noise_accumulator >> 8);
  assign noise_sum = head_first ? root_noise : noise_table[head_slot] + root_noise;

  always_ff @(posedge clk) begin
    if (head_valid) begin
      noise_table[head_slot] <= noise_sum;
    end
  end

  // read side, from the root's last write
  logic [8:0] read_position;
  logic [8:0] read_position_now;
  logic       read_active;
  logic       read_map;
  logic       read_map_now;
  logic [7:0] read_address;
  logic [1:0] read_delay;
  logic [1:0] first_read_delay;

  assign read_position_now = write_last ? 9'd0 : read_position;
  assign read_active = !read_position_now[8] && !clear;
  assign read_map_now = write_last ? write_map_now : read_map;
  assign read_address = read_map_now ? bit_reverse(read_position_now[7:0]) : read_position_now[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 9'd256;
      read_map <= 1'b0;
      read_delay <= '0;
      first_read_delay <= '0;
    end else if (clear) begin
      read_position <= 9'd256;
      read_delay <= '0;
      first_read_delay <= '0;
    end else begin
      if (read_active) begin
        read_position <= read_position_now + 9'd1;
      end else begin
        read_position <= read_position_now;
      end
      read_map <= read_map_now;
      read_delay <= {read_delay[0], read_active};
      first_read_delay <= {first_read_delay[0], write_last};
    end
  end

  assign bin_valid = read_delay[1];
  assign bin_first = first_read_delay[1];

  logic [31:0] reorder_data;

  prd_ram_2p_256x32 u_reorder_ram (
    .clk          (clk),
    .write_enable (write_active),
    .write_address(write_address),
    .write_data   ({8'd0, power}),
    .read_enable  (read_active),
    .read_address (read_address),
    .read_data    (reorder_data)
  );

  assign bin_power = reorder_data[23:0];

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) (write_active && read_active) |-> (write_address != read_address))
    else $error("reorder RAM ports address one word in the same cycle");

endmodule
