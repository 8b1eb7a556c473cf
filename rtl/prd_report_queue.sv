// Sixteen-entry report queue that shifts towards entry 0, so the report port is driven straight from flops.
// Detection reports are dropped in the cycle of their push once 15 entries are occupied, which keeps the
// last entry for the end report.
module prd_report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        detection_push,
  input  logic [47:0] detection_word,
  input  logic        end_push,
  input  logic [47:0] end_word,
  input  logic        end_arm_refused,
  output logic        detection_dropped,
  output logic        end_space,
  output logic        rpt_valid,
  output logic [47:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int DEPTH = 16;

  logic              queue_clk;
  logic [DEPTH-1:0]  occupied;
  logic [47:0]       entry [DEPTH];
  logic              pop;
  logic              push;
  logic [47:0]       push_word;
  logic [DEPTH-1:0]  write_here;
  logic [DEPTH-1:0]  shift_down;

  assign pop = occupied[0] & rpt_ready;
  assign detection_dropped = detection_push & occupied[DEPTH-2];
  assign push = (detection_push & ~occupied[DEPTH-2]) | (end_push & ~occupied[DEPTH-1]);
  // End report bit 38 is the scheduler's refused-arm flag, taken in the push cycle itself
  assign push_word = end_push ? {end_word[47:39], end_arm_refused, end_word[37:0]} : detection_word;
  assign end_space = ~occupied[DEPTH-1];
  assign rpt_valid = occupied[0];
  assign rpt_data = entry[0];

  prd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (detection_push | end_push | pop),
    .test_enable(test_mode),
    .gated_clk  (queue_clk)
  );

  // A push goes to the first free entry, or to the last occupied one when a pop shifts the queue in the same cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        below_occupied;
    logic        above_occupied;
    logic [47:0] above_entry;

    if (i == 0) begin : g_first
      assign below_occupied = 1'b1;
    end else begin : g_rest
      assign below_occupied = occupied[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign above_occupied = 1'b0;
      assign above_entry = '0;
    end else begin : g_inner
      assign above_occupied = occupied[i+1];
      assign above_entry = entry[i+1];
    end

    assign write_here[i] = push & (pop ? (occupied[i] & ~above_occupied) : (~occupied[i] & below_occupied));
    assign shift_down[i] = pop & above_occupied;

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (write_here[i]) begin
        entry[i] <= push_word;
      end else if (shift_down[i]) begin
        entry[i] <= above_entry;
      end
    end
  end

  // occupancy, as a thermometer code from entry 0
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push && !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(end_push && detection_push))
    else $error("end report and detection report pushed in the same cycle");
  assert property (@(posedge clk) disable iff (!rst_n) end_push |-> end_space)
    else $error("end report pushed without a free entry");

endmodule
