// Register ring node. Every byte passes through a 12-stage line, so it leaves exactly 12 ring cycles after it
// entered. When the eighth byte of a frame for this node arrives, the access is handed to the core through a
// four-phase request and acknowledge. The answer is written into bytes 3 to 7 at the edge that moves byte 3
// into the output stage, and an access that has no acknowledge by then is answered Busy.
module prd_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_response,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam int LINE_STAGES = 12;
  localparam logic [7:0] NODE_ADDRESS = 8'h47;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;

  // Line stages are numbered from 0 at the input. At the decision edge byte 7 is on the input and byte 0 in
  // stage 6. The answer count starts at 6 there and reaches 0 just before the seventh edge after it, which
  // moves bytes 3 to 7 from stages 10 to 6 into stages 11 to 7.
  localparam logic [2:0] ANSWER_DELAY = 3'd6;

  // ring side
  logic [7:0]  line_data [LINE_STAGES];
  logic [LINE_STAGES-1:0] line_frame;
  logic        frame_previous;
  logic        frame_tracked;
  logic [3:0]  byte_count;
  logic        frame_start;
  logic        frame_kept;
  logic [3:0]  byte_index;
  logic        addressed;
  logic        command_read;
  logic        command_write;
  logic        core_ready_sync;
  logic        acknowledge_sync;
  logic        request;
  logic        issue;
  logic        answer_pending;
  logic [2:0]  answer_count;
  logic        answer_read;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;
  logic        acknowledge_now;
  logic        replace_now;
  logic [7:0]  status_now;
  logic [31:0] data_now;

  // core side
  logic        request_sync;
  logic        request_previous;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] core_answer_data;
  logic        core_answer_error;

  // frame tracking
  // This flop has no reset and samples the strobe during a ring reset too. After the release it tells a frame
  // that starts in the first cycle apart from the tail of one that began during the reset, which is dropped.
  always_ff @(posedge ring_clk) begin
    frame_previous <= ring_in_frame;
  end

  assign frame_start = ring_in_frame & ~frame_previous;
  assign frame_kept = ring_in_frame & (frame_start | frame_tracked);
  assign byte_index = frame_start ? 4'd0 : byte_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_tracked <= 1'b0;
      byte_count <= '0;
    end else begin
      frame_tracked <= frame_kept;
      if (!frame_kept) begin
        byte_count <= '0;
      end else if (byte_index != 4'd8) begin
        byte_count <= byte_index + 4'd1;
      end
    end
  end

  // decision on the eighth byte
  assign addressed = frame_kept & (byte_index == 4'd7) & (line_data[6] == NODE_ADDRESS);
  assign command_read = (line_data[5] == COMMAND_READ);
  assign command_write = (line_data[5] == COMMAND_WRITE);
  assign issue = addressed & (command_read | command_write) & core_ready_sync & ~request & ~acknowledge_sync;

  // answer
  assign acknowledge_now = request & acknowledge_sync;
  assign replace_now = answer_pending & (answer_count == 3'd0);
  assign status_now = acknowledge_now ? (core_answer_error ? STATUS_ERROR : STATUS_DONE) : answer_status;
  assign data_now = acknowledge_now ? core_answer_data : answer_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      answer_pending <= 1'b0;
      answer_count <= '0;
      answer_read <= 1'b0;
      answer_status <= '0;
      answer_data <= '0;
    end else begin
      if (addressed) begin
        answer_pending <= 1'b1;
        answer_count <= ANSWER_DELAY;
        answer_read <= command_read;
        answer_status <= (command_read | command_write) ? STATUS_BUSY : STATUS_ERROR;
        answer_data <= '0;
      end else if (answer_pending) begin
        answer_count <= answer_count - 3'd1;
        if (replace_now) begin
          answer_pending <= 1'b0;
        end
      end

      if (acknowledge_now) begin
        answer_status <= status_now;
        answer_data <= data_now;
      end

      if (issue) begin
        request <= 1'b1;
      end else if (acknowledge_now || replace_now) begin
        request <= 1'b0;
      end
    end
  end

  // The access fields have no reset and change only at an issue, when the core has dropped its acknowledge,
  // so a ring reset never changes them under a request that the core is still taking.
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      core_write <= command_write;
      core_address <= line_data[4];
      core_write_data <= {line_data[3], line_data[2], line_data[1], line_data[0]};
    end
  end

  // delay line
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int s = 0; s < LINE_STAGES; s++) begin
        line_data[s] <= '0;
        line_frame[s] <= 1'b0;
      end
    end else begin
      line_frame[0] <= frame_kept;
      line_data[0] <= (ring_in_frame & ~frame_kept) ? 8'h00 : ring_in_data;
      for (int s = 1; s < LINE_STAGES; s++) begin
        line_frame[s] <= line_frame[s-1];
        line_data[s] <= line_data[s-1];
      end

      if (replace_now) begin
        line_data[7] <= status_now;
        if (answer_read) begin
          line_data[8] <= data_now[7:0];
          line_data[9] <= data_now[15:8];
          line_data[10] <= data_now[23:16];
          line_data[11] <= data_now[31:24];
        end
      end
    end
  end

  assign ring_out_data = line_data[LINE_STAGES-1];
  assign ring_out_frame = line_frame[LINE_STAGES-1];

  // crossings into the ring domain
  prd_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  prd_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // Resets to 1, like request_previous, so a request raised before or during a core reset is never taken.
  prd_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // core side of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      core_request <= 1'b0;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      request_previous <= request_sync;
      core_request <= request_sync & ~request_previous;
      acknowledge <= request_sync & (acknowledge | core_response);
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_response) begin
      core_answer_data <= core_read_data;
      core_answer_error <= core_error;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) core_request |=> core_response)
    else $error("register file did not answer in the cycle after the request");

endmodule
