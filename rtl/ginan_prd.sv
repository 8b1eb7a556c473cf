// Ginan-PRD top level: four antenna partitions, the combine and sequential test, and the control units.
// Every partition port is registered on the top's side too, and those registers are placed beside their
// partition, so each crossing of the east column has a whole cycle. The combine and sequential test run on a
// clock that is open while an occasion runs, and the peak finder on one that is open in its first repetition.
module ginan_prd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ant0_valid,
  input  logic        ant0_start,
  input  logic [19:0] ant0_data,
  input  logic        ant1_valid,
  input  logic        ant1_start,
  input  logic [19:0] ant1_data,
  input  logic        ant2_valid,
  input  logic        ant2_start,
  input  logic [19:0] ant2_data,
  input  logic        ant3_valid,
  input  logic        ant3_start,
  input  logic [19:0] ant3_data,

  output logic        rpt_valid,
  output logic [47:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic              core_rst_n;
  logic              ring_core_rst_n;
  logic              datapath_clk;
  logic              peak_clk;

  // antenna ports
  logic [3:0]        ant_valid_in;
  logic [3:0]        ant_start_in;
  logic [3:0][19:0]  ant_data_in;
  logic [3:0]        ant_valid;
  logic [3:0]        ant_start;
  logic [3:0][19:0]  ant_data;

  // ring node and register file
  logic              core_request;
  logic              core_write;
  logic [7:0]        core_address;
  logic [31:0]       core_write_data;
  logic              core_response;
  logic [31:0]       core_read_data;
  logic              core_error;
  logic              arm_request;
  logic              running;
  logic              arm_refused_event;
  logic              input_error_event;
  logic              timeout_event;
  logic              detection_dropped;
  logic [15:0]       root_interval;
  logic [4:0]        repetition_roots;
  logic [4:0]        cfg_roots;
  logic [3:0]        cfg_repetitions;
  logic [4:0]        cfg_windows;
  logic [7:0]        cfg_ncs;
  logic [12:0]       cfg_symbol_cycles;
  logic [7:0]        cfg_noise_clip;
  logic [15:0]       cfg_entry_factor;
  logic [15:0][7:0]  cfg_root_index;
  logic [15:0][7:0]  cfg_root_inverse;
  logic [11:0][15:0] cfg_accept_factor;
  logic [11:0][15:0] cfg_drop_factor;

  // scheduler
  logic [3:0]        occ_repetitions;
  logic [4:0]        occ_windows;
  logic [7:0]        occ_ncs;
  logic [15:0]       occ_entry_factor;
  logic [11:0][15:0] occ_accept_factor;
  logic [11:0][15:0] occ_drop_factor;
  logic              ctl_clock_enable;
  logic              ctl_capture_enable;
  logic              ctl_arm;
  logic              ctl_root_start;
  logic [3:0]        ctl_root_slot;
  logic [7:0]        ctl_root_inverse;
  logic              ctl_first_repetition;
  logic              ctl_buffer_select;
  logic [3:0]        ctl_share_valid;
  logic              ctl_write_half;
  logic [3:0]        ctl_write_start;
  logic [7:0]        ctl_noise_clip;
  logic [3:0]        root_repetition;
  logic              root_last;
  logic              root_last_repetition;
  logic              repetition_done;
  logic              detection_push;
  logic [47:0]       detection_word;
  logic              end_push;
  logic [47:0]       end_word;
  logic              end_arm_refused;
  logic              end_space;

  // partition ports, top side
  logic [3:0]        part_clock_enable;
  logic [3:0]        part_capture_enable;
  logic [3:0]        part_arm;
  logic [3:0]        part_root_start;
  logic [3:0][3:0]   part_root_slot;
  logic [3:0][7:0]   part_root_inverse;
  logic [3:0]        part_first_repetition;
  logic [3:0]        part_buffer_select;
  logic [3:0]        part_share_valid;
  logic [3:0]        part_write_half;
  logic [3:0]        part_write_start;
  logic [3:0][7:0]   part_noise_clip;
  logic [3:0]        part_repetition_ready;
  logic [3:0]        part_input_error;
  logic [3:0]        part_head_valid;
  logic [3:0][27:0]  part_noise_sum;
  logic [3:0][23:0]  part_wrap_power;
  logic [3:0]        part_bin_valid;
  logic [3:0]        part_bin_first;
  logic [3:0][23:0]  part_bin_power;
  logic [3:0]        repetition_ready;
  logic [3:0]        input_error;
  logic [3:0]        head_valid;
  logic [3:0][27:0]  noise_sum;
  logic [3:0][23:0]  wrap_power;
  logic [3:0]        bin_valid;
  logic [3:0]        bin_first;
  logic [3:0][23:0]  bin_power;

  // combine to sequential test
  logic              factor_load;
  logic [3:0]        factor_repetition;
  logic              factor_last_repetition;
  logic              noise_valid;
  logic [29:0]       noise_total;
  logic [25:0]       wrap_total;
  logic              stream_valid;
  logic              stream_first;
  logic [7:0]        stream_bin;
  logic [3:0]        stream_slot;
  logic              stream_last_root;
  logic [25:0]       stream_power;
  logic [30:0]       entry_threshold;
  logic [30:0]       accept_threshold;
  logic [30:0]       drop_threshold;
  logic              first_repetition;
  logic              tested_valid;
  logic              tested_last;
  logic [3:0]        tested_slot;
  logic [7:0]        tested_bin;
  logic [25:0]       tested_power;
  logic              tested_local_max;
  logic              tested_accept;
  logic              tested_drop;
  logic              peak_valid;
  logic [3:0]        peak_slot;
  logic [7:0]        peak_bin;
  logic [25:0]       peak_power;
  logic              peak_accept;
  logic              peak_drop;

  // resets
  prd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  prd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_sync(ring_core_rst_n)
  );

  // clock gates
  // The arm pulse opens both gates by itself, so that it clears the datapath whatever the order of running and arm.
  prd_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (running | ctl_arm),
    .test_enable(test_mode),
    .gated_clk  (datapath_clk)
  );

  prd_clock_gate u_peak_gate (
    .clk        (clk),
    .enable     ((running & first_repetition) | ctl_arm),
    .test_enable(test_mode),
    .gated_clk  (peak_clk)
  );

  // antenna input registers
  assign ant_valid_in = {ant3_valid, ant2_valid, ant1_valid, ant0_valid};
  assign ant_start_in = {ant3_start, ant2_start, ant1_start, ant0_start};
  assign ant_data_in = {ant3_data, ant2_data, ant1_data, ant0_data};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ant_valid <= '0;
    end else begin
      ant_valid <= ant_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    ant_start <= ant_start_in;
    ant_data <= ant_data_in;
  end

  // partition port registers, one set beside each partition
  for (genvar a = 0; a < 4; a++) begin : g_port
    // These must change while the datapath clock is off, so they stay on the ungated clock.
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_clock_enable[a] <= 1'b0;
        part_capture_enable[a] <= 1'b0;
        part_arm[a] <= 1'b0;
        part_write_half[a] <= 1'b1;
        part_write_start[a] <= 1'b0;
        repetition_ready[a] <= 1'b0;
        input_error[a] <= 1'b0;
      end else begin
        part_clock_enable[a] <= ctl_clock_enable;
        part_capture_enable[a] <= ctl_capture_enable;
        part_arm[a] <= ctl_arm;
        part_write_half[a] <= ctl_write_half;
        part_write_start[a] <= ctl_write_start[a];
        repetition_ready[a] <= part_repetition_ready[a];
        input_error[a] <= part_input_error[a];
      end
    end

    always_ff @(posedge datapath_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        part_root_start[a] <= 1'b0;
        head_valid[a] <= 1'b0;
        bin_valid[a] <= 1'b0;
        bin_first[a] <= 1'b0;
      end else begin
        part_root_start[a] <= ctl_root_start;
        head_valid[a] <= part_head_valid[a];
        bin_valid[a] <= part_bin_valid[a];
        bin_first[a] <= part_bin_first[a];
      end
    end

    always_ff @(posedge datapath_clk) begin
      part_root_slot[a] <= ctl_root_slot;
      part_root_inverse[a] <= ctl_root_inverse;
      part_first_repetition[a] <= ctl_first_repetition;
      part_buffer_select[a] <= ctl_buffer_select;
      part_share_valid[a] <= ctl_share_valid[a];
      part_noise_clip[a] <= ctl_noise_clip;
      noise_sum[a] <= part_noise_sum[a];
      wrap_power[a] <= part_wrap_power[a];
      bin_power[a] <= part_bin_power[a];
    end
  end

  // partitions
  ginan_antenna u_antenna0 (
    .ant_valid           (ant_valid[0]),
    .ant_start           (ant_start[0]),
    .ant_data            (ant_data[0]),
    .ctl_clock_enable    (part_clock_enable[0]),
    .ctl_capture_enable  (part_capture_enable[0]),
    .ctl_arm             (part_arm[0]),
    .ctl_root_start      (part_root_start[0]),
    .ctl_root_slot       (part_root_slot[0]),
    .ctl_root_inverse    (part_root_inverse[0]),
    .ctl_first_repetition(part_first_repetition[0]),
    .ctl_buffer_select   (part_buffer_select[0]),
    .ctl_share_valid     (part_share_valid[0]),
    .ctl_write_half      (part_write_half[0]),
    .ctl_write_start     (part_write_start[0]),
    .ctl_noise_clip      (part_noise_clip[0]),
    .sts_repetition_ready(part_repetition_ready[0]),
    .sts_input_error     (part_input_error[0]),
    .head_valid          (part_head_valid[0]),
    .noise_sum           (part_noise_sum[0]),
    .wrap_power          (part_wrap_power[0]),
    .bin_valid           (part_bin_valid[0]),
    .bin_first           (part_bin_first[0]),
    .bin_power           (part_bin_power[0]),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  ginan_antenna u_antenna1 (
    .ant_valid           (ant_valid[1]),
    .ant_start           (ant_start[1]),
    .ant_data            (ant_data[1]),
    .ctl_clock_enable    (part_clock_enable[1]),
    .ctl_capture_enable  (part_capture_enable[1]),
    .ctl_arm             (part_arm[1]),
    .ctl_root_start      (part_root_start[1]),
    .ctl_root_slot       (part_root_slot[1]),
    .ctl_root_inverse    (part_root_inverse[1]),
    .ctl_first_repetition(part_first_repetition[1]),
    .ctl_buffer_select   (part_buffer_select[1]),
    .ctl_share_valid     (part_share_valid[1]),
    .ctl_write_half      (part_write_half[1]),
    .ctl_write_start     (part_write_start[1]),
    .ctl_noise_clip      (part_noise_clip[1]),
    .sts_repetition_ready(part_repetition_ready[1]),
    .sts_input_error     (part_input_error[1]),
    .head_valid          (part_head_valid[1]),
    .noise_sum           (part_noise_sum[1]),
    .wrap_power          (part_wrap_power[1]),
    .bin_valid           (part_bin_valid[1]),
    .bin_first           (part_bin_first[1]),
    .bin_power           (part_bin_power[1]),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  ginan_antenna u_antenna2 (
    .ant_valid           (ant_valid[2]),
    .ant_start           (ant_start[2]),
    .ant_data            (ant_data[2]),
    .ctl_clock_enable    (part_clock_enable[2]),
    .ctl_capture_enable  (part_capture_enable[2]),
    .ctl_arm             (part_arm[2]),
    .ctl_root_start      (part_root_start[2]),
    .ctl_root_slot       (part_root_slot[2]),
    .ctl_root_inverse    (part_root_inverse[2]),
    .ctl_first_repetition(part_first_repetition[2]),
    .ctl_buffer_select   (part_buffer_select[2]),
    .ctl_share_valid     (part_share_valid[2]),
    .ctl_write_half      (part_write_half[2]),
    .ctl_write_start     (part_write_start[2]),
    .ctl_noise_clip      (part_noise_clip[2]),
    .sts_repetition_ready(part_repetition_ready[2]),
    .sts_input_error     (part_input_error[2]),
    .head_valid          (part_head_valid[2]),
    .noise_sum           (part_noise_sum[2]),
    .wrap_power          (part_wrap_power[2]),
    .bin_valid           (part_bin_valid[2]),
    .bin_first           (part_bin_first[2]),
    .bin_power           (part_bin_power[2]),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  ginan_antenna u_antenna3 (
    .ant_valid           (ant_valid[3]),
    .ant_start           (ant_start[3]),
    .ant_data            (ant_data[3]),
    .ctl_clock_enable    (part_clock_enable[3]),
    .ctl_capture_enable  (part_capture_enable[3]),
    .ctl_arm             (part_arm[3]),
    .ctl_root_start      (part_root_start[3]),
    .ctl_root_slot       (part_root_slot[3]),
    .ctl_root_inverse    (part_root_inverse[3]),
    .ctl_first_repetition(part_first_repetition[3]),
    .ctl_buffer_select   (part_buffer_select[3]),
    .ctl_share_valid     (part_share_valid[3]),
    .ctl_write_half      (part_write_half[3]),
    .ctl_write_start     (part_write_start[3]),
    .ctl_noise_clip      (part_noise_clip[3]),
    .sts_repetition_ready(part_repetition_ready[3]),
    .sts_input_error     (part_input_error[3]),
    .head_valid          (part_head_valid[3]),
    .noise_sum           (part_noise_sum[3]),
    .wrap_power          (part_wrap_power[3]),
    .bin_valid           (part_bin_valid[3]),
    .bin_first           (part_bin_first[3]),
    .bin_power           (part_bin_power[3]),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis and end on these four outputs
  assign scan_out[19:16] = '0;

  // control
  prd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_request   (core_request),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_write_data(core_write_data),
    .core_response  (core_response),
    .core_read_data (core_read_data),
    .core_error     (core_error)
  );

  prd_register_file u_register_file (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .core_request           (core_request),
    .core_write             (core_write),
    .core_address           (core_address),
    .core_write_data        (core_write_data),
    .core_response          (core_response),
    .core_read_data         (core_read_data),
    .core_error             (core_error),
    .arm_request            (arm_request),
    .running                (running),
    .arm_refused_event      (arm_refused_event),
    .input_error_event      (input_error_event),
    .timeout_event          (timeout_event),
    .detection_dropped_event(detection_dropped),
    .root_interval          (root_interval),
    .repetition_roots       (repetition_roots),
    .cfg_roots              (cfg_roots),
    .cfg_repetitions        (cfg_repetitions),
    .cfg_windows            (cfg_windows),
    .cfg_ncs                (cfg_ncs),
    .cfg_symbol_cycles      (cfg_symbol_cycles),
    .cfg_noise_clip         (cfg_noise_clip),
    .cfg_entry_factor       (cfg_entry_factor),
    .cfg_root_index         (cfg_root_index),
    .cfg_root_inverse       (cfg_root_inverse),
    .cfg_accept_factor      (cfg_accept_factor),
    .cfg_drop_factor        (cfg_drop_factor)
  );

  prd_scheduler u_scheduler (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .arm_request         (arm_request),
    .cfg_roots           (cfg_roots),
    .cfg_repetitions     (cfg_repetitions),
    .cfg_windows         (cfg_windows),
    .cfg_ncs             (cfg_ncs),
    .cfg_symbol_cycles   (cfg_symbol_cycles),
    .cfg_noise_clip      (cfg_noise_clip),
    .cfg_entry_factor    (cfg_entry_factor),
    .cfg_root_inverse    (cfg_root_inverse),
    .cfg_accept_factor   (cfg_accept_factor),
    .cfg_drop_factor     (cfg_drop_factor),
    .running             (running),
    .arm_refused_event   (arm_refused_event),
    .input_error_event   (input_error_event),
    .timeout_event       (timeout_event),
    .repetition_start    (ant_valid & ant_start),
    .repetition_ready    (repetition_ready),
    .input_error         (input_error),
    .occ_repetitions     (occ_repetitions),
    .occ_windows         (occ_windows),
    .occ_ncs             (occ_ncs),
    .occ_entry_factor    (occ_entry_factor),
    .occ_accept_factor   (occ_accept_factor),
    .occ_drop_factor     (occ_drop_factor),
    .ctl_clock_enable    (ctl_clock_enable),
    .ctl_capture_enable  (ctl_capture_enable),
    .ctl_arm             (ctl_arm),
    .ctl_root_start      (ctl_root_start),
    .ctl_root_slot       (ctl_root_slot),
    .ctl_root_inverse    (ctl_root_inverse),
    .ctl_first_repetition(ctl_first_repetition),
    .ctl_buffer_select   (ctl_buffer_select),
    .ctl_share_valid     (ctl_share_valid),
    .ctl_write_half      (ctl_write_half),
    .ctl_write_start     (ctl_write_start),
    .ctl_noise_clip      (ctl_noise_clip),
    .root_repetition     (root_repetition),
    .root_last           (root_last),
    .root_last_repetition(root_last_repetition),
    .repetition_done     (repetition_done),
    .detection_pushed    (detection_push),
    .detection_dropped   (detection_dropped),
    .end_push            (end_push),
    .end_word            (end_word),
    .end_arm_refused     (end_arm_refused),
    .end_space           (end_space)
  );

  prd_report_queue u_report_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .detection_push   (detection_push),
    .detection_word   (detection_word),
    .end_push         (end_push),
    .end_word         (end_word),
    .end_arm_refused  (end_arm_refused),
    .detection_dropped(detection_dropped),
    .end_space        (end_space),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready)
  );

  // datapath
  prd_combine u_combine (
    .clk                   (datapath_clk),
    .rst_n                 (core_rst_n),
    .arm                   (ctl_arm),
    .root_start            (ctl_root_start),
    .root_slot             (ctl_root_slot),
    .root_repetition       (root_repetition),
    .root_last             (root_last),
    .root_last_repetition  (root_last_repetition),
    .head_valid            (head_valid),
    .noise_sum             (noise_sum),
    .wrap_power            (wrap_power),
    .bin_valid             (bin_valid),
    .bin_first             (bin_first),
    .bin_power             (bin_power),
    .factor_load           (factor_load),
    .factor_repetition     (factor_repetition),
    .factor_last_repetition(factor_last_repetition),
    .noise_valid           (noise_valid),
    .noise_total           (noise_total),
    .wrap_total            (wrap_total),
    .stream_valid          (stream_valid),
    .stream_first          (stream_first),
    .stream_bin            (stream_bin),
    .stream_slot           (stream_slot),
    .stream_last_root      (stream_last_root),
    .stream_power          (stream_power),
    .root_interval         (root_interval),
    .repetition_roots      (repetition_roots)
  );

  prd_thresholds u_thresholds (
    .clk                   (datapath_clk),
    .rst_n                 (core_rst_n),
    .factor_load           (factor_load),
    .factor_repetition     (factor_repetition),
    .factor_last_repetition(factor_last_repetition),
    .entry_factor          (occ_entry_factor),
    .accept_factor         (occ_accept_factor),
    .drop_factor           (occ_drop_factor),
    .noise_valid           (noise_valid),
    .noise_total           (noise_total),
    .accept_threshold      (accept_threshold),
    .drop_threshold        (drop_threshold),
    .entry_threshold       (entry_threshold)
  );

  prd_sequential_test u_sequential_test (
    .clk             (datapath_clk),
    .rst_n           (core_rst_n),
    .arm             (ctl_arm),
    .stream_valid    (stream_valid),
    .stream_first    (stream_first),
    .stream_bin      (stream_bin),
    .stream_slot     (stream_slot),
    .stream_last_root(stream_last_root),
    .stream_power    (stream_power),
    .wrap_total      (wrap_total),
    .accept_threshold(accept_threshold),
    .drop_threshold  (drop_threshold),
    .first_repetition(first_repetition),
    .bin_valid       (tested_valid),
    .bin_last        (tested_last),
    .bin_slot        (tested_slot),
    .bin_number      (tested_bin),
    .bin_power       (tested_power),
    .bin_local_max   (tested_local_max),
    .bin_accept      (tested_accept),
    .bin_drop        (tested_drop),
    .peak_valid      (peak_valid),
    .peak_slot       (peak_slot),
    .peak_bin        (peak_bin),
    .peak_power      (peak_power),
    .peak_accept     (peak_accept),
    .peak_drop       (peak_drop),
    .detection_push  (detection_push),
    .detection_word  (detection_word),
    .repetition_done (repetition_done)
  );

  prd_peak_finder u_peak_finder (
    .clk            (peak_clk),
    .rst_n          (core_rst_n),
    .arm            (ctl_arm),
    .windows        (occ_windows),
    .ncs            (occ_ncs),
    .entry_threshold(entry_threshold),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .bin_valid      (tested_valid),
    .bin_last       (tested_last),
    .bin_slot       (tested_slot),
    .bin_number     (tested_bin),
    .bin_power      (tested_power),
    .bin_local_max  (tested_local_max),
    .bin_accept     (tested_accept),
    .bin_drop       (tested_drop),
    .peak_valid     (peak_valid),
    .peak_slot      (peak_slot),
    .peak_bin       (peak_bin),
    .peak_power     (peak_power),
    .peak_accept    (peak_accept),
    .peak_drop      (peak_drop)
  );

endmodule
