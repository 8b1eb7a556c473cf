// Sums the head beats and bins of the four antennas and labels the summed stream with its root.
// Both go through the same two adder levels, so the outputs here are the third cycle of the bin path.
// The root descriptors queued at each root start are taken at bin 0, and antenna 0's stream
// also gives the throughput figures of the occasion.
module prd_combine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              arm,

  input  logic              root_start,
  input  logic [3:0]        root_slot,
  input  logic [3:0]        root_repetition,
  input  logic              root_last,
  input  logic              root_last_repetition,

  input  logic [3:0]        head_valid,
  input  logic [3:0][27:0]  noise_sum,
  input  logic [3:0][23:0]  wrap_power,
  input  logic [3:0]        bin_valid,
  input  logic [3:0]        bin_first,
  input  logic [3:0][23:0]  bin_power,

  output logic              factor_load,
  output logic [3:0]        factor_repetition,
  output logic              factor_last_repetition,

  output logic              noise_valid,
  output logic [29:0]       noise_total,
  output logic [25:0]       wrap_total,

  output logic              stream_valid,
  output logic              stream_first,
  output logic [7:0]        stream_bin,
  output logic [3:0]        stream_slot,
  output logic              stream_last_root,
  output logic [25:0]       stream_power,

  output logic [15:0]       root_interval,
  output logic [4:0]        repetition_roots
);

  import ginan_pkg::*;

  localparam int ROOT_QUEUE_DEPTH = PARTITION_LATENCY / BINS + 2;
  localparam int POINTER_WIDTH = (ROOT_QUEUE_DEPTH > 4) ? 3 : 2;

  logic [9:0]       root_queue [ROOT_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] queue_write;
  logic [POINTER_WIDTH-1:0] queue_read;
  logic [3:0]       queue_count;
  logic [9:0]       queue_front;
  logic             head_second;
  logic             valid_second;
  logic             first_second;
  logic [1:0][24:0] bin_pair;
  logic [1:0][28:0] noise_pair;
  logic [1:0][24:0] wrap_pair;
  logic [15:0]      interval_count;
  logic [4:0]       roots_received;
  logic [4:0]       roots_counted;
  logic             root_complete;

  // root descriptors, queued at the root start and taken at bin 0
  always_ff @(posedge clk) begin
    if (root_start) begin
      root_queue[queue_write] <= {root_slot, root_repetition, root_last, root_last_repetition};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (arm) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (root_start) begin
        queue_write <= (queue_write == POINTER_WIDTH'(ROOT_QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (first_second) begin
        queue_read <= (queue_read == POINTER_WIDTH'(ROOT_QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + 4'(root_start) - 4'(first_second);
    end
  end

  assign queue_front = root_queue[queue_read];
  assign factor_load = head_second;
  assign factor_repetition = queue_front[5:2];
  assign factor_last_repetition = queue_front[0];

  // stream control, antenna 0 stands for all four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_second <= 1'b0;
      valid_second <= 1'b0;
      first_second <= 1'b0;
      noise_valid <= 1'b0;
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
    end else begin
      head_second <= head_valid[0];
      valid_second <= bin_valid[0];
      first_second <= bin_first[0];
      noise_valid <= head_second;
      stream_valid <= valid_second;
      stream_first <= first_second;
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    bin_pair[0] <= {1'b0, bin_power[0]} + {1'b0, bin_power[1]};
    bin_pair[1] <= {1'b0, bin_power[2]} + {1'b0, bin_power[3]};
    stream_power <= {1'b0, bin_pair[0]} + {1'b0, bin_pair[1]};
  end

  // The partitions hold the head beat's values until their next one, so only the totals need an enable.
  always_ff @(posedge clk) begin
    noise_pair[0] <= {1'b0, noise_sum[0]} + {1'b0, noise_sum[1]};
    noise_pair[1] <= {1'b0, noise_sum[2]} + {1'b0, noise_sum[3]};
    wrap_pair[0] <= {1'b0, wrap_power[0]} + {1'b0, wrap_power[1]};
    wrap_pair[1] <= {1'b0, wrap_power[2]} + {1'b0, wrap_power[3]};
    if (head_second) begin
      noise_total <= {1'b0, noise_pair[0]} + {1'b0, noise_pair[1]};
      wrap_total <= {1'b0, wrap_pair[0]} + {1'b0, wrap_pair[1]};
    end
  end

  // bin number and root of the summed stream
  always_ff @(posedge clk) begin
    if (first_second) begin
      stream_bin <= '0;
      stream_slot <= queue_front[9:6];
      stream_last_root <= queue_front[1];
    end else if (valid_second) begin
      stream_bin <= stream_bin + 8'd1;
    end
  end

  // throughput figures
  assign root_complete = stream_valid && stream_bin == 8'd255;
  assign roots_counted = roots_received + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (stream_first) begin
      interval_count <= 16'd1;
    end else if (interval_count != 16'hFFFF) begin
      interval_count <= interval_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_interval <= '0;
      repetition_roots <= '0;
      roots_received <= '0;
    end else if (arm) begin
      root_interval <= '0;
      repetition_roots <= '0;
      roots_received <= '0;
    end else begin
      if (stream_first && stream_slot != 4'd0 && interval_count > root_interval) begin
        root_interval <= interval_count;
      end
      if (root_complete && stream_last_root) begin
        roots_received <= '0;
        if (repetition_roots == 5'd0 || roots_counted < repetition_roots) begin
          repetition_roots <= roots_counted;
        end
      end else if (root_complete) begin
        roots_received <= roots_counted;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    head_valid == {4{head_valid[0]}} && bin_valid == {4{bin_valid[0]}} && bin_first == {4{bin_first[0]}})
    else $error("antenna streams out of lockstep");

  // As in the list head, the next-cycle check goes through a flag that the reset clears, because the simulator
  // keeps a pending |=> attempt across an asynchronous reset. Synthesis removes the flag, which nothing else reads.
  logic bin_zero_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_zero_due <= 1'b0;
    end else begin
      bin_zero_due <= head_valid[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) bin_zero_due |-> bin_first[0] && bin_valid[0])
    else $error("head beat not followed by bin 0");

  // The same holds for $past, whose sample from before a core reset is compared at the first edge after it,
  // so the previous bin is kept in a flag that the reset clears. Synthesis removes it too.
  logic bin_valid_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid_before <= 1'b0;
    end else begin
      bin_valid_before <= bin_valid[0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) bin_valid[0] && !bin_first[0] |-> bin_valid_before)
    else $error("bins that do not start with bin 0");

  assert property (@(posedge clk) disable iff (!rst_n) root_start |-> queue_count != 4'(ROOT_QUEUE_DEPTH))
    else $error("root descriptor queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) first_second |-> queue_count != 4'd0)
    else $error("bins of a root that was never started");

endmodule
