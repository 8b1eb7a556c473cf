// Runs one occasion from an accepted arm to its end report. An arm is checked against the configuration
// and copies it. Antenna starts open repetitions in the buffer halves, and the partitions write each
// antenna's first start of the open repetition into its half. We keep every antenna's share state, so each
// repetition that some antenna completes is issued as ROOTS root starts, 256 cycles apart, reading its own half
// with a flag per antenna for a complete share. The occasion ends after REPETITIONS repetitions or on the
// repetition timeout, once the datapath has decided the last root and the end report has a queue entry.
module prd_scheduler
  import ginan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               arm_request,
  input  logic [4:0]         cfg_roots,
  input  logic [3:0]         cfg_repetitions,
  input  logic [4:0]         cfg_windows,
  input  logic [7:0]         cfg_ncs,
  input  logic [12:0]        cfg_symbol_cycles,
  input  logic [7:0]         cfg_noise_clip,
  input  logic [15:0]        cfg_entry_factor,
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
  output logic [7:0]         ctl_root_inverse,
  output logic               ctl_first_repetition,
  output logic               ctl_buffer_select,
  output logic [3:0]         ctl_share_valid,
  output logic               ctl_write_half,
  output logic [3:0]         ctl_write_start,
  output logic [7:0]         ctl_noise_clip,
  output logic [3:0]         root_repetition,
  output logic               root_last,
  output logic               root_last_repetition,
  input  logic               repetition_done,
  input  logic               detection_pushed,
  input  logic               detection_dropped,
  output logic               end_push,
  output logic [47:0]        end_word,
  output logic               end_arm_refused,
  input  logic               end_space
);

  localparam logic [2:0] PEAKS = 3'(PEAKS_PER_WINDOW);
  localparam logic [5:0] READY_WINDOW = 6'd63;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [8:0] START_SPACING = 9'd256;
  localparam logic [8:0] DRAIN_END = 9'd112;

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

  // occasion clocks
  logic copy_clk;
  logic counter_clk;
  logic counter_enable;

  assign counter_enable = running | arm_accept;

  prd_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (arm_accept),
    .test_enable(test_mode),
    .gated_clk  (copy_clk)
  );

  prd_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_enable),
    .test_enable(test_mode),
    .gated_clk  (counter_clk)
  );

  // occasion copy
  // Only an accepted arm opens the copy's clock, so a refused arm leaves the copy of a running occasion as it is.
  logic [4:0]        occ_roots;
  logic [12:0]       occ_symbol_cycles;
  logic [14:0]       occ_timeout_cycles;
  logic [15:0][7:0]  occ_root_inverse;

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      occ_roots <= '0;
      occ_symbol_cycles <= '0;
      occ_repetitions <= '0;
      occ_windows <= '0;
      occ_ncs <= '0;
      occ_timeout_cycles <= '0;
      occ_entry_factor <= '0;
      occ_root_inverse <= '0;
      occ_accept_factor <= '0;
      occ_drop_factor <= '0;
      ctl_noise_clip <= '0;
    end else begin
      occ_roots <= cfg_roots;
      occ_symbol_cycles <= cfg_symbol_cycles;
      occ_repetitions <= cfg_repetitions;
      occ_windows <= cfg_windows;
      occ_ncs <= cfg_ncs;
      occ_timeout_cycles <= {1'b0, cfg_symbol_cycles, 1'b0} + {2'b00, cfg_symbol_cycles};
      occ_entry_factor <= cfg_entry_factor;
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
  logic [2:0]      open_delay;
  logic            arm_echo;
  logic            start_gate;
  logic [3:0]      start_seen;
  logic [3:0]      start_counted;
  logic            open_try;
  logic            open_now;
  logic            open_reuse;
  logic [1:0]      half_busy;
  logic [3:0]      share_half;
  logic [3:0]      share_live;
  logic [3:0]      share_held;
  logic [1:0][3:0] share_complete;
  logic [3:0]      newest_live;
  logic            newest_shared;
  logic [13:0]     newest_age;
  logic [13:0]     older_age;
  logic            older_recent;
  logic            older_taken;
  logic [3:0]      joined;
  logic [3:0]      write_start_now;
  logic [8:0]      start_age;
  logic            start_event;

  // A start reaches the partitions one register after us, and they take it once their copy of ctl_arm,
  // two registers behind ours, has fallen, so we listen from the second cycle after ctl_arm until the
  // capture enable falls. Once the occasion stops accepting repetitions a start opens none.
  assign start_gate = running & ctl_capture_enable & ~ctl_arm & ~arm_echo;
  assign start_seen = repetition_start & {4{start_gate}};
  assign start_counted = start_seen & {4{accepting}};

  // Each start is decided as it arrives, so that the partitions know its half before they write its first word.
  // Only an antenna's first start in the open repetition is written, also after the last repetition has begun.
  // An opening never takes a half whose repetition waits or is being processed, nor the older half while a share
  // there is still being written up to a symbol and 256 cycles after that half opened. It takes the newest
  // repetition's half instead when no more than one antenna is still writing there, as after a stray start, and
  // otherwise the start opens nothing and is not written.
  assign newest_live = share_live & ~(share_half ^ {4{ctl_write_half}});
  assign newest_shared = |(newest_live & (newest_live - 4'd1));
  assign older_recent = older_age < ({1'b0, occ_symbol_cycles} + 14'd256);
  assign older_taken = half_busy[~ctl_write_half] | (older_recent & (|(share_live & (share_half ^ {4{ctl_write_half}}))));
  assign open_try = (|start_counted) & (start_age >= START_SPACING);
  assign open_reuse = older_taken;
  assign open_now = open_try & ~(open_reuse & (half_busy[ctl_write_half] | newest_shared));
  assign write_start_now = open_now ? start_counted : (start_seen & ~joined & {4{start_age < START_SPACING}});

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= '0;
      ctl_write_half <= 1'b1;
      ctl_write_start <= '0;
    end else if (arm_accept) begin
      joined <= '0;
      ctl_write_half <= 1'b1;
      ctl_write_start <= '0;
    end else begin
      joined <= open_now ? start_counted : (joined | start_seen);
      ctl_write_start <= write_start_now;
      if (open_now && !open_reuse) begin
        ctl_write_half <= ~ctl_write_half;
      end
    end
  end

  // The start spacing can still be counting when an occasion times out, so it stays on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= START_SPACING;
      newest_age <= '1;
      older_age <= '1;
    end else if (arm_accept) begin
      start_age <= START_SPACING;
      newest_age <= '1;
      older_age <= '1;
    end else begin
      if (open_now) begin
        start_age <= 9'd1;
      end else if (start_age != START_SPACING) begin
        start_age <= start_age + 9'd1;
      end

      if (open_now) begin
        newest_age <= 14'd1;
      end else if (newest_age != '1) begin
        newest_age <= newest_age + 14'd1;
      end

      if (open_now && !open_reuse) begin
        older_age <= (newest_age == '1) ? newest_age : newest_age + 14'd1;
      end else if (older_age != '1) begin
        older_age <= older_age + 14'd1;
      end
    end
  end

  // Shares. Everything below runs three cycles behind the top's antenna input registers, in step with the
  // partitions' ready pulses and input errors, and sees each start, its verdict and the half that it was
  // written to in that frame.
  logic [2:0][3:0] seen_delay;
  logic [1:0][3:0] written_delay;
  logic [1:0]      half_delay;
  logic [3:0]      seen_now;
  logic [3:0]      written_now;
  logic            frame_half;
  logic [8:0]      frame_age;
  logic            join_window;

  assign seen_now = seen_delay[2];
  assign written_now = written_delay[1];
  assign frame_half = half_delay[1];
  assign start_event = open_delay[2];
  assign join_window = start_event | (frame_age < START_SPACING);

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_delay <= '0;
      written_delay <= '0;
      half_delay <= '1;
      open_delay <= '0;
      arm_echo <= 1'b0;
      frame_age <= START_SPACING;
    end else begin
      seen_delay <= {seen_delay[1:0], start_seen};
      written_delay <= {written_delay[0], ctl_write_start};
      half_delay <= {half_delay[0], ctl_write_half};
      open_delay <= {open_delay[1:0], open_now};
      arm_echo <= ctl_arm;

      if (arm_accept) begin
        frame_age <= START_SPACING;
      end else if (start_event) begin
        frame_age <= 9'd1;
      end else if (frame_age != START_SPACING) begin
        frame_age <= frame_age + 9'd1;
      end
    end
  end

  // A share is written from its start's verdict until the next start of that antenna, and an opening of its half
  // discards it. A share whose 139th subcarrier comes up to 255 cycles after the next repetition opened is held,
  // because after a lost start the next repetition's first subcarrier completes it. It counts at the antenna's
  // next start or when those 255 cycles are over, and a subcarrier without a start, which a lost start leaves
  // behind, discards it.
  logic [3:0]      share_reopen;
  logic [3:0]      share_ready;
  logic [3:0]      share_hold;
  logic [3:0]      share_done;
  logic [3:0]      share_extra;
  logic [3:0]      share_commit;
  logic [3:0]      share_arrival;

  assign share_reopen = {4{start_event}} & ~(share_half ^ {4{frame_half}});
  assign share_ready = repetition_ready & share_live & ~share_reopen;
  assign share_hold = share_ready & (share_half ^ {4{frame_half}}) & {4{join_window}};
  assign share_done = share_ready & ~share_hold;
  assign share_extra = input_error & ~seen_now;
  assign share_commit = share_held & (seen_now | {4{~join_window}}) & ~share_extra & ~share_reopen;
  assign share_arrival = share_done | share_commit;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      share_half <= '1;
      share_live <= '0;
      share_held <= '0;
      share_complete <= '0;
    end else if (arm_accept) begin
      share_half <= '1;
      share_live <= '0;
      share_held <= '0;
      share_complete <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (seen_now[a]) begin
          share_live[a] <= written_now[a];
        end else if (share_ready[a] || share_reopen[a]) begin
          share_live[a] <= 1'b0;
        end

        if (seen_now[a] && written_now[a]) begin
          share_half[a] <= frame_half;
        end

        if (share_hold[a]) begin
          share_held[a] <= 1'b1;
        end else if (seen_now[a] || !join_window || share_extra[a] || share_reopen[a]) begin
          share_held[a] <= 1'b0;
        end
      end

      for (int h = 0; h < 2; h++) begin
        if (start_event && frame_half == 1'(h)) begin
          share_complete[h] <= '0;
        end else begin
          share_complete[h] <= share_complete[h] | (share_arrival & ((h == 1) ? share_half : ~share_half));
        end
      end
    end
  end

  // Readiness per buffer half. A share counts for the repetition in its own half when it completes, so a slow
  // antenna still completes the previous repetition after another antenna has opened the next one. An opening
  // starts its half afresh, and the 63-cycle window does not close a half while one of its shares is held. A half
  // left open at the end of an occasion goes on taking shares and counting its window, so the halves stay on the
  // free-running clock.
  logic [1:0][3:0] half_seen;
  logic [1:0][5:0] half_count;
  logic [1:0]      half_closed;
  logic [1:0][3:0] half_arrival;
  logic [1:0]      half_reopen;
  logic [1:0]      half_full;
  logic [1:0]      half_waiting;
  logic [1:0]      half_holding;
  logic            declare;
  logic            declare_half;
  logic            pending;
  logic            pending_half;
  logic            draining;
  logic            draining_half;
  logic            issuing;
  logic            issue_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_arrival[h] = share_arrival & ((h == 1) ? share_half : ~share_half) & {4{~half_closed[h]}};
    assign half_reopen[h] = start_event & (frame_half == 1'(h));
    assign half_holding[h] = |((share_held | share_hold) & ((h == 1) ? share_half : ~share_half));
    assign half_full[h] = accepting & ~half_closed[h] & ~half_reopen[h]
                        & ((&(half_seen[h] | half_arrival[h])) | ((half_count[h] == READY_WINDOW) & ~half_holding[h]));
    assign half_waiting[h] = ~half_closed[h] & ((|(half_seen[h] | half_arrival[h])) | half_holding[h]);
    assign half_busy[h] = half_waiting[h] | (pending & pending_half == 1'(h)) | (issuing & issue_half == 1'(h))
                        | (draining & draining_half == 1'(h));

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
  assign declare_half = half_full[~frame_half] ? ~frame_half : frame_half;

  always_ff @(posedge counter_clk or negedge rst_n) begin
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
  logic [3:0] slot;
  logic [8:0] root_timer;
  logic       root_start_now;
  logic       slot_last;

  assign begin_repetition = accepting & pending & ~issuing & ctl_clock_enable;
  assign root_start_now = issuing & (root_timer == 9'd0);
  assign slot_last = ({1'b0, slot} == occ_roots - 5'd1);

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_half <= 1'b0;
      draining <= 1'b0;
      draining_half <= 1'b0;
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

      // The last root reads its half up to 148 cycles after its start here
      if (arm_accept) begin
        draining <= 1'b0;
      end else if (root_start_now && slot_last) begin
        draining <= 1'b1;
        draining_half <= issue_half;
      end else if (root_timer == DRAIN_END) begin
        draining <= 1'b0;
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

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_root_start <= 1'b0;
      ctl_root_slot <= '0;
      ctl_root_inverse <= '0;
      ctl_first_repetition <= 1'b0;
      ctl_buffer_select <= 1'b0;
      ctl_share_valid <= '0;
      root_repetition <= '0;
      root_last <= 1'b0;
      root_last_repetition <= 1'b0;
    end else begin
      ctl_root_start <= root_start_now;
      if (root_start_now) begin
        ctl_root_slot <= slot;
        ctl_root_inverse <= occ_root_inverse[slot];
        ctl_first_repetition <= (repetitions_begun == 4'd1);
        ctl_buffer_select <= issue_half;
        ctl_share_valid <= share_complete[issue_half];
        root_repetition <= repetitions_begun;
        root_last <= slot_last;
        root_last_repetition <= (repetitions_begun == occ_repetitions);
      end
    end
  end

  // repetition timeout
  logic [14:0] timeout_count;

  assign timeout_now = accepting & ~begin_repetition & (timeout_count == occ_timeout_cycles);

  always_ff @(posedge counter_clk or negedge rst_n) begin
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

  // STATUS.RUNNING, the arm pulse and the input-error flags, on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      input_error_seen <= 1'b0;
      ctl_arm <= 1'b0;
      input_error_event <= 1'b0;
    end else begin
      ctl_arm <= arm_accept;
      input_error_event <= |input_error;

      if (arm_accept) begin
        running <= 1'b1;
        input_error_seen <= 1'b0;
      end else if (running) begin
        if (|input_error) begin
          input_error_seen <= 1'b1;
        end
        if (end_push) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Refused arms of the running occasion. The flag holds the refusals of earlier cycles, and the end report takes
  // it together with this cycle's refusal, so an arm refused in the cycle of end_push is reported too. The counter
  // clock runs in every cycle in which the flag can be set (running) or cleared (an accepted arm).
  logic arm_refused_seen;

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_refused_seen <= 1'b0;
    end else if (arm_accept) begin
      arm_refused_seen <= 1'b0;
    end else if (arm_pending && running) begin
      arm_refused_seen <= 1'b1;
    end
  end

  assign end_arm_refused = arm_refused_seen | (arm_pending & running);

  // With no occasion running, timeout_event, end_push and the start pipeline are already low, so the registers
  // that are written in every cycle hold while the counter clock is stopped.
  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
      timed_out <= 1'b0;
      dropped_seen <= 1'b0;
      detections <= '0;
      occasion_number <= '0;
      repetitions_begun <= '0;
      repetitions_done <= '0;
      settle_count <= '0;
      ctl_capture_enable <= 1'b0;
      ctl_clock_enable <= 1'b0;
      timeout_event <= 1'b0;
      end_push <= 1'b0;
      end_word <= '0;
    end else begin
      timeout_event <= timeout_now;
      end_push <= 1'b0;

      if (arm_accept) begin
        ending <= 1'b0;
        timed_out <= 1'b0;
        dropped_seen <= 1'b0;
        detections <= '0;
        occasion_number <= occasion_number + 16'd1;
        repetitions_begun <= '0;
        repetitions_done <= '0;
        settle_count <= '0;
        ctl_capture_enable <= 1'b1;
      end else if (running) begin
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

        // The partitions stop taking subcarriers as soon as the occasion has drained, and an error still in
        // the port registers goes into the end report directly, so every error that they flag reaches it.
        if (drained) begin
          ctl_capture_enable <= 1'b0;
        end

        if (drained && settle_count != SETTLE_CYCLES) begin
          settle_count <= settle_count + 3'd1;
        end

        if (drained && settle_count == SETTLE_CYCLES && end_space && !end_push) begin
          end_push <= 1'b1;
          end_word <= {2'b10, repetitions_begun, timed_out, input_error_seen | (|input_error), dropped_seen, 1'b0,
                       detections, 14'd0, occasion_number};
        end

        if (end_push) begin
          ctl_clock_enable <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) ctl_root_start |-> $past(ctl_clock_enable))
    else $error("root start without the partition clock enabled one cycle before");
  assert property (@(posedge clk) disable iff (!rst_n) end_push |=> !running)
    else $error("occasion still running after its end report");

  // copy gate
  assert property (@(posedge copy_clk) disable iff (!rst_n || test_mode)
                   arm_pending && !running && configuration_valid)
    else $error("occasion copy clocked without an accepted arm");
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   !(arm_pending && !running && configuration_valid)
                   |=> $stable({occ_roots, occ_symbol_cycles, occ_repetitions, occ_windows, occ_ncs, occ_timeout_cycles, occ_entry_factor,
                                occ_root_inverse, occ_accept_factor, occ_drop_factor, ctl_noise_clip}))
    else $error("occasion copy changed without an accepted arm");

  // counter gate
  assert property (@(posedge counter_clk) disable iff (!rst_n || test_mode)
                   running || (arm_pending && configuration_valid))
    else $error("occasion counters clocked with no occasion running or accepted");
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   !running |-> (seen_delay == '0) && (written_delay == '0) && (open_delay == '0) && (ctl_write_start == '0) && !arm_echo
                                && !issuing && (root_timer == 9'd0) && !ctl_root_start && !timeout_event && !end_push)
    else $error("occasion counters not at rest with no occasion running");
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   !running && !(arm_pending && configuration_valid)
                   |=> $stable({ending, timed_out, dropped_seen, detections, occasion_number, repetitions_begun,
                                repetitions_done, settle_count, ctl_capture_enable, ctl_clock_enable, end_word,
                                arm_refused_seen, half_delay, frame_age, share_half, share_live, share_held, share_complete,
                                joined, ctl_write_half, pending, pending_half, issue_half, draining, draining_half, slot,
                                timeout_count, ctl_root_slot, ctl_root_inverse, ctl_first_repetition, ctl_buffer_select,
                                ctl_share_valid, root_repetition, root_last, root_last_repetition}))
    else $error("occasion counters changed with no occasion running or accepted");

endmodule
