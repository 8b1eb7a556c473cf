// Runs one occasion from an accepted arm to its end report. An arm is checked against the configuration
// and copies it. Antenna starts open repetitions in alternating buffer halves, and each repetition that
// some antenna completes is issued as ROOTS root starts, 256 cycles apart, reading its own half. The
// occasion ends after REPETITIONS repetitions or on the repetition timeout, once the datapath has decided
// the last root and the end report has a queue entry.
module prd_scheduler
  import ginan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               arm_request,
  input  logic [4:0]         cfg_roots,
  input  logic [3:0]         cfg_repetitions,
  input  logic [4:0]         cfg_windows,
  input  logic [7:0]         cfg_ncs,
  input  logic [12:0]        cfg_symbol_cycles,
  input  logic [7:0]         cfg_noise_clip,
  input  logic [15:0]        cfg_entry_factor,
  input  logic [15:0][7:0]   cfg_root_index,
  input  logic [15:0][7:0]   cfg_root_inverse,
  input  logic [11:0][15:0]  cfg_accept_factor,
  input  logic [11:0][15:0]  cfg_drop_factor,
  output logic               running,
  output logic               arm_refused_event,
  output logic               input_error_event,
  output logic               timeout_event,
  input  logic [3:0]         repetition_start,
  input  logic [3:0]         repetition_ready,
  input  logic [3:0]         input_error,
  output logic [3:0]         occ_repetitions,
  output logic [4:0]         occ_windows,
  output logic [7:0]         occ_ncs,
  output logic [15:0]        occ_entry_factor,
  output logic [11:0][15:0]  occ_accept_factor,
  output logic [11:0][15:0]  occ_drop_factor,
  output logic               ctl_clock_enable,
  output logic               ctl_capture_enable,
  output logic               ctl_arm,
  output logic               ctl_root_start,
  output logic [3:0]         ctl_root_slot,
  output logic [7:0]         ctl_root_index,
  output logic [7:0]         ctl_root_inverse,
  output logic               ctl_first_repetition,
  output logic               ctl_buffer_select,
  output logic [7:0]         ctl_noise_clip,
  output logic [3:0]         root_repetition,
  output logic               root_last,
  output logic               root_last_repetition,
  input  logic               repetition_done,
  input  logic               detection_pushed,
  input  logic               detection_dropped,
  output logic               end_push,
  output logic [47:0]        end_word,
  input  logic               end_space
);

  localparam logic [2:0] PEAKS = 3'(PEAKS_PER_WINDOW);
  localparam logic [5:0] READY_WINDOW = 6'd63;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [8:0] START_SPACING = 9'd256;

  // arm check
  logic [12:0] window_span;
  logic [12:0] peak_slots;
  logic [13:0] root_span;
  logic        configuration_valid;
  logic        arm_pending;
  logic        arm_accept;

  assign window_span = cfg_windows * cfg_ncs;
  assign peak_slots = cfg_roots * cfg_windows * PEAKS;
  assign root_span = {cfg_roots + 6'd1, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration_valid <= 1'b0;
      arm_pending <= 1'b0;
      arm_refused_event <= 1'b0;
    end else begin
      configuration_valid <= (cfg_roots inside {[5'd1:5'd16]})
                           & (cfg_repetitions inside {[4'd1:4'd12]})
                           & (cfg_windows inside {[5'd1:5'd16]})
                           & (cfg_ncs inside {[8'd1:8'd139]})
                           & (window_span <= 13'd139)
                           & (peak_slots <= 13'd256)
                           & (root_span <= {1'b0, cfg_symbol_cycles});
      arm_pending <= arm_request;
      arm_refused_event <= arm_pending & (running | ~configuration_valid);
    end
  end

  assign arm_accept = arm_pending & ~running & configuration_valid;

  // occasion copy
  logic [4:0]        occ_roots;
  logic [14:0]       occ_timeout_cycles;
  logic [15:0][7:0]  occ_root_index;
  logic [15:0][7:0]  occ_root_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_roots <= '0;
      occ_repetitions <= '0;
      occ_windows <= '0;
      occ_ncs <= '0;
      occ_timeout_cycles <= '0;
      occ_entry_factor <= '0;
      occ_root_index <= '0;
      occ_root_inverse <= '0;
      occ_accept_factor <= '0;
      occ_drop_factor <= '0;
      ctl_noise_clip <= '0;
    end else if (arm_accept) begin
      occ_roots <= cfg_roots;
      occ_repetitions <= cfg_repetitions;
      occ_windows <= cfg_windows;
      occ_ncs <= cfg_ncs;
      occ_timeout_cycles <= {1'b0, cfg_symbol_cycles, 1'b0} + {2'b00, cfg_symbol_cycles};
      occ_entry_factor <= cfg_entry_factor;
      occ_root_index <= cfg_root_index;
      occ_root_inverse <= cfg_root_inverse;
      occ_accept_factor <= cfg_accept_factor;
      occ_drop_factor <= cfg_drop_factor;
      ctl_noise_clip <= cfg_noise_clip;
    end
  end

  // occasion state
  logic        ending;
  logic        timed_out;
  logic        input_error_seen;
  logic        dropped_seen;
  logic [7:0]  detections;
  logic [15:0] occasion_number;
  logic [3:0]  repetitions_begun;
  logic [3:0]  repetitions_done;
  logic [2:0]  settle_count;
  logic        accepting;
  logic        begin_repetition;
  logic        timeout_now;
  logic        drained;

  assign accepting = running & ~ending;

  // start events
  logic [2:0][3:0] start_delay;
  logic            arm_echo;
  logic            start_gate;
  logic [3:0]      start_now;
  logic [8:0]      start_age;
  logic            start_event;
  logic            open_half;
  logic [3:0]      antenna_half;

  // A start reaches the partitions one register after us, and they take it once their copy of ctl_arm,
  // two registers behind ours, has fallen, so we listen from the second cycle after ctl_arm. Starts are
  // then delayed by three cycles, because a repetition's ready pulse can reach us two cycles after the
  // next start of the same antenna.
  assign start_gate = accepting & ~ctl_arm & ~arm_echo;
  assign start_now = start_delay[2];
  assign start_event = (|start_now) & (start_age >= START_SPACING);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      arm_echo <= 1'b0;
      start_age <= START_SPACING;
      open_half <= 1'b1;
      antenna_half <= 4'hF;
    end else begin
      start_delay <= {start_delay[1:0], repetition_start & {4{start_gate}}};
      arm_echo <= ctl_arm;

      if (arm_accept) begin
        start_age <= START_SPACING;
        open_half <= 1'b1;
        antenna_half <= 4'hF;
      end else begin
        if (start_event) begin
          start_age <= 9'd1;
          open_half <= ~open_half;
        end else if (start_age != START_SPACING) begin
          start_age <= start_age + 9'd1;
        end

        for (int a = 0; a < 4; a++) begin
          if (start_now[a]) begin
            antenna_half[a] <= start_event ? ~open_half : open_half;
          end
        end
      end
    end
  end

  // Readiness per buffer half. A ready pulse counts for the repetition in the half that its antenna
  // last started, so a slow antenna still completes the previous repetition after another antenna has
  // opened the next one. A start event reopens its half, abandoning whatever was left there.
  logic [1:0][3:0] half_seen;
  logic [1:0][5:0] half_count;
  logic [1:0]      half_closed;
  logic [1:0][3:0] half_arrival;
  logic [1:0]      half_reopen;
  logic [1:0]      half_full;
  logic            declare;
  logic            declare_half;
  logic            pending;
  logic            pending_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_arrival[h] = repetition_ready & ((h == 1) ? antenna_half : ~antenna_half) & {4{~half_closed[h]}};
    assign half_reopen[h] = start_event & (open_half != 1'(h));
    assign half_full[h] = accepting & ~half_closed[h] & ~half_reopen[h]
                        & ((&(half_seen[h] | half_arrival[h])) | (half_count[h] == READY_WINDOW));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_seen[h] <= '0;
        half_count[h] <= '0;
        half_closed[h] <= 1'b1;
      end else if (arm_accept) begin
        half_seen[h] <= '0;
        half_count[h] <= '0;
        half_closed[h] <= 1'b1;
      end else if (half_reopen[h]) begin
        half_seen[h] <= '0;
        half_count[h] <= '0;
        half_closed[h] <= 1'b0;
      end else begin
        half_seen[h] <= half_seen[h] | half_arrival[h];
        if (((|half_arrival[h]) || half_count[h] != 6'd0) && half_count[h] != READY_WINDOW) begin
          half_count[h] <= half_count[h] + 6'd1;
        end
        if (declare && declare_half == 1'(h)) begin
          half_closed[h] <= 1'b1;
        end
      end
    end
  end

  // the older half goes first, the other is declared in the next cycle
  assign declare = |half_full;
  assign declare_half = half_full[~open_half] ? ~open_half : open_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_half <= 1'b0;
    end else if (arm_accept) begin
      pending <= 1'b0;
    end else if (declare) begin
      pending <= 1'b1;
      pending_half <= declare_half;
    end else if (begin_repetition) begin
      pending <= 1'b0;
    end
  end

  // root issue
  logic       issuing;
  logic       issue_half;
  logic [3:0] slot;
  logic [8:0] root_timer;
  logic       root_start_now;
  logic       slot_last;

  assign begin_repetition = accepting & pending & ~issuing & ctl_clock_enable;
  assign root_start_now = issuing & (root_timer == 9'd0);
  assign slot_last = ({1'b0, slot} == occ_roots - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_half <= 1'b0;
      slot <= '0;
      root_timer <= '0;
    end else begin
      if (begin_repetition) begin
        issuing <= 1'b1;
        issue_half <= pending_half;
        slot <= '0;
      end else if (root_start_now) begin
        issuing <= ~slot_last;
        slot <= slot + 4'd1;
      end

      // The sequential test swaps its lists between repetitions, so the first root of the next repetition
      // waits 16 cycles longer than a root within one.
      if (root_start_now && slot_last) begin
        root_timer <= 9'd271;
      end else if (root_start_now) begin
        root_timer <= 9'd255;
      end else if (root_timer != 9'd0) begin
        root_timer <= root_timer - 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_root_start <= 1'b0;
      ctl_root_slot <= '0;
      ctl_root_index <= '0;
      ctl_root_inverse <= '0;
      ctl_first_repetition <= 1'b0;
      ctl_buffer_select <= 1'b0;
      root_repetition <= '0;
      root_last <= 1'b0;
      root_last_repetition <= 1'b0;
    end else begin
      ctl_root_start <= root_start_now;
      if (root_start_now) begin
        ctl_root_slot <= slot;
        ctl_root_index <= occ_root_index[slot];
        ctl_root_inverse <= occ_root_inverse[slot];
        ctl_first_repetition <= (repetitions_begun == 4'd1);
        ctl_buffer_select <= issue_half;
        root_repetition <= repetitions_begun;
        root_last <= slot_last;
        root_last_repetition <= (repetitions_begun == occ_repetitions);
      end
    end
  end

  // repetition timeout
  logic [14:0] timeout_count;

  assign timeout_now = accepting & ~begin_repetition & (timeout_count == occ_timeout_cycles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (arm_accept || begin_repetition) begin
      timeout_count <= '0;
    end else if (accepting) begin
      timeout_count <= timeout_count + 15'd1;
    end
  end

  // The end report waits SETTLE_CYCLES after the last decision, so that a detection pushed just after
  // repetition_done, and its drop flag, still belong to this occasion.
  assign drained = running & ending & ~issuing & (repetitions_done == repetitions_begun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ending <= 1'b0;
      timed_out <= 1'b0;
      input_error_seen <= 1'b0;
      dropped_seen <= 1'b0;
      detections <= '0;
      occasion_number <= '0;
      repetitions_begun <= '0;
      repetitions_done <= '0;
      settle_count <= '0;
      ctl_arm <= 1'b0;
      ctl_capture_enable <= 1'b0;
      ctl_clock_enable <= 1'b0;
      timeout_event <= 1'b0;
      input_error_event <= 1'b0;
      end_push <= 1'b0;
      end_word <= '0;
    end else begin
      ctl_arm <= arm_accept;
      timeout_event <= timeout_now;
      input_error_event <= |input_error;
      end_push <= 1'b0;

      if (arm_accept) begin
        running <= 1'b1;
        ending <= 1'b0;
        timed_out <= 1'b0;
        input_error_seen <= 1'b0;
        dropped_seen <= 1'b0;
        detections <= '0;
        occasion_number <= occasion_number + 16'd1;
        repetitions_begun <= '0;
        repetitions_done <= '0;
        settle_count <= '0;
        ctl_capture_enable <= 1'b1;
      end else if (running) begin
        if (|input_error) begin
          input_error_seen <= 1'b1;
        end
        if (detection_dropped) begin
          dropped_seen <= 1'b1;
        end
        if (detection_pushed && !detection_dropped && detections != 8'hFF) begin
          detections <= detections + 8'd1;
        end
        if (repetition_done) begin
          repetitions_done <= repetitions_done + 4'd1;
        end

        if (declare) begin
          ctl_clock_enable <= 1'b1;
        end

        if (begin_repetition) begin
          repetitions_begun <= repetitions_begun + 4'd1;
          if (repetitions_begun + 4'd1 == occ_repetitions) begin
            ending <= 1'b1;
          end
        end

        if (timeout_now) begin
          timed_out <= 1'b1;
          ending <= 1'b1;
        end

        if (drained && settle_count != SETTLE_CYCLES) begin
          settle_count <= settle_count + 3'd1;
        end

        if (drained && settle_count == SETTLE_CYCLES && end_space && !end_push) begin
          end_push <= 1'b1;
          end_word <= {2'b10, repetitions_begun, timed_out, input_error_seen, dropped_seen, 1'b0,
                       detections, 14'd0, occasion_number};
        end

        if (end_push) begin
          running <= 1'b0;
          ctl_clock_enable <= 1'b0;
          ctl_capture_enable <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ctl_root_start |-> $past(ctl_clock_enable))
    else $error("root start without the partition clock enabled one cycle before");
  assert property (@(posedge clk) disable iff (!rst_n) end_push |=> !running)
    else $error("occasion still running after its end report");

endmodule
