// Head of the survivor list that is read in this repetition.
// The head entry is compared with the slot and bin of the stream, and on a match the prefetched next entry
// takes its place in the same cycle, so survivors on adjacent bins are served on consecutive cycles.
// A read reaches the queue four cycles after its request (the register beside the macro, the macro and
// its read register, then the wire back), and four queue entries cover that at one match per cycle.
module prd_list_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [8:0]  list_length,

  input  logic        stream_valid,
  input  logic [3:0]  stream_slot,
  input  logic [7:0]  stream_bin,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic [41:0] read_entry,

  output logic        match,
  output logic [29:0] match_statistic
);

  localparam int QUEUE_DEPTH = 4;

  logic [41:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [2:0]  outstanding;
  logic [2:0]  read_pending;
  logic [8:0]  read_pointer;
  logic        head_valid;
  logic [41:0] head_entry;
  logic        head_take;
  logic        more_entries;
  logic        entries_left;

  assign match = head_valid && stream_valid && head_entry[41:30] == {stream_slot, stream_bin};
  assign match_statistic = head_entry[29:0];

  assign head_take = (!head_valid || match) && queue_count != 3'd0;
  assign more_entries = read_pointer != list_length;
  assign read_request = more_entries && (outstanding != 3'(QUEUE_DEPTH) || head_take);
  assign read_address = read_pointer[7:0];
  assign entries_left = more_entries || outstanding != 3'd0;

  // requests and entries in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pending <= '0;
      outstanding <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (restart) begin
      read_pointer <= '0;
      read_pending <= '0;
      outstanding <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 9'd1;
      end
      read_pending <= {read_pending[1:0], read_request};
      outstanding <= outstanding + 3'(read_request) - 3'(head_take);
      if (read_pending[2]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (head_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(read_pending[2]) - 3'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      queue[queue_write] <= read_entry;
    end
  end

  // head entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (restart) begin
      head_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= 1'b1;
    end else if (match) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      head_entry <= queue[queue_read];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) match && entries_left |-> queue_count != 3'd0)
    else $error("list head has no prefetched entry to advance to");

  // The replacement is checked through a flag that the reset clears, because the simulator keeps a pending
  // |=> attempt across an asynchronous reset and judges it at the next edge of the gated clock, long after.
  // Synthesis removes the flag, which nothing else reads.
  logic replacement_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replacement_due <= 1'b0;
    end else begin
      replacement_due <= match && entries_left && !restart;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) replacement_due |-> head_valid)
    else $error("matched list head not replaced in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n) stream_valid && entries_left |-> head_valid)
    else $error("bin reached the list head before its entry");

  assert property (@(posedge clk) disable iff (!rst_n)
    stream_valid && head_valid |-> head_entry[41:30] >= {stream_slot, stream_bin})
    else $error("survivor passed by the stream");

  assert property (@(posedge clk) disable iff (!rst_n) list_length <= 9'd256)
    else $error("survivor list longer than its memory");

endmodule
