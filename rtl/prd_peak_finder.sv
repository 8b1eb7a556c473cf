// Candidates of the first repetition: the largest local maxima of each cyclic-shift window.
// Window membership is tracked on the delay T(b) = 139 b + 69 against boundaries that step by 256 NCS.
// Each window keeps its strongest candidates in bin order, with their decisions against repetition 1's
// thresholds, and hands them over at its last bin to an output buffer that sends one per cycle.
module prd_peak_finder #(
  parameter int PEAKS = ginan_pkg::PEAKS_PER_WINDOW
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic [4:0]  windows,
  input  logic [7:0]  ncs,
  input  logic [30:0] entry_threshold,

  input  logic        stream_valid,
  input  logic        stream_first,

  input  logic        bin_valid,
  input  logic        bin_last,
  input  logic [3:0]  bin_slot,
  input  logic [7:0]  bin_number,
  input  logic [25:0] bin_power,
  input  logic        bin_local_max,
  input  logic        bin_accept,
  input  logic        bin_drop,

  output logic        peak_valid,
  output logic [3:0]  peak_slot,
  output logic [7:0]  peak_bin,
  output logic [25:0] peak_power,
  output logic        peak_accept,
  output logic        peak_drop
);

  localparam logic [15:0] TOP_DELAY = 16'd35584;
  localparam logic [15:0] BIN_DELAY = 16'd139;
  localparam logic [15:0] HALF_BIN_DELAY = 16'd69;
  localparam int ENTRY_WIDTH = 36;

  logic [15:0] window_span;
  logic [12:0] upper_span;
  logic [15:0] upper_start;
  logic [15:0] position;
  logic [15:0] next_position;
  logic [15:0] boundary;
  logic [15:0] next_boundary;
  logic        entered;
  logic        next_entered;
  logic        crossing;
  logic        in_zone0;
  logic        zone0_previous;
  logic        in_window;
  logic        region_start;
  logic        window4;
  logic        start4;
  logic        window5;

  logic                               candidate_valid;
  logic                               candidate_max;
  logic                               candidate_end;
  logic [3:0]                         candidate_slot;
  logic [ENTRY_WIDTH-1:0]             candidate;
  logic [PEAKS-1:0][ENTRY_WIDTH-1:0]  kept;
  logic [2:0]                         kept_count;
  logic [PEAKS-1:0]                   weakest;
  logic [PEAKS-1:0]                   weakest_next;
  logic [PEAKS-1:0][ENTRY_WIDTH-1:0]  inserted;
  logic [2:0]                         inserted_count;
  logic [25:0]                        weakest_power;
  logic                               full;
  logic                               insert;
  logic [PEAKS-1:0]                   at_or_after_weakest;
  logic [PEAKS-1:0][ENTRY_WIDTH-1:0]  outgoing;
  logic [2:0]                         outgoing_count;
  logic [3:0]                         outgoing_slot;

  // window boundaries of the occasion
  assign window_span = {ncs, 8'd0};
  assign upper_span = 13'(windows - 5'd1) * 13'(ncs);

  always_ff @(posedge clk) begin
    upper_start <= TOP_DELAY - {upper_span[7:0], 8'd0};
  end

  // Window 0 runs up from bin 0, the others down from the top of the root, so in bin order
  // we see window 0, a gap, then windows WINDOWS-1 down to 1.
  assign position = stream_first ? HALF_BIN_DELAY : next_position;
  assign boundary = stream_first ? upper_start : next_boundary;
  assign entered = stream_first ? 1'b0 : next_entered;
  assign in_zone0 = position < window_span;
  assign crossing = position >= boundary;
  assign in_window = in_zone0 || entered || crossing;
  assign region_start = stream_first || crossing || (zone0_previous && !in_zone0);

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      next_position <= position + BIN_DELAY;
      next_boundary <= crossing ? boundary + window_span : boundary;
      next_entered <= entered || crossing;
      zone0_previous <= in_zone0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window4 <= 1'b0;
      start4 <= 1'b0;
      window5 <= 1'b0;
    end else begin
      window4 <= stream_valid && in_window;
      start4 <= stream_valid && region_start;
      window5 <= window4;
    end
  end

  // candidate of this cycle, entry = {bin, power, accept, drop}
  // The entry threshold of a root is ready one cycle after its accept and drop thresholds, so it is compared here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_max <= 1'b0;
      candidate_end <= 1'b0;
    end else if (arm) begin
      candidate_max <= 1'b0;
      candidate_end <= 1'b0;
    end else begin
      candidate_max <= bin_valid && window5 && bin_local_max;
      candidate_end <= bin_valid && window5 && (bin_last || start4);
    end
  end

  assign candidate_valid = candidate_max && {5'd0, candidate[27:2]} >= entry_threshold;

  always_ff @(posedge clk) begin
    candidate <= {bin_number, bin_power, bin_accept, bin_drop};
    candidate_slot <= bin_slot;
  end

  // Candidates are never on adjacent bins, so the weakest entry can be found from the
  // registered list in the cycle after each insertion.
  always_comb begin
    weakest_next = '0;
    for (int i = 0; i < PEAKS; i++) begin
      weakest_next[i] = 1'b1;
      for (int j = 0; j < PEAKS; j++) begin
        if (j < i && kept[i][27:2] > kept[j][27:2]) begin
          weakest_next[i] = 1'b0;
        end
        if (j > i && kept[i][27:2] >= kept[j][27:2]) begin
          weakest_next[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    weakest <= weakest_next;
  end

  // insertion in bin order, the weakest entry leaving when the window is full
  always_comb begin
    weakest_power = '0;
    for (int i = 0; i < PEAKS; i++) begin
      if (weakest[i]) begin
        weakest_power = kept[i][27:2];
      end
    end
  end

  assign full = kept_count == 3'(PEAKS);
  assign insert = candidate_valid && (!full || candidate[27:2] > weakest_power);

  always_comb begin
    for (int i = 0; i < PEAKS; i++) begin
      at_or_after_weakest[i] = 1'b0;
      for (int j = 0; j <= i; j++) begin
        at_or_after_weakest[i] = at_or_after_weakest[i] | weakest[j];
      end
    end
  end

  always_comb begin
    inserted = kept;
    inserted_count = kept_count;
    if (insert && !full) begin
      for (int i = 0; i < PEAKS; i++) begin
        if (kept_count == 3'(i)) begin
          inserted[i] = candidate;
        end
      end
      inserted_count = kept_count + 3'd1;
    end else if (insert) begin
      for (int i = 0; i < PEAKS - 1; i++) begin
        if (at_or_after_weakest[i]) begin
          inserted[i] = kept[i + 1];
        end
      end
      inserted[PEAKS - 1] = candidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_count <= '0;
    end else if (arm || candidate_end) begin
      kept_count <= '0;
    end else begin
      kept_count <= inserted_count;
    end
  end

  always_ff @(posedge clk) begin
    kept <= inserted;
  end

  // output buffer, loaded at the end of each window and sent from entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outgoing_count <= '0;
    end else if (arm) begin
      outgoing_count <= '0;
    end else if (candidate_end) begin
      outgoing_count <= inserted_count;
    end else if (outgoing_count != 3'd0) begin
      outgoing_count <= outgoing_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_end) begin
      outgoing <= inserted;
      outgoing_slot <= candidate_slot;
    end else begin
      for (int i = 0; i < PEAKS - 1; i++) begin
        outgoing[i] <= outgoing[i + 1];
      end
    end
  end

  assign peak_valid = outgoing_count != 3'd0;
  assign peak_slot = outgoing_slot;
  assign {peak_bin, peak_power, peak_accept, peak_drop} = outgoing[0];

  assert property (@(posedge clk) disable iff (!rst_n) candidate_end |-> outgoing_count <= 3'd1)
    else $error("window ended before the previous window's peaks were sent");

endmodule
