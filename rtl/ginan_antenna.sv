// Antenna partition, which correlates one antenna's repetition with one root every 256 cycles.
// Subcarriers are captured into one half of the subcarrier buffer while roots read the other.
// Each root is tapered, rotated by the conjugate root, transformed and squared, and its bins
// leave in natural order PARTITION_LATENCY cycles after the root start, preceded by a head beat.
module ginan_antenna (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        ant_valid,
  input  logic        ant_start,
  input  logic [19:0] ant_data,

  input  logic        ctl_clock_enable,
  input  logic        ctl_capture_enable,
  input  logic        ctl_arm,
  input  logic        ctl_root_start,
  input  logic [3:0]  ctl_root_slot,
  input  logic [7:0]  ctl_root_inverse,
  input  logic        ctl_first_repetition,
  input  logic        ctl_buffer_select,
  input  logic [7:0]  ctl_noise_clip,

  output logic        sts_repetition_ready,
  output logic        sts_input_error,

  output logic        head_valid,
  output logic [27:0] noise_sum,
  output logic [23:0] wrap_power,

  output logic        bin_valid,
  output logic        bin_first,
  output logic [23:0] bin_power
);

  // Scan chains are stitched after synthesis, and the root is fully defined by its inverse,
  // so the root index is not used here.
  assign scan_out = '0;

  // input port registers
  logic        ant_valid_q;
  logic        ant_start_q;
  logic [19:0] ant_data_q;
  logic        clock_enable_q;
  logic        capture_enable_q;
  logic        arm_q;
  logic        root_start_q;
  logic [3:0]  root_slot_q;
  logic [7:0]  root_inverse_q;
  logic        first_repetition_q;
  logic        buffer_select_q;
  logic [7:0]  noise_clip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_valid_q <= 1'b0;
      ant_start_q <= 1'b0;
      clock_enable_q <= 1'b0;
      capture_enable_q <= 1'b0;
      arm_q <= 1'b0;
      root_start_q <= 1'b0;
    end else begin
      ant_valid_q <= ant_valid;
      ant_start_q <= ant_start;
      clock_enable_q <= ctl_clock_enable;
      capture_enable_q <= ctl_capture_enable;
      arm_q <= ctl_arm;
      root_start_q <= ctl_root_start;
    end
  end

  always_ff @(posedge clk) begin
    ant_data_q <= ant_data;
    root_slot_q <= ctl_root_slot;
    root_inverse_q <= ctl_root_inverse;
    first_repetition_q <= ctl_first_repetition;
    buffer_select_q <= ctl_buffer_select;
    noise_clip_q <= ctl_noise_clip;
  end

  // clock gates
  logic root_clk;
  logic capture_clk;

  // The arm also opens the root side for its own cycle and clears its positions and first flags.
  // The root clock is stopped through reset, and a two-state simulator that starts with the reset
  // already low never applies it there, so the first root of an occasion would otherwise replay
  // the reorder RAM. It also ends a root that the clock enable cut short.
  prd_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (clock_enable_q || arm_q),
    .test_enable(test_mode),
    .gated_clk  (root_clk)
  );

  // The arm opens the write side for its own cycle too, so that it clears the capture state
  // even when the capture enable rises later.
  prd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable_q || arm_q),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  // root context, held from the root start until the root's energy is known
  logic [3:0] root_slot;
  logic [7:0] root_inverse;
  logic       first_repetition;
  logic [7:0] root_noise_clip;

  always_ff @(posedge root_clk) begin
    if (root_start_q) begin
      root_slot <= root_slot_q;
      root_inverse <= root_inverse_q;
      first_repetition <= first_repetition_q;
      root_noise_clip <= noise_clip_q;
    end
  end

  // subcarrier buffer
  logic        repetition_ready;
  logic        input_error;
  logic        stream_first;
  logic [19:0] stream_data;

  prd_subcarrier_buffer u_subcarrier_buffer (
    .clk             (clk),
    .capture_clk     (capture_clk),
    .root_clk        (root_clk),
    .rst_n           (rst_n),
    .capture_enable  (capture_enable_q),
    .arm             (arm_q),
    .ant_valid       (ant_valid_q),
    .ant_start       (ant_start_q),
    .ant_data        (ant_data_q),
    .repetition_ready(repetition_ready),
    .input_error     (input_error),
    .root_start      (root_start_q),
    .buffer_select   (buffer_select_q),
    .stream_first    (stream_first),
    .stream_data     (stream_data)
  );

  // root and rotation
  logic signed [11:0] root_cosine;
  logic signed [11:0] root_sine;
  logic               rotated_first;
  logic signed [15:0] rotated_real;
  logic signed [15:0] rotated_imag;
  logic [39:0]        energy;
  logic               energy_valid;

  prd_root_generator u_root_generator (
    .clk         (root_clk),
    .stream_first(stream_first),
    .root_inverse(root_inverse),
    .cosine      (root_cosine),
    .sine        (root_sine)
  );

  prd_rotation u_rotation (
    .clk          (root_clk),
    .rst_n        (rst_n),
    .clear        (arm_q),
    .stream_first (stream_first),
    .stream_data  (stream_data),
    .cosine       (root_cosine),
    .sine         (root_sine),
    .rotated_first(rotated_first),
    .rotated_real (rotated_real),
    .rotated_imag (rotated_imag),
    .energy       (energy),
    .energy_valid (energy_valid)
  );

  // inverse transform
  logic               transform_first;
  logic signed [15:0] transform_real;
  logic signed [15:0] transform_imag;

  prd_ifft u_ifft (
    .clk      (root_clk),
    .rst_n    (rst_n),
    .clear    (arm_q),
    .in_first (rotated_first),
    .in_real  (rotated_real),
    .in_imag  (rotated_imag),
    .out_first(transform_first),
    .out_real (transform_real),
    .out_imag (transform_imag)
  );

  // power, noise and reorder
  logic        head_valid_next;
  logic [27:0] noise_sum_next;
  logic [23:0] wrap_power_next;
  logic        bin_valid_next;
  logic        bin_first_next;
  logic [23:0] bin_power_next;

  prd_power_noise u_power_noise (
    .clk             (root_clk),
    .rst_n           (rst_n),
    .clear           (arm_q),
    .energy_valid    (energy_valid),
    .energy          (energy),
    .noise_clip      (root_noise_clip),
    .root_slot       (root_slot),
    .first_repetition(first_repetition),
    .in_first        (transform_first),
    .in_real         (transform_real),
    .in_imag         (transform_imag),
    .head_valid      (head_valid_next),
    .noise_sum       (noise_sum_next),
    .wrap_power      (wrap_power_next),
    .bin_valid       (bin_valid_next),
    .bin_first       (bin_first_next),
    .bin_power       (bin_power_next)
  );

  // output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_repetition_ready <= 1'b0;
      sts_input_error <= 1'b0;
      head_valid <= 1'b0;
      noise_sum <= '0;
      wrap_power <= '0;
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_power <= '0;
    end else begin
      sts_repetition_ready <= repetition_ready;
      sts_input_error <= input_error;
      head_valid <= head_valid_next;
      bin_valid <= bin_valid_next;
      bin_first <= bin_first_next;
      if (head_valid_next) begin
        noise_sum <= noise_sum_next;
        wrap_power <= wrap_power_next;
      end
      if (bin_valid_next) begin
        bin_power <= bin_power_next;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |=> bin_first)
    else $error("head beat not followed by the first bin");

  assert property (@(posedge clk) disable iff (!rst_n) bin_first |-> $past(head_valid))
    else $error("first bin without a head beat in the cycle before");

  assert property (@(posedge clk) disable iff (!rst_n) (bin_valid && !bin_first) |-> $past(bin_valid))
    else $error("bin stream without a first bin");

endmodule
