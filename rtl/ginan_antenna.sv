// Antenna partition, which correlates one antenna's repetition with one root every 256 cycles.
// Subcarriers are captured into one half of the subcarrier buffer while roots read the other.
// Each root is tapered, rotated by the conjugate root, transformed and squared, and its bins
// leave in natural order PARTITION_LATENCY cycles after the root start, preceded by a head beat.
// The buffer's read side, the root generator, the rotation and the transform each have a clock
// gate of their own, open only over their part of a root.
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
  input  logic        ctl_share_valid,
  input  logic        ctl_write_half,
  input  logic        ctl_write_start,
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
  logic        share_valid_q;
  logic        write_half_q;
  logic        write_start_q;
  logic [7:0]  noise_clip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ant_valid_q <= 1'b0;
      ant_start_q <= 1'b0;
      clock_enable_q <= 1'b0;
      capture_enable_q <= 1'b0;
      arm_q <= 1'b0;
      write_half_q <= 1'b1;
      write_start_q <= 1'b0;
      root_start_q <= 1'b0;
    end else begin
      ant_valid_q <= ant_valid;
      ant_start_q <= ant_start;
      clock_enable_q <= ctl_clock_enable;
      capture_enable_q <= ctl_capture_enable;
      arm_q <= ctl_arm;
      write_half_q <= ctl_write_half;
      write_start_q <= ctl_write_start;
      root_start_q <= ctl_root_start;
    end
  end

  always_ff @(posedge clk) begin
    ant_data_q <= ant_data;
    root_slot_q <= ctl_root_slot;
    root_inverse_q <= ctl_root_inverse;
    first_repetition_q <= ctl_first_repetition;
    buffer_select_q <= ctl_buffer_select;
    share_valid_q <= ctl_share_valid;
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

  // Root cycles count from 0 in the cycle after root_start_q. Subcarrier k leaves the buffer in root
  // cycle STREAM_FIRST + k and reaches the transform five cycles later.
  //
  // The first sample is streamed six cycles after the root start. Six is the least that keeps the prefetch
  // queue from running dry when writes take every other cycle and a repetition's last two words are written
  // back to back.
  localparam int STREAM_OFFSET = 6;
  localparam int STREAM_FIRST = STREAM_OFFSET + 1;
  localparam int LAST_SUBCARRIER = ginan_pkg::SUBCARRIERS - 1;
  localparam int TRANSFORM_FIRST = STREAM_FIRST + 5;
  localparam int TRANSFORM_LATENCY = 272;

  // Last root cycle of each gated unit. The read side clears its stream register after subcarrier 138, the
  // root generator's multipliers lead the stream by three cycles, the energy takes subcarrier 138 six cycles
  // after the stream, and the transform's output register must take the root's last point.
  localparam int READ_LAST = STREAM_OFFSET + ginan_pkg::SUBCARRIERS;
  localparam int GENERATOR_LAST = STREAM_FIRST + LAST_SUBCARRIER + 2;
  localparam int ROTATION_LAST = STREAM_FIRST + LAST_SUBCARRIER + 6;
  localparam int TRANSFORM_LAST = TRANSFORM_FIRST + TRANSFORM_LATENCY + ginan_pkg::BINS - 2;

  // root cycle counter, idle once the latest root has left the transform
  localparam logic [9:0] ROOT_CYCLE_IDLE = 10'(TRANSFORM_LAST + 1);

  logic [9:0] root_cycle;
  logic [9:0] root_cycle_next;

  always_comb begin
    if (arm_q) begin
      root_cycle_next = ROOT_CYCLE_IDLE;
    end else if (root_start_q) begin
      root_cycle_next = '0;
    end else if (root_cycle < ROOT_CYCLE_IDLE) begin
      root_cycle_next = root_cycle + 10'd1;
    end else begin
      root_cycle_next = root_cycle;
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_cycle <= ROOT_CYCLE_IDLE;
    end else begin
      root_cycle <= root_cycle_next;
    end
  end

  // Unit clock enables, registered from the next root cycle so that each gate's enable comes from a flop.
  // The read side and the transform also open for the arm, which clears them with the rest of the root
  // pipeline. The arm comes while the root clock is stopped, so these two are registered on the free clock,
  // and the read side takes the root start from its port because it loads its read state in that cycle.
  logic read_enable;
  logic transform_enable;
  logic generator_enable;
  logic rotation_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      transform_enable <= 1'b0;
    end else begin
      read_enable <= ctl_arm || ctl_root_start || (root_cycle_next <= 10'(READ_LAST));
      transform_enable <= ctl_arm || (root_cycle_next <= 10'(TRANSFORM_LAST));
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_enable <= 1'b0;
      rotation_enable <= 1'b0;
    end else begin
      generator_enable <= (root_cycle_next >= 10'(STREAM_FIRST)) && (root_cycle_next <= 10'(GENERATOR_LAST));
      rotation_enable <= (root_cycle_next >= 10'(STREAM_FIRST)) && (root_cycle_next <= 10'(ROTATION_LAST));
    end
  end

  // The checks beside the gates take the end of each span from events of the data flow rather than from the
  // root cycle counter: energy_valid in root cycle ROTATION_LAST + 1 and the head beat in root cycle
  // TRANSFORM_LAST + 5. Root starts are at least 256 cycles apart, so only the transform's span reaches into
  // the next root, and at the head beat a later root is still in the transform if its root cycle is at most
  // LATER_ROOT_LAST.
  localparam int HEAD_DELAY = 4;
  localparam int LATER_ROOT_LAST = TRANSFORM_LAST + 1 + HEAD_DELAY - ginan_pkg::BINS;

  logic stream_first;
  logic energy_valid;
  logic head_valid_next;
  logic read_clk;
  logic generator_clk;
  logic rotation_clk;
  logic transform_clk;

  // subcarrier buffer read side
  prd_clock_gate u_read_gate (
    .clk        (root_clk),
    .enable     (read_enable),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n) (root_start_q || (root_cycle <= 10'(READ_LAST))) |-> read_enable)
    else $error("read side gate closed within its span");

  assert property (@(posedge clk) disable iff (!rst_n) energy_valid |-> !$past(read_enable, ROTATION_LAST - READ_LAST))
    else $error("read side gate open after subcarrier 138 left the buffer");

  assert property (@(posedge clk) disable iff (!rst_n) $rose(read_enable) |-> (root_start_q || arm_q))
    else $error("read side gate opened without a root start or an arm");

  // root generator
  prd_clock_gate u_generator_gate (
    .clk        (root_clk),
    .enable     (generator_enable),
    .test_enable(test_mode),
    .gated_clk  (generator_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   ((root_cycle >= 10'(STREAM_FIRST)) && (root_cycle <= 10'(GENERATOR_LAST))) |-> generator_enable)
    else $error("root generator gate closed within its span");

  assert property (@(posedge clk) disable iff (!rst_n) energy_valid |-> !$past(generator_enable, ROTATION_LAST - GENERATOR_LAST))
    else $error("root generator gate open after the multiplier of subcarrier 138");

  assert property (@(posedge clk) disable iff (!rst_n) $rose(generator_enable) |-> stream_first)
    else $error("root generator gate opened without the first subcarrier");

  // rotation data path
  prd_clock_gate u_rotation_gate (
    .clk        (root_clk),
    .enable     (rotation_enable),
    .test_enable(test_mode),
    .gated_clk  (rotation_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   ((root_cycle >= 10'(STREAM_FIRST)) && (root_cycle <= 10'(ROTATION_LAST))) |-> rotation_enable)
    else $error("rotation gate closed within its span");

  assert property (@(posedge clk) disable iff (!rst_n) energy_valid |-> !rotation_enable)
    else $error("rotation gate open after subcarrier 138 left the rotation");

  assert property (@(posedge clk) disable iff (!rst_n) $rose(rotation_enable) |-> stream_first)
    else $error("rotation gate opened without the first subcarrier");

  // transform
  prd_clock_gate u_transform_gate (
    .clk        (root_clk),
    .enable     (transform_enable),
    .test_enable(test_mode),
    .gated_clk  (transform_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n) (root_cycle <= 10'(TRANSFORM_LAST)) |-> transform_enable)
    else $error("transform gate closed within its span");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (head_valid_next && (root_cycle > 10'(LATER_ROOT_LAST))) |-> !$past(transform_enable, HEAD_DELAY))
    else $error("transform gate open after the root's last point");

  assert property (@(posedge clk) disable iff (!rst_n) $rose(transform_enable) |-> ($past(root_start_q) || arm_q))
    else $error("transform gate opened without a root start or an arm");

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
  logic [19:0] stream_data;

  prd_subcarrier_buffer #(.STREAM_OFFSET(STREAM_OFFSET)) u_subcarrier_buffer (
    .clk             (clk),
    .capture_clk     (capture_clk),
    .read_clk        (read_clk),
    .rst_n           (rst_n),
    .capture_enable  (capture_enable_q),
    .arm             (arm_q),
    .ant_valid       (ant_valid_q),
    .ant_start       (ant_start_q),
    .ant_data        (ant_data_q),
    .write_half      (write_half_q),
    .write_start     (write_start_q),
    .repetition_ready(repetition_ready),
    .input_error     (input_error),
    .root_start      (root_start_q),
    .root_cycle      (root_cycle),
    .buffer_select   (buffer_select_q),
    .share_valid     (share_valid_q),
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

  prd_root_generator u_root_generator (
    .clk         (generator_clk),
    .stream_first(stream_first),
    .root_inverse(root_inverse),
    .cosine      (root_cosine),
    .sine        (root_sine)
  );

  prd_rotation u_rotation (
    .clk          (root_clk),
    .data_clk     (rotation_clk),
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
    .clk      (transform_clk),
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
