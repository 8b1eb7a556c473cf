`timescale 1ns/1ps

// Self-checking top-level testbench of ginan_prd, fed by the reference model's case files
module ginan_prd_tb;

  // Ring frame and register map
  localparam logic [7:0] NODE_ADDRESS = 8'h47;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_ERROR = 8'h03;
  localparam int RING_DELAY = 12;

  // Shortest reset assertions
  localparam int CORE_RESET_CYCLES = 13;
  localparam realtime RING_RESET_NS = 1.0;
  localparam realtime RING_PERIOD_NS = 50.0;

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_DROPPED = 8'h03;
  localparam logic [7:0] REGISTER_ROOTS = 8'h04;
  localparam logic [7:0] REGISTER_REPETITIONS = 8'h05;
  localparam logic [7:0] REGISTER_WINDOWS = 8'h06;
  localparam logic [7:0] REGISTER_NCS = 8'h07;
  localparam logic [7:0] REGISTER_SYMBOL_CYCLES = 8'h08;
  localparam logic [7:0] REGISTER_NOISE_CLIP = 8'h09;
  localparam logic [7:0] REGISTER_ENTRY_FACTOR = 8'h0A;
  localparam logic [7:0] REGISTER_ROOT = 8'h10;
  localparam logic [7:0] REGISTER_ROOT_INTERVAL = 8'h40;
  localparam logic [7:0] REGISTER_REPETITION_ROOTS = 8'h41;

  localparam logic [31:0] ID_VALUE = 32'h4750_0100;
  localparam logic [31:0] STICKY_BITS = 32'h0000_001E;
  localparam logic [15:0] ACCEPT_RESET [12] = '{16'h200, 16'h0C0, 16'h080, 16'h068, 16'h060, 16'h058,
                                                16'h050, 16'h04C, 16'h048, 16'h044, 16'h040, 16'h040};
  localparam logic [15:0] DROP_RESET [12] = '{16'h018, 16'h018, 16'h01A, 16'h01C, 16'h01E, 16'h020,
                                              16'h022, 16'h024, 16'h026, 16'h028, 16'h02A, 16'h030};

  // Bench sizes
  localparam int HISTORY = 4096;
  localparam int STREAM_WORDS = 65536;
  localparam int STREAM_REPETITIONS = 64;
  localparam int REPORT_LINES = 4096;
  localparam int REGISTER_LINES = 1024;
  localparam int BURST_FRAMES = 512;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam int BURST = 0;
  localparam int SPREAD = 1;
  localparam int RANDOM_GAPS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_PULSE = 4;

  // Design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [3:0]  ant_valid = '0;
  logic [3:0]  ant_start = '0;
  logic [19:0] ant_data [4] = '{default: '0};
  logic        rpt_valid;
  logic [47:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ginan_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ant0_valid    (ant_valid[0]),
    .ant0_start    (ant_start[0]),
    .ant0_data     (ant_data[0]),
    .ant1_valid    (ant_valid[1]),
    .ant1_start    (ant_start[1]),
    .ant1_data     (ant_data[1]),
    .ant2_valid    (ant_valid[2]),
    .ant2_start    (ant_start[2]),
    .ant2_data     (ant_data[2]),
    .ant3_valid    (ant_valid[3]),
    .ant3_start    (ant_start[3]),
    .ant3_data     (ant_data[3]),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "workload";
  string  phase = "power-on reset";
  int     errors = 0;
  bit     checks_completed = 1'b0;
  longint watchdog_cycles = 400000;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Clocks
  real clk_period_ns = 7.2338;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.2338;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  longint  core_cycle = 0;
  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    core_cycle++;
    clk_rise_time = $realtime;
  end

  logic report_at_reset;

  // Resets of the shortest length, each starting now. The core reset ends at the same phase of clk exactly
  // CORE_RESET_CYCLES periods later, so it must not start on a rising edge.
  task automatic pulse_core_reset();
    realtime offset;
    offset = $realtime - clk_rise_time;
    report_at_reset = rpt_valid;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(clk_period_ns * watchdog_cycles);
        $display("BENCH FAIL watchdog: run %s made no verdict within %0d cycles, step: %s", test_name, watchdog_cycles, phase);
        $error("watchdog expired");
        $finish;
      end
    join_none
  endtask

  // Register map

  function automatic bit is_mapped(input logic [7:0] address);
    return address <= 8'h0A
        || (address >= 8'h10 && address <= 8'h1F)
        || (address >= 8'h20 && address <= 8'h2B)
        || (address >= 8'h30 && address <= 8'h3B)
        || address == REGISTER_ROOT_INTERVAL
        || address == REGISTER_REPETITION_ROOTS;
  endfunction

  function automatic logic [31:0] writable_mask(input logic [7:0] address);
    case (address)
      REGISTER_ROOTS:         return 32'h0000_001F;
      REGISTER_REPETITIONS:   return 32'h0000_000F;
      REGISTER_WINDOWS:       return 32'h0000_001F;
      REGISTER_NCS:           return 32'h0000_00FF;
      REGISTER_SYMBOL_CYCLES: return 32'h0000_1FFF;
      REGISTER_NOISE_CLIP:    return 32'h0000_00FF;
      REGISTER_ENTRY_FACTOR:  return 32'h0000_FFFF;
      default: begin
        if ((address >= 8'h10 && address <= 8'h1F) || (address >= 8'h20 && address <= 8'h2B) || (address >= 8'h30 && address <= 8'h3B)) begin
          return 32'h0000_FFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic int inverse_mod_139(input int u);
    for (int v = 1; v < 139; v++) begin
      if ((u * v) % 139 == 1) begin
        return v;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    int slot;
    case (address)
      REGISTER_ID:            return ID_VALUE;
      REGISTER_ROOTS:         return 32'd16;
      REGISTER_REPETITIONS:   return 32'd12;
      REGISTER_WINDOWS:       return 32'd4;
      REGISTER_NCS:           return 32'd34;
      REGISTER_SYMBOL_CYCLES: return 32'd4608;
      REGISTER_NOISE_CLIP:    return 32'd32;
      REGISTER_ENTRY_FACTOR:  return 32'h0030;
      default: begin
        slot = int'(address[3:0]);
        if (address >= 8'h10 && address <= 8'h1F) begin
          return {16'h0, 8'(inverse_mod_139(slot + 1)), 8'(slot + 1)};
        end
        if (address >= 8'h20 && address <= 8'h2B) begin
          return {16'h0, ACCEPT_RESET[slot]};
        end
        if (address >= 8'h30 && address <= 8'h3B) begin
          return {16'h0, DROP_RESET[slot]};
        end
        return 32'h0;
      end
    endcase
  endfunction

  // values the bench expects in the RW registers
  logic [31:0] shadow [256];
  bit          arm_refused_expected = 1'b0;

  task automatic shadow_reset();
    for (int address = 0; address < 256; address++) begin
      shadow[address] = reset_value(8'(address));
    end
    arm_refused_expected = 1'b0;
  endtask

  // Bit 38 is 1 when some arm was refused because the occasion was running. These runs arm during an occasion:
  // two_occasions, registers (timeout occasion 1), end_window_held (occasion 17), end_window_arm (every lead
  // from PUSH_ARM_LEAD up) and end_window_refusals.
  function automatic logic [47:0] end_report_word(input int repetitions, input bit timeout, input bit input_error,
                                                   input bit dropped, input bit arm_refused, input int detections,
                                                   input int occasion);
    return {2'b10, 4'(repetitions), timeout, input_error, dropped, arm_refused, 8'(detections), 14'h0, 16'(occasion)};
  endfunction

  // Report port

  int          ready_mode = READY_LOW;
  logic [47:0] expected_reports [$];
  int          report_index = 0;
  longint      last_report_cycle = 0;
  logic [47:0] last_report_word = '0;
  bit          reports_forbidden = 1'b0;
  bit          report_held = 1'b0;
  logic [47:0] held_word = '0;
  bit          ready_was_dropped = 1'b0;
  int          ready_run_left = 0;
  bit          ready_run_value = 1'b0;
  longint      ready_pulse_cycle = 0;
  longint      arrival_cycle [REPORT_LINES];
  int          arm_refused_reports = 0;
  bit          core_reset_at_posedge = 1'b0;
  bit          power_on_done = 1'b0;

  always @(posedge clk) begin
    core_reset_at_posedge = !rst_n;
  end

  // Low time of every reset after power-on, held to the shortest assertion and reported as a figure
  realtime core_reset_fall = 0.0;
  realtime ring_reset_fall = 0.0;
  realtime core_reset_low [$];
  realtime ring_reset_low [$];

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_fall = $realtime;
  end

  always @(posedge rst_n) begin
    if (power_on_done) begin
      core_reset_low.push_back($realtime - core_reset_fall);
      if ($realtime - core_reset_fall < CORE_RESET_CYCLES * clk_period_ns - 0.01) begin
        fail($sformatf("bench: core reset low for %0.3f ns, under %0d cycles", $realtime - core_reset_fall, CORE_RESET_CYCLES));
      end
    end
  end

  always @(posedge ring_rst_n) begin
    if (power_on_done) begin
      ring_reset_low.push_back($realtime - ring_reset_fall);
      if ($realtime - ring_reset_fall < RING_RESET_NS - 0.001) begin
        fail($sformatf("bench: ring reset low for %0.3f ns, under %0.3f ns", $realtime - ring_reset_fall, RING_RESET_NS));
      end
    end
  end

  task automatic report_reset_lengths();
    realtime sorted [$];
    if (core_reset_low.size() > 0) begin
      sorted = core_reset_low;
      sorted.sort();
      $display("FIGURE core_resets %0d", sorted.size());
      $display("FIGURE core_reset_shortest_ns %0.3f", sorted[0]);
      $display("FIGURE core_reset_longest_ns %0.3f", sorted[$]);
    end
    if (ring_reset_low.size() > 0) begin
      sorted = ring_reset_low;
      sorted.sort();
      $display("FIGURE ring_resets %0d", sorted.size());
      $display("FIGURE ring_reset_shortest_ns %0.3f", sorted[0]);
      $display("FIGURE ring_reset_longest_ns %0.3f", sorted[$]);
    end
  endtask

  task automatic take_report(input logic [47:0] word);
    logic [47:0] wanted;
    last_report_cycle = core_cycle;
    last_report_word = word;
    if (report_index < REPORT_LINES) begin
      arrival_cycle[report_index] = core_cycle;
    end
    if (expected_reports.size() == 0) begin
      fail($sformatf("report %0d: none expected, got %012h at cycle %0d", report_index, word, core_cycle));
    end else begin
      wanted = expected_reports.pop_front();
      if (word !== wanted) begin
        fail($sformatf("report %0d: expected %012h, got %012h at cycle %0d", report_index, wanted, word, core_cycle));
      end else if (wanted[47:46] == 2'b10 && wanted[38]) begin
        arm_refused_reports++;
      end
    end
    report_index++;
  endtask

  // Inputs change on the falling edge, so the design samples them half a cycle later. In random
  // mode rpt_ready holds each level for 1 to 24 cycles, so that reports pile up and then leave
  // while new ones arrive.
  always @(negedge clk) begin
    logic ready_next;
    if (!rst_n) begin
      if (power_on_done && core_reset_at_posedge && rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid is %b during the core reset at cycle %0d", rpt_valid, core_cycle));
      end
    end else if (power_on_done) begin
      if (report_held && (rpt_valid !== 1'b1 || rpt_data !== held_word)) begin
        fail($sformatf("report %012h changed to valid %b, %012h while rpt_ready was low, cycle %0d", held_word, rpt_valid, rpt_data, core_cycle));
      end
      if (reports_forbidden && rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid is %b with no occasion armed, cycle %0d", rpt_valid, core_cycle));
      end
    end

    case (ready_mode)
      READY_ALWAYS: ready_next = 1'b1;
      READY_MOSTLY: ready_next = ready_was_dropped || $urandom_range(15, 0) != 0;
      READY_PULSE:  ready_next = core_cycle == ready_pulse_cycle;
      READY_RANDOM: begin
        if (ready_run_left == 0) begin
          ready_run_value = 1'($urandom_range(1, 0));
          ready_run_left = int'($urandom_range(24, 1));
        end
        ready_run_left--;
        ready_next = ready_run_value;
      end
      default:      ready_next = 1'b0;
    endcase
    ready_was_dropped = !ready_next;
    rpt_ready = ready_next;

    if (power_on_done && rst_n && rpt_valid === 1'b1 && ready_next) begin
      take_report(rpt_data);
    end
    report_held = power_on_done && rst_n && rpt_valid === 1'b1 && !ready_next;
    held_word = rpt_data;
  end

  task automatic expect_reports(input logic [47:0] words [$]);
    expected_reports = words;
    report_index = 0;
  endtask

  // The cases written before release 1.4 are locked and keep bit 38 of their end reports at 0. A run that
  // writes an arm which the running occasion refuses sets the bit in that occasion's end report, the first
  // end report still expected, since RUNNING was read as 1 after the arm.
  task automatic expect_refusal_in_end_report();
    foreach (expected_reports[index]) begin
      if (expected_reports[index][47:46] == 2'b10) begin
        expected_reports[index][38] = 1'b1;
        return;
      end
    end
    fail("bench: an arm was refused, but no end report is expected");
  endtask

  task automatic wait_for_reports(input longint cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (expected_reports.size() > 0 && core_cycle < limit) begin
      @(negedge clk);
    end
    if (expected_reports.size() > 0) begin
      fail($sformatf("%0d reports missing after %0d cycles, the next expected is report %0d, %012h",
                     expected_reports.size(), cycles, report_index, expected_reports[0]));
    end
  endtask

  // Ring monitor

  logic       in_frame_history [HISTORY];
  logic [7:0] in_data_history [HISTORY];
  int         in_position_history [HISTORY];
  bit         in_dropped_history [HISTORY];
  longint     in_start_history [HISTORY];
  logic [7:0] out_data_history [HISTORY];
  longint     ring_edge = 0;
  longint     ring_out_edge = 0;
  longint     ring_served_from = NEVER;
  int         ring_release_edges = 0;
  bit         ring_checks_on = 1'b0;
  bit         ring_reset_seen = 1'b0;

  // A ring reset can start and end between two ring edges
  always @(negedge ring_rst_n) begin
    ring_served_from = NEVER;
    ring_release_edges = 0;
    ring_reset_seen = 1'b1;
  end

  always @(posedge ring_clk) begin
    int slot;
    int previous;
    ring_edge++;
    slot = int'(ring_edge % HISTORY);
    previous = int'((ring_edge - 1) % HISTORY);
    if (!ring_rst_n) begin
      ring_served_from = NEVER;
      ring_release_edges = 0;
      ring_reset_seen = 1'b1;
    end else if (ring_reset_seen && ring_served_from == NEVER) begin
      ring_release_edges++;
      if (ring_release_edges == 3) begin
        ring_served_from = ring_edge;
        ring_checks_on = 1'b1;
      end
    end
    in_frame_history[slot] = ring_in_frame;
    in_data_history[slot] = ring_in_data;
    in_dropped_history[slot] = 1'b0;
    if (ring_in_frame && ring_edge >= ring_served_from && in_frame_history[previous]
        && (ring_edge - 1 < ring_served_from || in_dropped_history[previous])) begin
      // tail of a frame that began before the node left reset, which leaves as idle bytes
      in_dropped_history[slot] = 1'b1;
      in_position_history[slot] = -1;
      in_start_history[slot] = 0;
    end else if (ring_in_frame && ring_edge >= ring_served_from) begin
      if (ring_edge - 1 >= ring_served_from && in_frame_history[previous]) begin
        in_position_history[slot] = in_position_history[previous] + 1;
        in_start_history[slot] = in_start_history[previous];
      end else begin
        in_position_history[slot] = 0;
        in_start_history[slot] = ring_edge;
      end
    end else begin
      in_position_history[slot] = -1;
      in_start_history[slot] = 0;
    end
  end

  function automatic bit served_byte(input longint edge_number);
    int     slot;
    int     position;
    longint start;
    slot = int'(edge_number % HISTORY);
    position = in_position_history[slot];
    start = in_start_history[slot];
    if (!in_frame_history[slot] || position < 3 || position > 7 || in_data_history[int'(start % HISTORY)] != NODE_ADDRESS) begin
      return 1'b0;
    end
    for (longint edge_index = start; edge_index < start + 8; edge_index++) begin
      if (!in_frame_history[int'(edge_index % HISTORY)] || in_position_history[int'(edge_index % HISTORY)] != int'(edge_index - start)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A byte sampled on edge e must be on the output after edge e + 11, so the next node takes it on edge e + 12.
  always @(negedge ring_clk) begin
    int     slot;
    longint source;
    bit     dropped;
    slot = int'(ring_edge % HISTORY);
    out_data_history[slot] = ring_out_data;
    ring_out_edge = ring_edge;
    source = ring_edge - (RING_DELAY - 1);
    dropped = in_dropped_history[int'(source % HISTORY)];
    if (ring_checks_on) begin
      if (!ring_rst_n || ring_served_from == NEVER || source < ring_served_from) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) begin
          fail($sformatf("ring output is frame %b, data %h during or just after a ring reset, ring edge %0d", ring_out_frame, ring_out_data, ring_edge));
        end
      end else if (ring_out_frame !== (in_frame_history[int'(source % HISTORY)] && !dropped)) begin
        fail($sformatf("ring frame bit %b leaves at edge %0d, %0d edges after it came in as %b%s",
                       ring_out_frame, ring_edge, RING_DELAY, in_frame_history[int'(source % HISTORY)],
                       dropped ? " in the tail of a frame cut by a ring reset" : ""));
      end else if (!served_byte(source) && ring_out_data !== (dropped ? 8'h00 : in_data_history[int'(source % HISTORY)])) begin
        fail($sformatf("ring byte %h entered on edge %0d but %h left %0d edges later%s",
                       in_data_history[int'(source % HISTORY)], source, ring_out_data, RING_DELAY,
                       dropped ? " in the tail of a frame cut by a ring reset" : ""));
      end
    end
  end

  // Ring driver

  task automatic ring_drive_frame(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                                  input logic [31:0] data, input int length, output longint first_edge);
    logic [7:0] bytes [16];
    bytes[0] = node;
    bytes[1] = command;
    bytes[2] = address;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    bytes[7] = 8'h00;
    for (int index = 8; index < 16; index++) begin
      bytes[index] = 8'($urandom);
    end
    first_edge = 0;
    for (int index = 0; index < length; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index];
      if (index == 0) begin
        first_edge = ring_edge + 1;
      end
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_collect(input longint first_edge, output logic [7:0] status, output logic [31:0] data);
    longint last;
    last = first_edge + 7 + (RING_DELAY - 1);
    while (ring_out_edge < last) begin
      @(negedge ring_clk);
    end
    status = out_data_history[int'(last % HISTORY)];
    for (int index = 3; index < 7; index++) begin
      data = {data[23:0], out_data_history[int'((first_edge + index + RING_DELAY - 1) % HISTORY)]};
    end
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data);
    longint first_edge;
    ring_drive_frame(NODE_ADDRESS, command, address, data, 8, first_edge);
    ring_collect(first_edge, status, read_data);
  endtask

  task automatic apply_to_shadow(input logic [7:0] address, input logic [31:0] value);
    if (writable_mask(address) != 0) begin
      shadow[address] = value & writable_mask(address);
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(COMMAND_READ, address, 32'h0, status, value);
    if (status !== STATUS_DONE) begin
      fail($sformatf("read of register %h answered status %h, data %h", address, status, value));
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] passed;
    ring_access(COMMAND_WRITE, address, value, status, passed);
    if (status !== STATUS_DONE || passed !== value) begin
      fail($sformatf("write of %h to register %h answered status %h with data bytes %h", value, address, status, passed));
    end
    apply_to_shadow(address, value);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
    end
  endtask

  // Frames sent back to back, one idle ring cycle apart
  logic [7:0]  burst_command [BURST_FRAMES];
  logic [7:0]  burst_address [BURST_FRAMES];
  logic [31:0] burst_data [BURST_FRAMES];
  longint      burst_first_edge [BURST_FRAMES];
  logic [7:0]  burst_status [BURST_FRAMES];
  logic [31:0] burst_read [BURST_FRAMES];
  int          burst_count = 0;

  task automatic burst_add(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    burst_command[burst_count] = command;
    burst_address[burst_count] = address;
    burst_data[burst_count] = data;
    burst_count++;
  endtask

  task automatic burst_run();
    for (int index = 0; index < burst_count; index++) begin
      ring_drive_frame(NODE_ADDRESS, burst_command[index], burst_address[index], burst_data[index], 8, burst_first_edge[index]);
    end
    for (int index = 0; index < burst_count; index++) begin
      ring_collect(burst_first_edge[index], burst_status[index], burst_read[index]);
    end
  endtask

  // Case files

  logic [39:0] register_lines [REGISTER_LINES];
  logic [39:0] expected_register_lines [REGISTER_LINES];
  logic [47:0] expected_lines [REPORT_LINES];
  logic [47:0] expected_lines_check [REPORT_LINES];
  logic [19:0] stream_words [STREAM_WORDS];
  logic [19:0] stream_words_check [STREAM_WORDS];
  int          register_count = 0;
  int          group_end [8];
  int          register_groups = 0;
  int          expected_register_count = 0;
  logic [47:0] case_reports [$];
  int          stream_repetitions = 0;
  int          stream_control [STREAM_REPETITIONS][4];
  bit          has_expected_registers = 1'b0;
  bit          no_reports_expected = 1'b0;
  logic [19:0] cycle_lines [STREAM_WORDS];
  int          cycle_first [STREAM_REPETITIONS][4];
  bit          has_cycles = 1'b0;
  logic [19:0] arm_leads [8];
  int          arm_lead_count = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Lines {address, data}; FF00000000 ends a group
  task automatic load_register_lines(input string path, output int count, input bit expected);
    logic [39:0] lines [REGISTER_LINES];
    int groups;
    count = 0;
    groups = 0;
    for (int index = 0; index < REGISTER_LINES; index++) begin
      lines[index] = '1;
    end
    $readmemh(path, lines);
    for (int index = 0; index < REGISTER_LINES && lines[index] != '1; index++) begin
      if (lines[index] == 40'hFF_0000_0000) begin
        if (!expected) begin
          group_end[groups] = count;
        end
        groups++;
      end else begin
        if (expected) begin
          expected_register_lines[count] = lines[index];
        end else begin
          register_lines[count] = lines[index];
        end
        count++;
      end
    end
    if (groups == 0 || lines[0] == '1) begin
      fail($sformatf("%s has no line FF00000000 ending its writes", path));
    end
    if (!expected) begin
      register_groups = groups;
    end
  endtask

  task automatic load_expected(input string path);
    int count;
    for (int index = 0; index < REPORT_LINES; index++) begin
      expected_lines[index] = '1;
      expected_lines_check[index] = '0;
    end
    $readmemh(path, expected_lines);
    $readmemh(path, expected_lines_check);
    count = int'(expected_lines[0]);
    case_reports.delete();
    if (expected_lines[0] !== expected_lines_check[0] || count < 0 || count >= REPORT_LINES) begin
      fail($sformatf("%s does not start with a report count", path));
      return;
    end
    for (int index = 1; index <= count; index++) begin
      if (expected_lines[index] !== expected_lines_check[index]) begin
        fail($sformatf("%s holds %0d of the %0d reports it announces", path, index - 1, count));
        return;
      end
      case_reports.push_back(expected_lines[index]);
    end
    if (count > 0 && case_reports[count - 1][47:46] != 2'b10) begin
      fail($sformatf("%s does not end with an end report", path));
    end
  endtask

  task automatic load_stream(input string path);
    int index;
    int count;
    for (int word = 0; word < STREAM_WORDS; word++) begin
      stream_words[word] = '1;
      stream_words_check[word] = '0;
    end
    $readmemh(path, stream_words);
    $readmemh(path, stream_words_check);
    stream_repetitions = int'(stream_words[0]);
    if (stream_words[0] !== stream_words_check[0] || stream_repetitions < 1 || stream_repetitions > STREAM_REPETITIONS) begin
      fail($sformatf("%s does not start with a repetition count", path));
      stream_repetitions = 0;
      return;
    end
    index = 1;
    for (int repetition = 0; repetition < stream_repetitions; repetition++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (stream_words[index] !== stream_words_check[index] || stream_words[index][19:9] != 0) begin
          fail($sformatf("%s: word %0d is no control word (repetition %0d, antenna %0d)", path, index, repetition, antenna));
          stream_repetitions = 0;
          return;
        end
        stream_control[repetition][antenna] = index;
        count = int'(stream_words[index][7:0]);
        if (stream_words[index + count] !== stream_words_check[index + count]) begin
          fail($sformatf("%s ends inside repetition %0d, antenna %0d", path, repetition, antenna));
          stream_repetitions = 0;
          return;
        end
        index = index + count + 1;
      end
    end
  endtask

  // Lines {start, cycle[15:0]}, one for each subcarrier of stream.hex in the same order
  task automatic load_cycles(input string path);
    int line;
    int count;
    for (int index = 0; index < STREAM_WORDS; index++) begin
      cycle_lines[index] = '1;
    end
    $readmemh(path, cycle_lines);
    line = 0;
    for (int repetition = 0; repetition < stream_repetitions; repetition++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        cycle_first[repetition][antenna] = line;
        count = int'(stream_words[stream_control[repetition][antenna]][7:0]);
        for (int index = 0; index < count; index++) begin
          if (cycle_lines[line + index] === '1 || cycle_lines[line + index][19:17] != 0
              || (index > 0 && cycle_lines[line + index][15:0] <= cycle_lines[line + index - 1][15:0])) begin
            fail($sformatf("%s: line %0d is no cycle after the one before (repetition %0d, antenna %0d)", path, line + index,
                           repetition, antenna));
            return;
          end
        end
        if (count > 0 && cycle_lines[line][16] !== stream_words[stream_control[repetition][antenna]][8]) begin
          fail($sformatf("%s: the start of repetition %0d, antenna %0d differs from stream.hex", path, repetition, antenna));
          return;
        end
        line += count;
      end
    end
    if (cycle_lines[line] !== '1) begin
      fail($sformatf("%s has more lines than stream.hex has subcarriers", path));
      return;
    end
    has_cycles = 1'b1;
  endtask

  // One line for each occasion, cycles[15:0] signed. The lines are read into wider words, so that an unread
  // word keeps its top bits set.
  task automatic load_arm_leads(input string path);
    for (int index = 0; index < 8; index++) begin
      arm_leads[index] = '1;
    end
    $readmemh(path, arm_leads);
    arm_lead_count = 0;
    while (arm_lead_count < 8 && arm_leads[arm_lead_count][19:16] == 4'h0) begin
      arm_lead_count++;
    end
  endtask

  // The model's files for one case; each file that the run needs must be there.
  task automatic load_case(input string name, input bit needs_stream, input bit needs_expected, input bit needs_expected_registers);
    load_case_files(name, 1'b1, needs_stream, needs_expected, needs_expected_registers);
  endtask

  task automatic load_case_files(input string name, input bit needs_registers, input bit needs_stream, input bit needs_expected,
                                 input bit needs_expected_registers);
    string folder;
    folder = {"tests/cases/", name, "/"};
    register_count = 0;
    register_groups = 0;
    expected_register_count = 0;
    stream_repetitions = 0;
    case_reports.delete();
    has_expected_registers = 1'b0;
    if (file_exists({folder, "registers.hex"})) begin
      load_register_lines({folder, "registers.hex"}, register_count, 1'b0);
    end else if (needs_registers) begin
      fail({"missing case file ", folder, "registers.hex"});
    end
    if (file_exists({folder, "stream.hex"})) begin
      load_stream({folder, "stream.hex"});
    end else if (needs_stream) begin
      fail({"missing case file ", folder, "stream.hex"});
    end
    if (file_exists({folder, "expected.hex"})) begin
      load_expected({folder, "expected.hex"});
    end else if (needs_expected) begin
      fail({"missing case file ", folder, "expected.hex"});
    end
    has_cycles = 1'b0;
    if (file_exists({folder, "cycles.hex"}) && stream_repetitions > 0) begin
      load_cycles({folder, "cycles.hex"});
    end
    arm_lead_count = 0;
    if (file_exists({folder, "arm_leads.hex"})) begin
      load_arm_leads({folder, "arm_leads.hex"});
    end
    if (file_exists({folder, "expected_registers.hex"})) begin
      load_register_lines({folder, "expected_registers.hex"}, expected_register_count, 1'b1);
      has_expected_registers = 1'b1;
    end else if (needs_expected_registers) begin
      fail({"missing case file ", folder, "expected_registers.hex"});
    end
    if (needs_stream && stream_repetitions == 0) begin
      fail({"no repetitions read from ", folder, "stream.hex"});
    end
    if (needs_expected && case_reports.size() == 0 && !no_reports_expected) begin
      fail({"no reports read from ", folder, "expected.hex"});
    end
    $display("case %s: %0d register writes, %0d repetitions, %0d reports, %0d register checks",
             name, register_count, stream_repetitions, case_reports.size(), expected_register_count);
  endtask

  task automatic write_register_group(input int group);
    write_case_registers(group == 0 ? 0 : group_end[group - 1], group_end[group]);
  endtask

  task automatic write_case_registers(input int first, input int last);
    for (int index = first; index < last; index++) begin
      register_write(register_lines[index][39:32], register_lines[index][31:0]);
    end
    symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES][12:0]);
  endtask

  task automatic check_expected_registers();
    for (int index = 0; index < expected_register_count; index++) begin
      check_register(expected_register_lines[index][39:32], expected_register_lines[index][31:0], "expected_registers.hex");
    end
  endtask

  function automatic int detections_in_repetition(input int repetition);
    int count;
    count = 0;
    foreach (case_reports[index]) begin
      if (case_reports[index][47:46] == 2'b01 && int'(case_reports[index][45:42]) == repetition) begin
        count++;
      end
    end
    return count;
  endfunction

  // Antenna streams

  int     symbol_cycles = 4608;
  int     pattern_offset = 0;
  int     random_seed = 1;
  bit     junk_when_idle = 1'b1;
  int     positions [512];
  longint symbol_start [STREAM_REPETITIONS * 4];
  int     symbols_started = 0;
  int     stream_hold_before = -1;
  bit     stream_waiting = 1'b0;

  // The random gaps come from a generator seeded by the repetition, so that a repetition sent twice
  // keeps its timing.
  task automatic make_positions(input int pattern, input int count, input int repetition);
    int          slack;
    int          cursor;
    int          most;
    int          gap;
    logic [31:0] state;
    slack = symbol_cycles - count;
    cursor = 0;
    state = 32'h9E37_79B9 ^ 32'(repetition * 7919 + random_seed);
    for (int index = 0; index < count; index++) begin
      case (pattern)
        BURST: positions[index] = index;
        SPREAD: positions[index] = (index * symbol_cycles) / count;
        RANDOM_GAPS: begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          most = (2 * slack) / (count - index);
          gap = int'(state % 32'(most + 1));
          if (gap > slack) begin
            gap = slack;
          end
          slack -= gap;
          cursor += gap;
          positions[index] = cursor;
          cursor++;
        end
        default: positions[index] = index;
      endcase
    end
  endtask

  task automatic drive_antennas_idle();
    for (int antenna = 0; antenna < 4; antenna++) begin
      ant_valid[antenna] = 1'b0;
      ant_start[antenna] = 1'b0;
    end
  endtask

  // One repetition in a symbol of symbol_cycles cycles, all four antennas in lockstep.
  // A negative repetition sends 139 random subcarriers with a start.
  task automatic send_symbol(input int repetition, input int pattern);
    int count [4];
    bit start [4];
    int first_word [4];
    int next [4];
    int longest;
    longest = 0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (repetition < 0) begin
        count[antenna] = 139;
        start[antenna] = 1'b1;
        first_word[antenna] = -1;
      end else begin
        count[antenna] = int'(stream_words[stream_control[repetition][antenna]][7:0]);
        start[antenna] = stream_words[stream_control[repetition][antenna]][8];
        first_word[antenna] = stream_control[repetition][antenna] + 1;
      end
      next[antenna] = 0;
      if (count[antenna] > longest) begin
        longest = count[antenna];
      end
    end
    make_positions(pattern, longest, repetition);

    for (int cycle = 0; cycle < symbol_cycles; cycle++) begin
      @(negedge clk);
      if (cycle == 0 && symbols_started < STREAM_REPETITIONS * 4) begin
        symbol_start[symbols_started] = core_cycle;
        symbols_started++;
      end
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (next[antenna] < count[antenna] && positions[next[antenna]] == cycle) begin
          ant_valid[antenna] = 1'b1;
          ant_start[antenna] = start[antenna] && next[antenna] == 0;
          ant_data[antenna] = first_word[antenna] < 0 ? 20'($urandom) : stream_words[first_word[antenna] + next[antenna]];
          next[antenna]++;
        end else begin
          ant_valid[antenna] = 1'b0;
          ant_start[antenna] = junk_when_idle ? 1'($urandom) : 1'b0;
          if (junk_when_idle) begin
            ant_data[antenna] = 20'($urandom);
          end
        end
      end
    end
  endtask

  // +pattern=N holds every symbol to one pattern, to tell a timing fault from a data fault
  int forced_pattern = -1;

  function automatic int pattern_of(input int index);
    return forced_pattern >= 0 ? forced_pattern : (index + pattern_offset) % 3;
  endfunction

  task automatic stream_case(input int first, input int count);
    if (has_cycles) begin
      fail("bench: the case gives each subcarrier its cycle, which stream_case does not follow");
    end
    for (int repetition = first; repetition < first + count; repetition++) begin
      if (repetition == stream_hold_before) begin
        stream_waiting = 1'b1;
        while (stream_hold_before == repetition) begin
          @(negedge clk);
        end
        stream_waiting = 1'b0;
      end
      phase = $sformatf("streaming repetition %0d of %0d", repetition + 1, stream_repetitions);
      send_symbol(repetition, pattern_of(repetition));
    end
    @(negedge clk);
    drive_antennas_idle();
  endtask

  // Occasions

  int occasion_roots = 16;

  task automatic arm_occasion();
    logic [31:0] status;
    phase = "arming";
    register_write(REGISTER_CONTROL, 32'h1);
    occasion_roots = int'(shadow[REGISTER_ROOTS][4:0]);
    register_read(REGISTER_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== arm_refused_expected) begin
      fail($sformatf("the arm was not accepted, STATUS reads %h", status));
    end
    check_register(REGISTER_ROOT_INTERVAL, 32'h0, "ROOT_INTERVAL cleared by the arm");
    check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS cleared by the arm");
  endtask

  // STATUS follows the end report's flags, the throughput registers the occasion's roots.
  task automatic check_after_occasion(input logic [47:0] end_word);
    logic [31:0] status;
    logic [31:0] wanted;
    logic [31:0] value;
    phase = "checking registers after the occasion";
    wanted = {27'h0, end_word[41], end_word[39], end_word[40], arm_refused_expected, 1'b0};
    register_read(REGISTER_STATUS, status);
    if (status !== wanted) begin
      fail($sformatf("STATUS reads %h after the occasion with end report %012h, expected %h", status, end_word, wanted));
    end
    if (int'(end_word[45:42]) >= 1) begin
      if (occasion_roots >= 2) begin
        check_register(REGISTER_ROOT_INTERVAL, 32'd256, "roots every 256 cycles");
      end
      check_register(REGISTER_REPETITION_ROOTS, 32'(occasion_roots), "every root of every repetition received");
    end
    if (has_expected_registers) begin
      check_expected_registers();
    end

    // sticky flags clear only on a written one
    register_write(REGISTER_STATUS, 32'h0);
    check_register(REGISTER_STATUS, wanted, "STATUS after writing zeros");
    register_write(REGISTER_STATUS, STICKY_BITS);
    arm_refused_expected = 1'b0;
    check_register(REGISTER_STATUS, 32'h0, "STATUS after writing ones to the sticky bits");
    register_read(REGISTER_DROPPED, value);
    if ((value != 0) != end_word[39]) begin
      fail($sformatf("DROPPED reads %h, but the end report's dropped flag is %b", value, end_word[39]));
    end
    if (value != 0) begin
      register_write(REGISTER_DROPPED, 32'h0);
      check_register(REGISTER_DROPPED, 32'h0, "DROPPED after a write");
    end
  endtask

  // We wait in loops on clock edges rather than with wait(), because Verilator evaluates every
  // wait() expression at every time step, which made the runs thirty times slower.
  task automatic wait_for_cycle(input longint cycle);
    while (core_cycle < cycle) begin
      @(negedge clk);
    end
  endtask

  task automatic quiet_period(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Register writes, arm, stream and every report
  task automatic run_case(input string name, input int offset);
    load_case(name, 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    pattern_offset = offset;
    phase = "writing the case's registers";
    write_register_group(0);
    expect_reports(case_reports);
    if (case_reports[case_reports.size() - 1][39]) begin
      run_held_occasion();
    end else begin
      ready_mode = READY_RANDOM;
      arm_occasion();
      stream_case(0, stream_repetitions);
      phase = "waiting for the reports";
      wait_for_reports(longint'(6 * symbol_cycles + 20000));
    end
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);
    checks_completed = errors == 0;
  endtask

  // Stream the case with rpt_ready low and poll STATUS until RUNNING falls
  task automatic held_occasion();
    logic [31:0] status;
    longint limit;
    ready_mode = READY_LOW;
    arm_occasion();
    stream_case(0, stream_repetitions);
    phase = "waiting for RUNNING to fall with rpt_ready low";
    limit = core_cycle + 6 * symbol_cycles + 20000;
    status = 32'h1;
    while (status[0] === 1'b1 && core_cycle < limit) begin
      quiet_period(500);
      register_read(REGISTER_STATUS, status);
    end
    if (status[0] !== 1'b0) begin
      fail("the occasion did not end while rpt_ready was held low");
    end
  endtask

  // rpt_ready stays low from the arm until well after RUNNING falls, then the queue drains.
  task automatic run_held_occasion();
    held_occasion();
    quiet_period(3000);
    if (rpt_valid !== 1'b1 || report_index != 0) begin
      fail($sformatf("with rpt_ready held low, rpt_valid is %b and %0d reports were taken", rpt_valid, report_index));
    end
    phase = "draining the report queue";
    ready_mode = READY_RANDOM;
    wait_for_reports(20000);
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] interval;
    logic [31:0] roots;
    longint arm_cycle;
    load_case("workload", 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    junk_when_idle = 1'b0;
    pattern_offset = 1;
    write_register_group(0);
    expect_reports(case_reports);
    ready_mode = READY_MOSTLY;
    arm_occasion();
    arm_cycle = core_cycle;
    stream_case(0, stream_repetitions);
    phase = "waiting for the reports";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    $display("occasion of %0d repetitions took %0d cycles from the arm to the end report", stream_repetitions, last_report_cycle - arm_cycle);
    register_read(REGISTER_ROOT_INTERVAL, interval);
    register_read(REGISTER_REPETITION_ROOTS, roots);
    $display("FIGURE root_cycles %0d", interval);
    $display("FIGURE repetition_roots %0d", roots);
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);
    checks_completed = errors == 0;
  endtask

  // Stream and ring traffic with no arm: nothing is reported, every frame passes through.
  task automatic run_idle();
    bit          streaming;
    int          frames;
    longint      first_edge;
    logic [7:0]  node;
    logic [7:0]  status;
    logic [31:0] data;
    no_reports_expected = 1'b1;
    load_case("idle", 1'b1, 1'b1, 1'b0);
    if (case_reports.size() != 0) begin
      fail("the idle case expects reports");
    end
    if (errors != 0) begin
      return;
    end
    write_register_group(0);
    junk_when_idle = 1'b0;
    ready_mode = READY_ALWAYS;
    reports_forbidden = 1'b1;
    streaming = 1'b1;
    frames = 0;
    phase = "idle stream and ring traffic";
    fork
      begin
        for (int symbol = 0; symbol < 3; symbol++) begin
          send_symbol(symbol < stream_repetitions ? symbol : -1, symbol);
        end
        @(negedge clk);
        drive_antennas_idle();
        streaming = 1'b0;
      end
      begin
        while (streaming) begin
          node = 8'($urandom);
          if (node == NODE_ADDRESS) begin
            node = 8'h46;
          end
          if (frames % 8 == 7) begin
            // a frame to this node that ends early is passed on untouched
            ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOTS, $urandom, int'($urandom_range(7, 1)), first_edge);
          end else begin
            ring_drive_frame(node, 8'($urandom), 8'($urandom), $urandom, int'($urandom_range(12, 1)), first_edge);
          end
          repeat (int'($urandom_range(3, 0))) @(negedge ring_clk);
          frames++;
        end
      end
    join
    repeat (2 * RING_DELAY) @(negedge ring_clk);
    $display("idle: %0d ring frames passed through", frames);
    reports_forbidden = 1'b0;
    ring_access(COMMAND_READ, REGISTER_ID, 32'h0, status, data);
    if (status !== STATUS_DONE || data !== ID_VALUE) begin
      fail($sformatf("ID read after idle traffic answered status %h, data %h", status, data));
    end
    check_register(REGISTER_STATUS, 32'h0, "STATUS after idle traffic");
    check_register(REGISTER_ROOTS, 32'd16, "ROOTS after a truncated write frame");
    check_register(REGISTER_ROOT_INTERVAL, 32'h0, "ROOT_INTERVAL with no occasion");
    check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS with no occasion");
    checks_completed = errors == 0 && frames > 20;
    if (frames <= 20) begin
      fail("idle: too few ring frames were sent");
    end
  endtask

  // Every mapped register against its reset value, except those listed as skipped
  task automatic check_reset_values(input string what, input logic [7:0] skipped);
    burst_count = 0;
    for (int address = 0; address < 256; address++) begin
      if (is_mapped(8'(address)) && 8'(address) != skipped) begin
        burst_add(COMMAND_READ, 8'(address), 32'h0);
      end
    end
    burst_run();
    for (int index = 0; index < burst_count; index++) begin
      if (burst_status[index] !== STATUS_DONE || burst_read[index] !== reset_value(burst_address[index])) begin
        fail($sformatf("%s: register %h answered status %h, data %h, expected its reset value %h",
                       what, burst_address[index], burst_status[index], burst_read[index], reset_value(burst_address[index])));
      end
    end
  endtask

  // Core reset release as the specification counts it, from the third rising edge of clk after rst_n rises.
  // The ring edge count and the time since the last ring edge at that moment place the release for the ring.
  int      release_edges = 0;
  longint  release_cycle = 0;
  longint  release_ring_edge = 0;
  realtime release_ring_gap = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 3) begin
      release_edges++;
      if (release_edges == 3) begin
        release_cycle = core_cycle;
        release_ring_edge = ring_edge;
        release_ring_gap = $realtime - ring_edge_time;
      end
    end
  end

  // A core reset of the shortest length under a frame for this node, released so that the frame's eighth byte
  // arrives on the given ring edge after the core leaves reset. The ring node serves it from the third such
  // edge and answers Busy before. The release falls on a falling edge of clk chosen so that a ring edge lies
  // between the first and the third rising edge of clk after it, over a nanosecond from each: a core that left
  // reset on the first edge would then serve the frame one ring edge early.
  task automatic release_under_frame(input int ring_edges, input logic [7:0] command, input logic [7:0] address,
                                     input logic [31:0] write_data, output logic [7:0] status, output logic [31:0] data);
    longint  first_edge;
    longint  decision_edge;
    realtime release_after;
    longint  counted;
    int      lead_edges;
    @(negedge ring_clk);
    decision_edge = ring_edge + 9;
    lead_edges = int'($ceil(((CORE_RESET_CYCLES + 2.5) * clk_period_ns - 26.0) / RING_PERIOD_NS));
    fork
      ring_drive_frame(NODE_ADDRESS, command, address, write_data, 8, first_edge);
      begin
        while (ring_edge < decision_edge - longint'(ring_edges) - 1 - longint'(lead_edges)) begin
          @(negedge ring_clk);
        end
        release_after = $realtime + lead_edges * RING_PERIOD_NS + 26.0 - 2.5 * clk_period_ns;
        while ($realtime <= release_after - CORE_RESET_CYCLES * clk_period_ns) begin
          @(negedge clk);
        end
        pulse_core_reset();
      end
    join
    ring_collect(first_edge, status, data);
    counted = decision_edge - release_ring_edge;
    if (first_edge + 7 != decision_edge || release_ring_gap < 1.0 || release_ring_gap > 2.0 * clk_period_ns - 1.0) begin
      fail($sformatf("bench: frame decided on ring edge %0d, planned %0d; the core left reset %0.3f ns after a ring edge",
                     first_edge + 7, decision_edge, release_ring_gap));
    end else if (counted != longint'(ring_edges)) begin
      fail($sformatf("bench: frame decided on ring edge %0d after the core left reset, planned %0d", counted, ring_edges));
    end
    if (counted >= 3) begin
      if (status !== STATUS_DONE || (command == COMMAND_WRITE ? data !== write_data : data !== reset_value(address))) begin
        fail($sformatf("%s of register %h on ring edge %0d after the core reset answered status %h, data %h, expected Done",
                       command == COMMAND_WRITE ? "write" : "read", address, counted, status, data));
      end
    end else if (status !== STATUS_BUSY || (command == COMMAND_READ && data !== 32'h0)) begin
      fail($sformatf("%s of register %h on ring edge %0d after the core reset answered status %h, data %h, expected Busy",
                     command == COMMAND_WRITE ? "write" : "read", address, counted, status, data));
    end
  endtask

  // A core reset of the shortest length that is low on the ring edge that takes the eighth byte of a frame. It
  // starts on the first falling edge of clk after the byte is driven, 18 to 25 ns before that ring edge.
  task automatic reset_under_decision(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                                      input logic [31:0] write_data, output logic [7:0] status, output logic [31:0] data);
    longint first_edge;
    longint start;
    logic   low_at_decision;
    fork
      ring_drive_frame(node, command, address, write_data, 8, first_edge);
      begin
        @(negedge ring_clk);
        start = ring_edge + 1;
        while (ring_edge < start + 6) begin
          @(negedge ring_clk);
        end
        @(negedge clk);
        fork
          pulse_core_reset();
          begin
            @(posedge ring_clk);
            low_at_decision = rst_n;
          end
        join
      end
    join
    if (low_at_decision !== 1'b0) begin
      fail($sformatf("bench: the core reset was not low on ring edge %0d, which took the frame's eighth byte", first_edge + 7));
    end
    ring_collect(first_edge, status, data);
  endtask

  // The case's occasion again, cut by a core reset offset cycles after the first cut. The second
  // repetition's symbol ends just after the cut, since nothing later is used. A second core reset follows,
  // released under a read of ID decided on the last ring edge that is answered Busy, or under a write of
  // ROOT_15 decided on the first edge that is served.
  task automatic cut_occasion(input int offset, input bit served);
    longint      second_start;
    longint      reset_cycle;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] root15_write;
    phase = $sformatf("occasion cut %0d cycles after the first cut", offset);
    write_register_group(0);
    ready_mode = READY_LOW;
    arm_occasion();
    send_symbol(0, BURST);
    second_start = core_cycle + 1;
    reset_cycle = second_start + 139 + ginan_pkg::PARTITION_LATENCY + 384 + offset;
    symbol_cycles = int'(reset_cycle - second_start) + 8;
    fork
      send_symbol(1, BURST);
      begin
        wait_for_cycle(reset_cycle);
        if (rpt_valid !== 1'b1) begin
          fail($sformatf("no report is queued when the core reset comes, %0d cycles after the first cut", offset));
        end
        @(posedge clk);
        #(clk_period_ns * 0.37);
        $display("core reset at cycle %0d, %0d cycles after the first cut", core_cycle, offset);
        pulse_core_reset();
      end
    join
    drive_antennas_idle();
    shadow_reset();
    symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
    phase = $sformatf("release after the cut %0d cycles after the first cut", offset);
    root15_write = 32'(offset) << 8 | 32'h5A;
    if (served) begin
      release_under_frame(3, COMMAND_WRITE, REGISTER_ROOT + 8'd15, root15_write, status, data);
      check_register(REGISTER_ROOT + 8'd15, root15_write & writable_mask(REGISTER_ROOT + 8'd15), "ROOT_15 written on the first ring edge served");
      register_write(REGISTER_ROOT + 8'd15, reset_value(REGISTER_ROOT + 8'd15));
    end else begin
      release_under_frame(2, COMMAND_READ, REGISTER_ID, 32'h0, status, data);
    end
  endtask

  // Core reset times of the sweep, in cycles after the first cut, which falls near bin 128 of the second root
  // of repetition 2. At 38 and 231 the reset comes in the cycle after a match of the list head, at 135 in the
  // cycle after a head beat of the combine, and the others lie beside them. +reset_sweep=N cuts at each of the
  // first N cycles instead, which takes about 45 ms of run time per cut.
  int reset_sweep = 0;
  int reset_offsets [$] = '{37, 38, 39, 134, 135, 136, 230, 231, 232};

  // The occasion is cut by a core reset while bins are processed, then cut again at each time of the sweep,
  // and last run whole. Each release is placed against a frame on the ring.
  task automatic run_core_reset();
    longint      reset_cycle;
    logic [7:0]  status;
    logic [31:0] data;
    int          offsets [$];
    load_case("core_reset", 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    if (stream_repetitions < 2) begin
      fail("core_reset needs at least two repetitions");
      return;
    end
    if (detections_in_repetition(1) == 0) begin
      fail("core_reset needs a detection in repetition 1, so that the queue holds reports when the reset comes");
      return;
    end
    write_register_group(0);
    ready_mode = READY_LOW;
    arm_occasion();
    fork
      begin
        for (int repetition = 0; repetition < stream_repetitions; repetition++) begin
          phase = $sformatf("streaming repetition %0d before the core reset", repetition + 1);
          send_symbol(repetition, BURST);
        end
        send_symbol(-1, BURST);
        @(negedge clk);
        drive_antennas_idle();
      end
      begin
        // the second repetition completes 139 cycles into its symbol
        while (symbols_started < 2) begin
          @(negedge clk);
        end
        reset_cycle = symbol_start[1] + 139 + ginan_pkg::PARTITION_LATENCY + 384;
        wait_for_cycle(reset_cycle);
        phase = "core reset";

        // Each access is decided on a ring edge while rst_n is low, and the first reset cuts the occasion
        // while bins are processed and reports are queued.
        reset_under_decision(NODE_ADDRESS, COMMAND_READ, REGISTER_ID, 32'h0, status, data);
        if (report_at_reset !== 1'b1) begin
          fail("no report is queued when the core reset comes");
        end
        if (status !== STATUS_BUSY || data !== 32'h0) begin
          fail($sformatf("ID read during the core reset answered status %h, data %h, expected Busy and 0", status, data));
        end
        reset_under_decision(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOTS, 32'd5, status, data);
        if (status !== STATUS_BUSY) begin
          fail($sformatf("ROOTS write during the core reset answered status %h, expected Busy", status));
        end
        reset_under_decision(8'h12, COMMAND_WRITE, REGISTER_ROOTS, 32'h1234_5678, status, data);
        reset_under_decision(NODE_ADDRESS, COMMAND_READ, REGISTER_STATUS, 32'h0, status, data);
        if (status !== STATUS_BUSY || data !== 32'h0) begin
          fail($sformatf("STATUS read during the core reset answered status %h, data %h", status, data));
        end

        // The last reset is released inside the burst of the last symbol, with rpt_ready high, under a write
        // that arrives on the first ring edge after the core leaves reset and must have no effect.
        while (symbols_started < stream_repetitions + 1) begin
          @(negedge clk);
        end
        ready_mode = READY_ALWAYS;
        phase = "releasing the core reset";
        release_under_frame(1, COMMAND_WRITE, REGISTER_ROOT + 8'd15, 32'h0000_3A29, status, data);
        if (release_cycle > symbol_start[stream_repetitions] + 139) begin
          fail("bench: the core left reset after the last burst");
        end
        phase = "after the core reset";
      end
    join

    quiet_period(500);
    shadow_reset();
    check_reset_values("after the core reset", 8'hFF);
    if (report_index != 0) begin
      fail($sformatf("%0d reports were taken from the occasion cut by the core reset", report_index));
    end

    offsets = reset_offsets;
    if (reset_sweep > 0) begin
      offsets.delete();
      for (int offset = 0; offset < reset_sweep; offset++) begin
        offsets.push_back(offset);
      end
    end
    foreach (offsets[index]) begin
      cut_occasion(offsets[index], index % 2 == 1);
    end
    if (report_index != 0) begin
      fail($sformatf("%0d reports were taken from the occasions cut by the core reset", report_index));
    end

    phase = "rerun after the core resets";
    pattern_offset = 2;
    write_register_group(0);
    expect_reports(case_reports);
    ready_mode = READY_RANDOM;
    arm_occasion();
    stream_case(0, stream_repetitions);
    phase = "waiting for the reports of the rerun";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);
    checks_completed = errors == 0;
  endtask

  // Drive a frame's bytes one per ring cycle, with no idle cycle after it
  task automatic ring_drive_bytes(input logic [7:0] bytes [8], input int first, input int last);
    for (int index = first; index < last; index++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[index];
    end
  endtask

  // Three ring resets of the shortest length during the occasion: one cuts a frame before its eighth byte,
  // one comes as a frame begins, and one while a write crosses to the core. The node stays in reset for two
  // more ring edges after each, so a frame whose first bytes arrive then is dropped whole.
  task automatic run_ring_reset();
    logic [7:0]  bytes [8];
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] old_root15;
    logic [31:0] old_root14;
    logic [31:0] old_entry;
    longint      first_edge;
    load_case("ring_reset", 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    pattern_offset = 0;
    write_register_group(0);
    expect_reports(case_reports);
    ready_mode = READY_MOSTLY;
    arm_occasion();
    old_root15 = shadow[REGISTER_ROOT + 8'd15];
    old_root14 = shadow[REGISTER_ROOT + 8'd14];
    old_entry = shadow[REGISTER_ENTRY_FACTOR];
    fork
      stream_case(0, stream_repetitions);
      begin
        while (symbols_started < 2) begin
          @(negedge clk);
        end
        wait_for_cycle(symbol_start[1] + 700);
        phase = "ring reset during a frame";
        bytes = '{NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOT + 8'd15, 8'h00, 8'h00, 8'h1F, 8'h2E, 8'h00};
        ring_drive_bytes(bytes, 0, 7);
        @(posedge ring_clk);
        #10;
        pulse_ring_reset();
        ring_drive_bytes(bytes, 7, 8);
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = 8'h00;

        // the frame's first byte is taken on the third ring edge after the release
        ring_drive_frame(NODE_ADDRESS, COMMAND_READ, REGISTER_STATUS, 32'h0, 8, first_edge);
        if (first_edge != ring_served_from) begin
          fail($sformatf("bench: the frame started on ring edge %0d, the node serves from edge %0d", first_edge, ring_served_from));
        end
        ring_collect(first_edge, status, data);
        if (status !== STATUS_DONE || data[0] !== 1'b1) begin
          fail($sformatf("STATUS read in the first ring cycle after the ring reset answered status %h, data %h", status, data));
        end

        phase = "ring reset as a frame begins";
        repeat (4) @(negedge ring_clk);
        @(posedge ring_clk);
        #10;
        pulse_ring_reset();
        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOT + 8'd14, 32'h0000_2D3C, 8, first_edge);
        if (first_edge + 2 != ring_served_from) begin
          fail($sformatf("bench: the frame started on ring edge %0d, the node serves from edge %0d", first_edge, ring_served_from));
        end

        phase = "ring reset during a register write";
        repeat (20) @(negedge ring_clk);
        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ENTRY_FACTOR, 32'h0000_A5C3, 8, first_edge);
        #5;
        pulse_ring_reset();
        repeat (20) @(negedge ring_clk);
        register_read(REGISTER_ENTRY_FACTOR, data);
        if (data !== old_entry && data !== 32'h0000_A5C3) begin
          fail($sformatf("ENTRY_FACTOR reads %h after a ring reset during its write of A5C3 over %h", data, old_entry));
        end
        shadow[REGISTER_ENTRY_FACTOR] = data;
      end
    join
    phase = "waiting for the reports";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    quiet_period(1000);
    check_register(REGISTER_ROOT + 8'd15, old_root15, "ROOT_15 after its write frame was cut by the ring reset");
    check_register(REGISTER_ROOT + 8'd14, old_root14, "ROOT_14 after a write frame that began while the node was in reset");
    check_after_occasion(case_reports[case_reports.size() - 1]);
    checks_completed = errors == 0;
  endtask

  // The occasion runs three times. The first run, with rpt_ready high, times the pushes. In the second
  // rpt_ready stays low from the arm until well after the end report, so the queue keeps its eleven
  // reports. In the third, rpt_ready rises for one cycle at every other push and at the end report,
  // so pushes meet pops with 12 to 15 entries occupied, and the detections that find 15 entries
  // occupied are dropped. The queue then drains.
  task automatic run_backpressure();
    logic [47:0] words [$];
    logic [47:0] case_end;
    logic [47:0] third_end;
    logic [31:0] dropped;
    int          first_symbol;
    int          met;
    int          occupied;
    int          kept;
    int          lost;
    load_case("backpressure", 1'b1, 1'b1, 1'b1);
    if (errors != 0) begin
      return;
    end
    case_end = case_reports[case_reports.size() - 1];
    if (case_reports.size() < 8 || case_reports.size() > 15) begin
      fail("backpressure needs between 7 and 14 detection reports");
      return;
    end
    pattern_offset = 2;
    write_register_group(0);

    phase = "first run, rpt_ready high";
    expect_reports(case_reports);
    ready_mode = READY_ALWAYS;
    arm_occasion();
    first_symbol = symbols_started;
    stream_case(0, stream_repetitions);
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    record_push_offsets(first_symbol, case_reports.size());
    quiet_period(1000);
    check_after_occasion(case_end);

    // the queue model of the third run decides which pushes meet a pop and which detections are dropped
    words.delete();
    pulse_at.delete();
    occupied = case_reports.size();
    kept = 0;
    lost = 0;
    for (int index = 0; index < case_reports.size(); index++) begin
      words.push_back(case_reports[index]);
    end
    for (int index = 0; index < case_reports.size() - 1; index++) begin
      pulse_at.push_back(index % 2 == 1 && occupied <= 14);
      if (pulse_at[index]) begin
        kept++;
      end else if (occupied >= 15) begin
        lost++;
      end else begin
        occupied++;
        kept++;
      end
    end
    pulse_at.push_back(1'b1);
    for (int index = 0; index < case_reports.size() - 1; index++) begin
      if (index < kept) begin
        words.push_back(case_reports[index]);
      end
    end
    third_end = end_report_word(int'(case_end[45:42]), case_end[41], case_end[40], lost > 0, 1'b0, kept, 3);
    words.push_back(third_end);
    words[case_reports.size() - 1][15:0] = 16'd2;
    expect_reports(words);

    phase = "second run, rpt_ready held low";
    held_occasion();
    quiet_period(3000);
    if (rpt_valid !== 1'b1 || report_index != 0) begin
      fail($sformatf("with rpt_ready held low, rpt_valid is %b and %0d reports were taken", rpt_valid, report_index));
    end
    check_expected_registers();

    phase = "third run, pushes meeting pops on a full queue";
    ready_pulse_cycle = 0;
    ready_mode = READY_PULSE;
    arm_occasion();
    first_symbol = symbols_started;
    fork
      stream_case(0, stream_repetitions);
      pulse_on_pushes(first_symbol, met);
    join
    phase = "waiting for the end of the third run";
    quiet_period(3000);
    register_read(REGISTER_DROPPED, dropped);
    if (dropped !== 32'(lost)) begin
      fail($sformatf("DROPPED reads %0d with the queue full, expected %0d", dropped, lost));
    end
    phase = "draining the report queue";
    ready_mode = READY_RANDOM;
    wait_for_reports(20000);
    quiet_period(1000);
    has_expected_registers = 1'b0;
    check_after_occasion(third_end);
    checks_completed = errors == 0;
  endtask

  // The second group of writes goes in while the first occasion runs, together with an arm that must be refused.
  task automatic run_two_occasions();
    logic [47:0] first_end;
    int          first_count;
    load_case("two_occasions", 1'b1, 1'b1, 1'b1);
    if (errors != 0) begin
      return;
    end
    if (register_groups != 2 || stream_repetitions != 8) begin
      fail("two_occasions needs two groups of writes and eight repetitions");
      return;
    end
    first_count = 0;
    foreach (case_reports[index]) begin
      if (first_count == 0 && case_reports[index][47:46] == 2'b10) begin
        first_count = index + 1;
      end
    end
    first_end = case_reports[first_count - 1];
    pattern_offset = 0;
    write_register_group(0);
    expect_reports(case_reports);
    ready_mode = READY_RANDOM;
    arm_occasion();
    stream_hold_before = 6;
    fork
      stream_case(0, stream_repetitions);
      begin
        while (symbols_started < 2) begin
          @(negedge clk);
        end
        phase = "writes and an arm during the first occasion";
        write_register_group(1);
        register_write(REGISTER_CONTROL, 32'h1);
        check_register(REGISTER_STATUS, 32'h3, "arm during the first occasion");
        arm_refused_expected = 1'b1;
        expect_refusal_in_end_report();

        phase = "waiting for the first end report";
        while (report_index < first_count) begin
          @(negedge clk);
        end
        has_expected_registers = 1'b0;
        check_after_occasion(first_end);
        has_expected_registers = 1'b1;
        while (symbols_started < 6) begin
          @(negedge clk);
        end
        if (!stream_waiting && symbols_started > 6) begin
          fail("the stream reached the second occasion before it was armed");
        end
        arm_occasion();
        stream_hold_before = -1;
      end
    join
    phase = "waiting for the reports of the second occasion";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);
    checks_completed = errors == 0;
  endtask

  // A repeated occasion with the same stream timing pushes its reports at the same offsets from its
  // first symbol as the run before it with rpt_ready high, where each report left right after its push.
  // Raising rpt_ready for one cycle at such an offset makes that push meet a pop.
  longint push_offset [$];
  bit     pulse_at [$];

  task automatic record_push_offsets(input int first_symbol, input int count);
    push_offset.delete();
    for (int index = 0; index < count; index++) begin
      push_offset.push_back(arrival_cycle[index] - symbol_start[first_symbol]);
    end
  endtask

  // Runs beside the repeated stream; met counts pulses after which a report was still waiting.
  task automatic pulse_on_pushes(input int first_symbol, output int met);
    longint start;
    int     taken;
    met = 0;
    while (symbols_started <= first_symbol) begin
      @(negedge clk);
    end
    start = symbol_start[first_symbol];
    for (int index = 0; index < push_offset.size(); index++) begin
      if (pulse_at[index]) begin
        taken = report_index;
        ready_pulse_cycle = start + push_offset[index] - 1;
        wait_for_cycle(ready_pulse_cycle + 1);
        if (rpt_valid === 1'b1 && report_index == taken + 1) begin
          met++;
        end
      end
    end
  endtask

  // The occasion runs twice. The first time rpt_ready stays high and each report leaves in the cycle
  // after its push. The second time, with the same stream timing, rpt_ready rises for one cycle
  // exactly when each report after the first is pushed, so every push meets a pop of the report before.
  task automatic run_collisions();
    logic [47:0] words [$];
    logic [47:0] second_end;
    int          first_symbol;
    int          met;
    load_case("collisions", 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    pattern_offset = 1;
    write_register_group(0);
    expect_reports(case_reports);
    ready_mode = READY_ALWAYS;
    arm_occasion();
    first_symbol = symbols_started;
    stream_case(0, stream_repetitions);
    phase = "waiting for the reports";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    record_push_offsets(first_symbol, case_reports.size());
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);

    phase = "second run, each push meeting a pop";
    words = case_reports;
    second_end = words[words.size() - 1];
    second_end[15:0] = 16'd2;
    words[words.size() - 1] = second_end;
    expect_reports(words);
    pulse_at.delete();
    foreach (words[index]) begin
      pulse_at.push_back(index > 0);
    end
    ready_pulse_cycle = 0;
    ready_mode = READY_PULSE;
    arm_occasion();
    first_symbol = symbols_started;
    fork
      stream_case(0, stream_repetitions);
      pulse_on_pushes(first_symbol, met);
    join
    ready_mode = READY_ALWAYS;
    phase = "waiting for the reports of the second run";
    wait_for_reports(20000);
    $display("collisions: %0d of %0d pushes met a pop", met, words.size() - 1);
    if (met == 0) begin
      fail("no push met a pop, the second run's reports came at other times than the first run's");
    end
    quiet_period(1000);
    check_after_occasion(second_end);
    checks_completed = errors == 0;
  endtask

  task automatic run_errors();
    logic [47:0] end_word;
    run_case("errors", 0);
    end_word = case_reports[case_reports.size() - 1];
    if (!end_word[40]) begin
      fail("the errors case's end report carries no input error flag");
      checks_completed = 1'b0;
    end
  endtask

  // A further occasion in the same run, from the reset configuration and the case's own writes
  task automatic run_next_case(input string name, input int occasion);
    logic [47:0] words [$];
    logic [47:0] end_word;
    for (int index = 0; index < register_count; index++) begin
      register_write(register_lines[index][39:32], reset_value(register_lines[index][39:32]));
    end
    load_case(name, 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    phase = {"writing the registers of ", name};
    write_register_group(0);
    words = case_reports;
    end_word = words[words.size() - 1];
    end_word[15:0] = 16'(occasion);
    words[words.size() - 1] = end_word;
    expect_reports(words);
    arm_occasion();
    stream_case(0, stream_repetitions);
    phase = {"waiting for the reports of ", name};
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    quiet_period(1000);
    check_after_occasion(end_word);
  endtask

  // A filler repetition ahead of the arm must not be used. Two more occasions follow: one decides
  // two survivors less than one noise step either side of the accept threshold, and one puts most
  // rotated samples on exact rounding ties.
  task automatic run_single_repetition();
    load_case("single_repetition", 1'b1, 1'b1, 1'b0);
    if (errors != 0) begin
      return;
    end
    write_register_group(0);
    pattern_offset = 0;
    send_symbol(-1, SPREAD);
    @(negedge clk);
    drive_antennas_idle();
    expect_reports(case_reports);
    ready_mode = READY_MOSTLY;
    arm_occasion();
    stream_case(0, stream_repetitions);
    phase = "waiting for the reports";
    wait_for_reports(longint'(6 * symbol_cycles + 20000));
    quiet_period(1000);
    check_after_occasion(case_reports[case_reports.size() - 1]);
    run_next_case("threshold_edge", 2);
    run_next_case("rotation_ties", 3);
    checks_completed = errors == 0;
  endtask

  // Start faults

  function automatic int subcarriers_of(input int repetition, input int antenna);
    return int'(stream_words[stream_control[repetition][antenna]][7:0]);
  endfunction

  // Repetitions of a case with cycles.hex, one every symbol_cycles from the cycle sampled on edge first_edge.
  // Each subcarrier goes out in its own cycle of its repetition's symbol, with its own start, and a late
  // antenna's last subcarriers may run into the next symbol.
  task automatic stream_timed(input int first, input int count, input longint first_edge);
    int repetition [4];
    int next [4];
    int line;
    int planned;
    int last;
    last = count * symbol_cycles - 1;
    for (int antenna = 0; antenna < 4; antenna++) begin
      repetition[antenna] = first;
      next[antenna] = 0;
      for (int index = first; index < first + count; index++) begin
        if (subcarriers_of(index, antenna) > 0) begin
          line = cycle_first[index][antenna] + subcarriers_of(index, antenna) - 1;
          planned = (index - first) * symbol_cycles + int'(cycle_lines[line][15:0]);
          last = planned > last ? planned : last;
        end
      end
    end
    @(negedge clk);
    if (core_cycle + 1 > first_edge) begin
      fail($sformatf("bench: the stream planned for edge %0d starts on edge %0d", first_edge, core_cycle + 1));
    end
    while (core_cycle + 1 < first_edge) begin
      @(negedge clk);
    end
    for (int cycle = 0; cycle <= last; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
      end
      if (cycle % symbol_cycles == 0 && cycle / symbol_cycles < count) begin
        phase = $sformatf("streaming repetition %0d of %0d", first + cycle / symbol_cycles + 1, stream_repetitions);
        if (symbols_started < STREAM_REPETITIONS * 4) begin
          symbol_start[symbols_started] = core_cycle;
          symbols_started++;
        end
      end
      for (int antenna = 0; antenna < 4; antenna++) begin
        while (repetition[antenna] < first + count && next[antenna] >= subcarriers_of(repetition[antenna], antenna)) begin
          repetition[antenna]++;
          next[antenna] = 0;
        end
        planned = last + 1;
        if (repetition[antenna] < first + count) begin
          line = cycle_first[repetition[antenna]][antenna] + next[antenna];
          planned = (repetition[antenna] - first) * symbol_cycles + int'(cycle_lines[line][15:0]);
        end
        if (planned < cycle) begin
          fail($sformatf("bench: antenna %0d has two subcarriers for cycle %0d of the stream", antenna, planned));
          next[antenna]++;
        end
        if (planned == cycle) begin
          ant_valid[antenna] = 1'b1;
          ant_start[antenna] = cycle_lines[line][16];
          ant_data[antenna] = stream_words[stream_control[repetition[antenna]][antenna] + 1 + next[antenna]];
          next[antenna]++;
        end else begin
          ant_valid[antenna] = 1'b0;
          ant_start[antenna] = junk_when_idle ? 1'($urandom) : 1'b0;
          if (junk_when_idle) begin
            ant_data[antenna] = 20'($urandom);
          end
        end
      end
    end
    @(negedge clk);
    drive_antennas_idle();
  endtask

  // An arm whose eighth byte is taken on a ring edge lead to lead + 1 cycles before the occasion's first start,
  // which is sampled on rising edge E + lead + 1 of clk, where E is the last rising edge before that ring edge.
  // The ring edge lies over 1.5 ns from every rising edge of clk. A negative lead puts the arm after the start.
  task automatic arm_in_stream(input int first, input int count, input int lead);
    logic [7:0]  frame_status;
    logic [31:0] data;
    logic [31:0] status;
    longint      edge_number;
    longint      core_edge;
    longint      first_edge;
    longint      frame_first;
    int          earliest;
    int          start_cycle;
    realtime     gap;
    bit          placed;
    earliest = symbol_cycles;
    for (int antenna = 0; antenna < 4; antenna++) begin
      start_cycle = int'(cycle_lines[cycle_first[first][antenna]][15:0]);
      if (stream_words[stream_control[first][antenna]][8] && start_cycle < earliest) begin
        earliest = start_cycle;
      end
    end
    if (earliest == symbol_cycles) begin
      fail("bench: the occasion's first repetition has no start");
      return;
    end
    phase = $sformatf("arm %0d cycles before the first start", lead);
    @(negedge ring_clk);
    edge_number = ring_edge + 12 + longint'($ceil((earliest + 40) * core_period / RING_PERIOD_NS));
    placed = 1'b0;
    while (!placed) begin
      core_edge = core_edge_before(ring_edge_at(edge_number));
      gap = ring_edge_at(edge_number) - core_edge_at(core_edge);
      if (gap >= 1.5 && gap <= core_period - 1.5) begin
        placed = 1'b1;
      end else begin
        edge_number++;
      end
    end
    first_edge = core_edge + lead + 1 - earliest;
    occasion_roots = int'(shadow[REGISTER_ROOTS][4:0]);
    $display("arm's eighth byte on ring edge %0d, %0.2f ns after clk edge %0d, first start sampled on edge %0d",
             edge_number, gap, core_edge, first_edge + earliest);
    fork
      stream_timed(first, count, first_edge);
      begin
        while (ring_edge < edge_number - 9) begin
          @(negedge ring_clk);
        end
        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, 8, frame_first);
        ring_collect(frame_first, frame_status, data);
        if (frame_first + 7 != edge_number) begin
          fail($sformatf("bench: the arm's eighth byte came on ring edge %0d, planned %0d", frame_first + 7, edge_number));
        end
        if (frame_status !== STATUS_DONE) begin
          fail($sformatf("arm %0d cycles before the first start answered status %h", lead, frame_status));
        end
        register_read(REGISTER_STATUS, status);
        if (status !== 32'h1) begin
          fail($sformatf("STATUS reads %h after the arm %0d cycles before the first start", status, lead));
        end
      end
    join
  endtask

  // Occasions of a case with cycles.hex, each after its own group of writes and with its share of the stream.
  // With arm_leads.hex each arm is placed against its occasion's first start, otherwise it comes first.
  task automatic play_timed_case(input string name);
    int          per_occasion;
    int          end_index;
    longint      limit;
    logic [47:0] end_word;
    int          errors_before;
    errors_before = errors;
    load_case(name, 1'b1, 1'b1, 1'b0);
    if (errors != errors_before) begin
      return;
    end
    if (!has_cycles || register_groups == 0 || stream_repetitions % register_groups != 0
        || (arm_lead_count != 0 && arm_lead_count != register_groups)) begin
      fail($sformatf("%s: %0d groups of writes, %0d repetitions and %0d arm leads do not make occasions with cycles",
                     name, register_groups, stream_repetitions, arm_lead_count));
      return;
    end
    per_occasion = stream_repetitions / register_groups;
    expect_reports(case_reports);
    ready_mode = READY_MOSTLY;
    end_index = -1;
    for (int occasion = 0; occasion < register_groups; occasion++) begin
      phase = $sformatf("writing the registers of %s, occasion %0d", name, occasion + 1);
      write_register_group(occasion);
      end_index++;
      while (end_index < case_reports.size() && case_reports[end_index][47:46] != 2'b10) begin
        end_index++;
      end
      if (end_index >= case_reports.size()) begin
        fail($sformatf("%s: expected.hex holds no end report for occasion %0d", name, occasion + 1));
        return;
      end
      end_word = case_reports[end_index];
      if (arm_lead_count > 0) begin
        arm_in_stream(occasion * per_occasion, per_occasion, int'($signed(arm_leads[occasion][15:0])));
      end else begin
        arm_occasion();
        stream_timed(occasion * per_occasion, per_occasion, core_cycle + 20);
      end
      phase = $sformatf("waiting for the end report of %s, occasion %0d", name, occasion + 1);
      limit = core_cycle + 3 * symbol_cycles + 4000;
      while (report_index <= end_index && core_cycle < limit) begin
        @(negedge clk);
      end
      if (report_index <= end_index) begin
        fail($sformatf("%s, occasion %0d: %0d reports missing, the next expected is report %0d, %012h", name,
                       occasion + 1, end_index + 1 - report_index, report_index, case_reports[report_index]));
        return;
      end
      quiet_period(100);
      check_after_occasion(end_word);
      $display("%s, occasion %0d: %0d errors so far", name, occasion + 1, errors);
    end
    if (expected_reports.size() != 0) begin
      fail($sformatf("%s: %0d expected reports left after its occasions", name, expected_reports.size()));
    end
  endtask

  // Lost, second and stray starts, missed repetitions, starts before the arm and late shares, each case from a
  // core reset so that its occasions are numbered from 1. They run alone (+test=start_faults) or after any other
  // run (+start_faults), since the bench keeps to twelve runs.
  localparam int START_FAULT_CASES = 12;
  bit start_faults_after = 1'b0;
  string start_fault_cases [START_FAULT_CASES] = '{"lost_start", "missed_repetition", "second_start", "stray_start",
                                                   "early_start", "late_writes", "start_faults", "held_shares",
                                                   "stray_roots", "opening_bounds", "late_antennas", "late_roots"};

  task automatic run_start_faults();
    for (int index = 0; index < START_FAULT_CASES; index++) begin
      phase = {"core reset before ", start_fault_cases[index]};
      @(negedge clk);
      pulse_core_reset();
      quiet_period(40);
      shadow_reset();
      symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
      play_timed_case(start_fault_cases[index]);
    end
    checks_completed = errors == 0;
  endtask

  // Register run

  task automatic expect_arm_refused(input string rule);
    logic [7:0]  status;
    logic [31:0] data;
    ring_access(COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
    if (status !== STATUS_DONE) begin
      fail($sformatf("%s: the arm write answered status %h", rule, status));
    end
    check_register(REGISTER_STATUS, 32'h2, {"refused arm, ", rule});
    register_write(REGISTER_STATUS, 32'h2);
    check_register(REGISTER_STATUS, 32'h0, {"ARM_REFUSED cleared, ", rule});
  endtask

  task automatic configure(input int roots, input int repetitions, input int windows, input int ncs, input int cycles);
    register_write(REGISTER_ROOTS, 32'(roots));
    register_write(REGISTER_REPETITIONS, 32'(repetitions));
    register_write(REGISTER_WINDOWS, 32'(windows));
    register_write(REGISTER_NCS, 32'(ncs));
    register_write(REGISTER_SYMBOL_CYCLES, 32'(cycles));
  endtask

  task automatic refuse_arm(input int roots, input int repetitions, input int windows, input int ncs, input int cycles, input string rule);
    configure(roots, repetitions, windows, ncs, cycles);
    expect_arm_refused(rule);
  endtask

  // Two starts 300 cycles apart with ten and five subcarriers: neither repetition completes.
  // Antenna 3 sends its second start 20 cycles late, which opens no repetition of its own.
  task automatic send_broken_repetition();
    int second;
    for (int cycle = 0; cycle < 325; cycle++) begin
      @(negedge clk);
      for (int antenna = 0; antenna < 4; antenna++) begin
        second = antenna == 3 ? 320 : 300;
        ant_valid[antenna] = cycle < 10 || (cycle >= second && cycle < second + 5);
        ant_start[antenna] = cycle == 0 || cycle == second;
        ant_data[antenna] = 20'($urandom);
      end
    end
    @(negedge clk);
    drive_antennas_idle();
  endtask

  // Subcarriers with no start after the arm are ignored without an error.
  task automatic send_subcarriers_without_start(input int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      for (int antenna = 0; antenna < 4; antenna++) begin
        ant_valid[antenna] = 1'b1;
        ant_start[antenna] = 1'b0;
        ant_data[antenna] = 20'($urandom);
      end
    end
    @(negedge clk);
    drive_antennas_idle();
  endtask

  // Zero subcarriers: every power is 0, so no bin is a local maximum and nothing is detected,
  // and the end report follows from the input errors alone. With one repetition it carries a
  // 140th subcarrier. With two, antenna 3 loses the second start, so its subcarriers run past the
  // 139th and the repetition goes ahead 64 cycles after the other three complete it.
  // A clean occasion has no error, and its end delay is counted from the last repetition's 139th subcarrier.
  task automatic zero_occasion(input int occasion, input int repetitions, input bit clean, output longint end_delay);
    logic [47:0] words [$];
    int          count;
    longint      complete_cycle;
    words.push_back(end_report_word(repetitions, 1'b0, !clean, 1'b0, 1'b0, 0, occasion));
    expect_reports(words);
    arm_occasion();
    complete_cycle = 0;
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      count = repetitions == 1 && !clean ? 140 : 139;
      for (int cycle = 0; cycle < symbol_cycles; cycle++) begin
        @(negedge clk);
        for (int antenna = 0; antenna < 4; antenna++) begin
          ant_valid[antenna] = cycle < count;
          ant_start[antenna] = cycle == 0 && (clean || !(repetition == 1 && antenna == 3));
          ant_data[antenna] = 20'h0;
        end
        if (cycle == 138) begin
          complete_cycle = core_cycle;
        end
      end
    end
    drive_antennas_idle();
    phase = $sformatf("waiting for the end of occasion %0d", occasion);
    wait_for_reports(20000);
    end_delay = last_report_cycle - complete_cycle;
    quiet_period(100);
    check_after_occasion(end_report_word(repetitions, 1'b0, !clean, 1'b0, 1'b0, 0, occasion));
  endtask

  // Antenna 0 alone restarts after eleven subcarriers, while the others complete the first repetition.
  // Eleven is 139 - 128, so the count of the cut repetition matches 139 in every bit but bit 7.
  task automatic short_start_occasion(input int occasion);
    logic [47:0] words [$];
    int          count;
    words.push_back(end_report_word(2, 1'b0, 1'b1, 1'b0, 1'b0, 0, occasion));
    expect_reports(words);
    arm_occasion();
    for (int repetition = 0; repetition < 2; repetition++) begin
      for (int cycle = 0; cycle < symbol_cycles; cycle++) begin
        @(negedge clk);
        for (int antenna = 0; antenna < 4; antenna++) begin
          count = repetition == 0 && antenna == 0 ? 11 : 139;
          ant_valid[antenna] = cycle < count;
          ant_start[antenna] = cycle == 0;
          ant_data[antenna] = 20'h0;
        end
      end
    end
    drive_antennas_idle();
    phase = $sformatf("waiting for the end of occasion %0d", occasion);
    wait_for_reports(20000);
    quiet_period(100);
    check_after_occasion(words[0]);
  endtask

  // An accepted arm with no complete repetition ends on the timeout, 3 x SYMBOL_CYCLES after the arm.
  task automatic timeout_occasion(input int occasion, input bit with_errors);
    longint      arm_cycle;
    longint      elapsed;
    logic [7:0]  status;
    logic [31:0] data;
    logic [47:0] words [$];
    int          cycles;
    cycles = int'(shadow[REGISTER_SYMBOL_CYCLES][12:0]);
    words.push_back(end_report_word(0, 1'b1, with_errors, 1'b0, with_errors, 0, occasion));
    expect_reports(words);
    arm_cycle = core_cycle;
    arm_occasion();
    if (!with_errors) begin
      send_subcarriers_without_start(20);
    end
    if (with_errors) begin
      send_broken_repetition();
      ring_access(COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
      if (status !== STATUS_DONE) begin
        fail($sformatf("arm during an occasion answered status %h", status));
      end
      check_register(REGISTER_STATUS, 32'h7, "arm refused while running, input error flagged");
      arm_refused_expected = 1'b1;
    end
    phase = $sformatf("waiting for the timeout of occasion %0d", occasion);
    wait_for_reports(longint'(3 * cycles + 2000));
    elapsed = last_report_cycle - arm_cycle;
    if (elapsed < 3 * cycles || elapsed > 3 * cycles + 400) begin
      fail($sformatf("timeout end report came %0d cycles after the arm frame, SYMBOL_CYCLES is %0d", elapsed, cycles));
    end
    quiet_period(100);
    if (with_errors) begin
      register_write(REGISTER_STATUS, 32'h2);
      arm_refused_expected = 1'b0;
    end
    check_after_occasion(end_report_word(0, 1'b1, with_errors, 1'b0, with_errors, 0, occasion));
    check_register(REGISTER_ROOT_INTERVAL, 32'h0, "ROOT_INTERVAL after an occasion with no repetition");
    check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS after an occasion with no repetition");
  endtask

  // A single one walks through the low 16 bits of every RW register, with each register a step ahead of the
  // one before it in the map, so that a bit that is stuck, swapped or written at another address shows.
  task automatic walk_registers();
    logic [7:0]  registers [$];
    logic [31:0] wanted;
    for (int address = 0; address < 256; address++) begin
      if (writable_mask(8'(address)) != 0) begin
        registers.push_back(8'(address));
      end
    end
    for (int step = 0; step < 16; step++) begin
      burst_count = 0;
      foreach (registers[index]) begin
        burst_add(COMMAND_WRITE, registers[index], 32'h1 << ((step + index) % 16));
      end
      foreach (registers[index]) begin
        burst_add(COMMAND_READ, registers[index], 32'h0);
      end
      burst_run();
      for (int index = 0; index < burst_count; index++) begin
        wanted = burst_data[index];
        if (burst_command[index] == COMMAND_READ) begin
          wanted = (32'h1 << ((step + index - registers.size()) % 16)) & writable_mask(burst_address[index]);
        end
        if (burst_status[index] !== STATUS_DONE || burst_read[index] !== wanted) begin
          fail($sformatf("walking one, step %0d: %s of register %h answered status %h, data %h, expected %h",
                         step, burst_command[index] == COMMAND_WRITE ? "write" : "read", burst_address[index],
                         burst_status[index], burst_read[index], wanted));
        end
      end
    end
  endtask

  task automatic run_registers();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] patterns [3];
    logic [7:0]  addresses [3];
    longint      first_edge;
    longint      first_delay;
    longint      second_delay;
    int          found;
    load_case_files("registers", 1'b0, 1'b0, 1'b0, 1'b1);
    if (errors != 0) begin
      return;
    end
    ready_mode = READY_ALWAYS;

    // reset values: the case file, the bench and the design agree
    phase = "reset values";
    for (int index = 0; index < expected_register_count; index++) begin
      if (expected_register_lines[index][31:0] !== reset_value(expected_register_lines[index][39:32])) begin
        fail($sformatf("expected_registers.hex gives register %h the reset value %h, the bench %h",
                       expected_register_lines[index][39:32], expected_register_lines[index][31:0], reset_value(expected_register_lines[index][39:32])));
      end
    end
    for (int address = 0; address < 256; address++) begin
      found = 0;
      for (int index = 0; index < expected_register_count; index++) begin
        if (int'(expected_register_lines[index][39:32]) == address) begin
          found++;
        end
      end
      if (is_mapped(8'(address)) && found == 0) begin
        fail($sformatf("expected_registers.hex lacks register %h", address));
      end
    end
    burst_count = 0;
    for (int address = 0; address < 256; address++) begin
      burst_add(COMMAND_READ, 8'(address), 32'h0);
    end
    burst_run();
    for (int index = 0; index < burst_count; index++) begin
      if (!is_mapped(burst_address[index])) begin
        if (burst_status[index] !== STATUS_ERROR || burst_read[index] !== 32'h0) begin
          fail($sformatf("read of unmapped address %h answered status %h, data %h", burst_address[index], burst_status[index], burst_read[index]));
        end
      end
    end
    check_expected_registers();
    has_expected_registers = 1'b0;

    // every RW register holds its own bits and nothing else
    phase = "walking one";
    walk_registers();
    phase = "write and read back";
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    for (int pattern = 0; pattern < 4; pattern++) begin
      burst_count = 0;
      for (int address = 0; address < 256; address++) begin
        if (writable_mask(8'(address)) != 0) begin
          burst_add(COMMAND_WRITE, 8'(address), pattern < 3 ? patterns[pattern] : reset_value(8'(address)));
        end
      end
      for (int address = 0; address < 256; address++) begin
        if (writable_mask(8'(address)) != 0) begin
          burst_add(COMMAND_READ, 8'(address), 32'h0);
        end
      end
      burst_run();
      for (int index = 0; index < burst_count; index++) begin
        if (burst_status[index] !== STATUS_DONE) begin
          fail($sformatf("access %0d to register %h answered status %h", index, burst_address[index], burst_status[index]));
        end
        if (burst_command[index] == COMMAND_WRITE && burst_read[index] !== burst_data[index]) begin
          fail($sformatf("write frame to register %h left with data %h instead of %h", burst_address[index], burst_read[index], burst_data[index]));
        end
        if (burst_command[index] == COMMAND_READ) begin
          data = (pattern < 3 ? patterns[pattern] : reset_value(burst_address[index])) & writable_mask(burst_address[index]);
          if (burst_read[index] !== data) begin
            fail($sformatf("register %h reads %h after writing %h", burst_address[index], burst_read[index],
                           pattern < 3 ? patterns[pattern] : reset_value(burst_address[index])));
          end
        end
      end
    end

    // A write to any unmapped address is refused and changes no register. Neither pattern equals the
    // reset value of any register in its fields.
    phase = "unmapped writes";
    burst_count = 0;
    for (int address = 0; address < 256; address++) begin
      if (!is_mapped(8'(address))) begin
        burst_add(COMMAND_WRITE, 8'(address), address % 2 == 0 ? 32'h5A5A_5A5A : 32'hA5A5_A5A5);
      end
    end
    burst_run();
    for (int index = 0; index < burst_count; index++) begin
      if (burst_status[index] !== STATUS_ERROR) begin
        fail($sformatf("write to unmapped address %h answered status %h", burst_address[index], burst_status[index]));
      end
    end
    check_reset_values("after writes to every unmapped address", 8'hFF);

    // read-only and write-only registers, unmapped writes
    phase = "read-only registers";
    addresses = '{REGISTER_ID, REGISTER_ROOT_INTERVAL, REGISTER_REPETITION_ROOTS};
    foreach (addresses[index]) begin
      ring_access(COMMAND_WRITE, addresses[index], 32'hFFFF_FFFF, status, data);
      if (status !== STATUS_DONE) begin
        fail($sformatf("write to read-only register %h answered status %h", addresses[index], status));
      end
    end
    check_register(REGISTER_ID, ID_VALUE, "ID after a write");
    check_register(REGISTER_ROOT_INTERVAL, 32'h0, "ROOT_INTERVAL after a write");
    check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS after a write");
    check_register(REGISTER_CONTROL, 32'h0, "CONTROL reads 0");
    register_write(REGISTER_CONTROL, 32'hFFFF_FFFE);
    register_write(REGISTER_STATUS, 32'hFFFF_FFFF);
    register_write(REGISTER_DROPPED, 32'hFFFF_FFFF);
    check_register(REGISTER_STATUS, 32'h0, "STATUS after writing CONTROL without ARM and ones to STATUS");
    check_register(REGISTER_DROPPED, 32'h0, "DROPPED after a write");
    addresses = '{8'h0B, 8'h2C, 8'hFF};
    foreach (addresses[index]) begin
      ring_access(COMMAND_WRITE, addresses[index], 32'h0000_0003, status, data);
      if (status !== STATUS_ERROR) begin
        fail($sformatf("write to unmapped address %h answered status %h", addresses[index], status));
      end
    end

    // unknown commands, a short frame and a long one
    phase = "unknown commands";
    addresses = '{8'h00, 8'h03, 8'hFF};
    foreach (addresses[index]) begin
      ring_access(addresses[index], REGISTER_ROOTS, 32'h0000_0003, status, data);
      if (status !== STATUS_ERROR) begin
        fail($sformatf("unknown command %h answered status %h", addresses[index], status));
      end
    end
    ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOTS, 32'h0000_0003, 7, first_edge);
    ring_drive_frame(NODE_ADDRESS, COMMAND_READ, REGISTER_ID, 32'h0, 12, first_edge);
    ring_collect(first_edge, status, data);
    if (status !== STATUS_DONE || data !== ID_VALUE) begin
      fail($sformatf("read in a twelve-byte frame answered status %h, data %h", status, data));
    end
    check_register(REGISTER_ROOTS, 32'd16, "ROOTS after unknown commands and a seven-byte write");

    // one refused arm for each rule, with RUNNING staying 0
    phase = "refused arms";
    refuse_arm(0, 12, 4, 34, 4608, "ROOTS = 0");
    refuse_arm(17, 12, 4, 34, 4608, "ROOTS = 17");
    refuse_arm(16, 0, 4, 34, 4608, "REPETITIONS = 0");
    refuse_arm(16, 13, 4, 34, 4608, "REPETITIONS = 13");
    refuse_arm(16, 12, 0, 34, 4608, "WINDOWS = 0");
    refuse_arm(8, 12, 17, 8, 4608, "WINDOWS = 17");
    refuse_arm(16, 12, 4, 0, 4608, "NCS = 0");
    refuse_arm(16, 12, 1, 140, 4608, "NCS = 140");
    refuse_arm(16, 12, 5, 28, 4608, "WINDOWS x NCS = 140");
    // the peaks rule can only refuse in a build that keeps more than one peak per window
    if (16 * 16 * ginan_pkg::PEAKS_PER_WINDOW > 256) begin
      refuse_arm(16, 12, 16, 8, 4608, "ROOTS x WINDOWS x PEAKS_PER_WINDOW > 256");
    end
    refuse_arm(16, 12, 4, 34, 4351, "ROOTS x 256 + 256 = 4352 > SYMBOL_CYCLES");
    if (report_index != 0) begin
      fail("a refused arm produced a report");
    end

    // accepted arms at the limits of each rule; with no stream they end on the timeout
    phase = "accepted arms";
    configure(1, 1, 1, 139, 2048);
    timeout_occasion(1, 1'b1);
    configure(16, 12, 16 / ginan_pkg::PEAKS_PER_WINDOW, 8, 4352);
    timeout_occasion(2, 1'b0);
    configure(1, 1, 16, 1, 512);
    timeout_occasion(3, 1'b0);
    configure(1, 1, 1, 139, 512);
    symbol_cycles = 512;
    zero_occasion(4, 1, 1'b0, first_delay);
    configure(1, 2, 1, 139, 512);
    zero_occasion(5, 2, 1'b0, second_delay);

    // A repetition goes ahead once all four antennas complete it, whichever half it sits in, so the
    // end report follows the last completion after the same delay as in the one-repetition occasion.
    zero_occasion(6, 2, 1'b1, second_delay);
    if (second_delay != first_delay) begin
      fail($sformatf("the end report came %0d cycles after the second repetition completed, %0d after the first in a one-repetition occasion",
                     second_delay, first_delay));
    end
    short_start_occasion(7);
    configure(16, 12, 4, 34, 4608);
    checks_completed = errors == 0;
  endtask

  // End window runs

  // With the report queue empty, the subcarrier sampled on rising edge n is the last one that the partitions
  // take when rpt_valid rises with the end report on edge n + CAPTURE_STOP_LEAD. The end_window_errors run
  // measures it.
  localparam int CAPTURE_STOP_LEAD = 5;

  // Cycles from the edge that samples the 139th subcarrier of a short occasion to the rise of rpt_valid
  // with its end report, the same as in release 1.0.1
  localparam int SHORT_END_DELAY = 825;

  // leads of the arms in end_window_arm, in cycles before the end report
  localparam int ARM_LEAD_MOST = 14;

  // Lead of the arm that is decided in the cycle of the end report's push, which is refused and must show in
  // that report, as measured on release 1.3. An arm one cycle later is accepted.
  localparam int PUSH_ARM_LEAD = 6;

  // rise of rpt_valid, for runs that hold rpt_ready low
  longint rpt_rise_cycle = 0;
  logic   rpt_valid_before = 1'b0;

  always @(negedge clk) begin
    if (rpt_valid === 1'b1 && rpt_valid_before !== 1'b1) begin
      rpt_rise_cycle = core_cycle;
    end
    rpt_valid_before = rpt_valid;
  end

  // Future edges are placed from the last edge of each clock. The core period is measured, because the
  // clock's half period is rounded to the time precision.
  realtime core_period = 7.2338;
  realtime core_rise_seen = 0.0;

  always @(posedge clk) begin
    if (core_rise_seen > 0.0) begin
      core_period = $realtime - core_rise_seen;
    end
    core_rise_seen = $realtime;
  end

  function automatic realtime core_edge_at(input longint edge_number);
    return clk_rise_time + real'(edge_number - core_cycle) * core_period;
  endfunction

  function automatic realtime ring_edge_at(input longint edge_number);
    return ring_edge_time + real'(edge_number - ring_edge) * RING_PERIOD_NS;
  endfunction

  function automatic longint core_edge_before(input realtime moment);
    return core_cycle + longint'($floor((moment - clk_rise_time) / core_period));
  endfunction

  function automatic longint ring_edge_before(input realtime moment);
    return ring_edge + longint'($floor((moment - ring_edge_time) / RING_PERIOD_NS));
  endfunction

  // ROOTS = 1, REPETITIONS as given, WINDOWS = 1, NCS = 139 and SYMBOL_CYCLES = 512, written in address order
  task automatic configure_short(input int repetitions);
    logic [31:0] values [5];
    values = '{32'd1, 32'(repetitions), 32'd1, 32'd139, 32'd512};
    for (int index = 0; index < 5; index++) begin
      register_write(REGISTER_ROOTS + 8'(index), values[index]);
    end
    symbol_cycles = 512;
  endtask

  // One repetition of zero subcarriers whose first is sampled on edge first_edge, then idle ports up to
  // edge last_edge, except for an input error on error_antenna sampled on edge error_edge, and one on every
  // antenna on each edge from flood_first to flood_last. Each error is a subcarrier without a start after
  // the 139th.
  task automatic short_stream(input longint first_edge, input longint last_edge, input longint error_edge,
                              input int error_antenna, input longint flood_first, input longint flood_last);
    longint sample;
    @(negedge clk);
    if (core_cycle + 1 > first_edge) begin
      fail($sformatf("bench: the stream planned for edge %0d starts on edge %0d", first_edge, core_cycle + 1));
    end
    while (core_cycle + 1 <= last_edge) begin
      sample = core_cycle + 1;
      for (int antenna = 0; antenna < 4; antenna++) begin
        ant_valid[antenna] = (sample >= first_edge && sample < first_edge + 139)
                          || (sample == error_edge && antenna == error_antenna)
                          || (sample >= flood_first && sample <= flood_last);
        ant_start[antenna] = sample == first_edge;
        ant_data[antenna] = sample < first_edge + 139 ? 20'h0 : 20'($urandom);
      end
      @(negedge clk);
    end
    drive_antennas_idle();
  endtask

  // Reads STATUS until the given cycle. A read with RUNNING low must show INPUT_ERROR as the end report
  // flags it, and with no error flagged no read may show one.
  task automatic poll_status(input longint from_cycle, input longint until_cycle, input bit flagged, output int idle_reads);
    logic [31:0] value;
    idle_reads = 0;
    wait_for_cycle(from_cycle);
    while (core_cycle < until_cycle) begin
      register_read(REGISTER_STATUS, value);
      if (value[0] === 1'b0) begin
        idle_reads++;
      end
      if ((value[0] === 1'b0 || !flagged) && value[2] !== flagged) begin
        fail($sformatf("STATUS reads %h at cycle %0d, with the end report's input error flag %b", value, core_cycle, flagged));
      end
    end
  endtask

  // A short occasion with one input error sampled lead cycles before the end report's rpt_valid rises, or
  // none for a lead of NEVER. The delay of the end report after the 139th subcarrier is measured when
  // end_delay is negative and checked otherwise. A timeout occasion runs with REPETITIONS = 2 and one
  // repetition.
  task automatic short_occasion(input int occasion, input bit arm, input bit timeout, input longint lead,
                                input int error_antenna, input bit poll, inout longint end_delay);
    logic [47:0] words [$];
    logic [47:0] end_word;
    longint      first;
    longint      rise;
    longint      error_edge;
    int          idle_reads;
    bit          flagged;
    flagged = lead != NEVER && lead >= CAPTURE_STOP_LEAD;
    end_word = end_report_word(1, timeout, flagged, 1'b0, 1'b0, 0, occasion);
    words.push_back(end_word);
    expect_reports(words);
    if (arm) begin
      check_register(REGISTER_STATUS, 32'h0, "STATUS before a short occasion");
      arm_occasion();
    end
    phase = $sformatf("short occasion %0d, error %0d cycles before the end report", occasion, lead);
    first = core_cycle + 20;
    rise = first + 138 + end_delay;
    error_edge = (end_delay >= 0 && lead != NEVER) ? rise - lead : NEVER;
    fork
      short_stream(first, end_delay >= 0 ? rise + 8 : first + 139, error_edge, error_antenna, NEVER, NEVER);
      if (poll && end_delay >= 0) begin
        poll_status(rise - 150 + 7 * (occasion % 20), rise + 300, flagged, idle_reads);
        if (idle_reads == 0) begin
          fail("bench: no read of STATUS came after RUNNING fell");
        end
      end
    join
    wait_for_reports(longint'(4 * symbol_cycles + 2000));
    if (end_delay < 0) begin
      end_delay = last_report_cycle - (first + 138);
    end else if (last_report_cycle != rise) begin
      fail($sformatf("end report of occasion %0d on edge %0d, expected on edge %0d", occasion, last_report_cycle, rise));
    end
    quiet_period(20);
    check_after_occasion(end_word);
  endtask

  // A clean short occasion that measures the end report's delay, then an error on each of the last cycles
  // that the partitions take and on the first cycles after them, one short occasion each. The leads cover
  // ten cycles before the stop and four after it. With timeout set, every occasion ends on the repetition
  // timeout after its one repetition, and a few leads on either side of the stop are enough.
  task automatic run_end_window_leads(input bit timeout);
    longint end_delay;
    longint leads [$];
    int     flagged_count;
    longint last_lead;
    bit     ordered;
    ready_mode = READY_ALWAYS;
    configure_short(timeout ? 2 : 1);
    end_delay = -1;
    flagged_count = 0;
    last_lead = NEVER;
    ordered = 1'b1;
    leads.push_back(NEVER);
    for (int lead = CAPTURE_STOP_LEAD + 9; lead >= CAPTURE_STOP_LEAD - 4; lead--) begin
      if (!timeout || lead inside {CAPTURE_STOP_LEAD + 7, CAPTURE_STOP_LEAD + 1, CAPTURE_STOP_LEAD, CAPTURE_STOP_LEAD - 1, CAPTURE_STOP_LEAD - 2}) begin
        leads.push_back(lead);
      end
    end

    foreach (leads[index]) begin
      short_occasion(index + 1, 1'b1, timeout, leads[index], index % 4, index > 0, end_delay);
      if (index == 0) begin
        if (timeout) begin
          $display("FIGURE end_window_timeout_delay %0d", end_delay);
        end else begin
          $display("FIGURE end_window_end_delay %0d", end_delay);
        end
        if (timeout ? end_delay < 3 * symbol_cycles || end_delay > 3 * symbol_cycles + 400 : end_delay != SHORT_END_DELAY) begin
          fail($sformatf("the end report rises %0d cycles after the repetition's 139th subcarrier", end_delay));
        end
      end else if (last_report_word[40]) begin
        if (last_lead != leads[index] + 1 && index != 1) begin
          ordered = 1'b0;
        end
        last_lead = leads[index];
        if (leads[index] >= CAPTURE_STOP_LEAD && leads[index] < CAPTURE_STOP_LEAD + 8) begin
          flagged_count++;
        end
      end
    end

    if (!timeout) begin
      $display("FIGURE end_window_errors %0d", flagged_count);
      if (last_lead == NEVER || !ordered) begin
        fail("the errors that the end reports flag are not the ones before some last cycle");
      end else begin
        $display("FIGURE end_window_k %0d", last_lead);
        if (last_lead != CAPTURE_STOP_LEAD) begin
          fail($sformatf("the last error flagged was sampled %0d cycles before the end report, expected %0d", last_lead, CAPTURE_STOP_LEAD));
        end
      end
      if (flagged_count != 8) begin
        fail($sformatf("%0d of the 8 errors before the stop were flagged", flagged_count));
      end
    end
    checks_completed = errors == 0;
  endtask

  // A clean occasion with rpt_ready low whose end report is waited for.
  task automatic held_filler_occasion(input int occasion);
    logic [31:0] status;
    longint      first;
    longint      limit;
    check_register(REGISTER_STATUS, 32'h0, "STATUS before a filler occasion");
    arm_occasion();
    phase = $sformatf("filler occasion %0d", occasion);
    first = core_cycle + 20;
    short_stream(first, first + 139, NEVER, 0, NEVER, NEVER);
    wait_for_cycle(first + 140 + SHORT_END_DELAY);
    if (occasion == 1 && rpt_rise_cycle != first + 138 + SHORT_END_DELAY) begin
      fail($sformatf("end report of occasion 1 on edge %0d, expected on edge %0d", rpt_rise_cycle, first + 138 + SHORT_END_DELAY));
    end
    limit = core_cycle + 4000;
    status = 32'h1;
    while (status[0] === 1'b1 && core_cycle < limit) begin
      register_read(REGISTER_STATUS, status);
    end
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads %h after filler occasion %0d", status, occasion));
    end
  endtask

  // Occasion on a full queue. Its end report waits while errors keep arriving, from the first cycle after the
  // stop, and one error comes on the last cycle taken when with_error is set, and an arm while it waits when
  // with_arm is set. One pop lets the end report in.
  task automatic held_occasion_on_full_queue(input int occasion, input bit with_error, input bit with_arm,
                                             input bit release_all);
    logic [31:0] status;
    longint      first;
    longint      rise;
    longint      limit;
    check_register(REGISTER_STATUS, 32'h0, "STATUS before an occasion on a full queue");
    arm_occasion();
    phase = $sformatf("occasion %0d on a full queue", occasion);
    first = core_cycle + 20;
    rise = first + 138 + SHORT_END_DELAY;
    fork
      short_stream(first, rise + 1800, with_error ? rise - CAPTURE_STOP_LEAD : NEVER, occasion % 4,
                   rise - CAPTURE_STOP_LEAD + 1, rise + 1800);
      begin
        wait_for_cycle(rise + 300);
        register_read(REGISTER_STATUS, status);
        if (status !== {29'h0, with_error, 2'b01}) begin
          fail($sformatf("STATUS reads %h while the end report of occasion %0d waits", status, occasion));
        end
        if (with_arm) begin
          register_write(REGISTER_CONTROL, 32'h1);
          check_register(REGISTER_STATUS, {29'h0, with_error, 2'b11}, "arm while the end report waits");
        end
        if (release_all) begin
          ready_mode = READY_RANDOM;
          wait_for_reports(4000);
        end else begin
          ready_pulse_cycle = core_cycle + 2;
          ready_mode = READY_PULSE;
          quiet_period(4);
          ready_mode = READY_LOW;
        end
        limit = core_cycle + 1000;
        status = 32'h1;
        while (status[0] === 1'b1 && core_cycle < limit) begin
          register_read(REGISTER_STATUS, status);
        end
        if (status !== {29'h0, with_error, with_arm, 1'b0}) begin
          fail($sformatf("STATUS reads %h after occasion %0d left the full queue", status, occasion));
        end
        register_write(REGISTER_STATUS, STICKY_BITS);
        check_register(REGISTER_STATUS, 32'h0, "STATUS cleared while errors arrive after the end report");
        if (core_cycle > rise + 1700) begin
          fail("bench: the errors stopped before the checks after the end report");
        end
      end
    join
  endtask

  // Sixteen clean occasions with rpt_ready low fill the queue with their end reports. Two more follow, whose
  // end reports wait: one with an error on the last cycle taken and an arm, and one with errors only after the
  // stop.
  task automatic run_end_window_held();
    logic [47:0] words [$];
    ready_mode = READY_LOW;
    configure_short(1);
    for (int occasion = 1; occasion <= 18; occasion++) begin
      words.push_back(end_report_word(1, 1'b0, occasion == 17, 1'b0, occasion == 17, 0, occasion));
    end
    expect_reports(words);
    for (int occasion = 1; occasion <= 16; occasion++) begin
      held_filler_occasion(occasion);
    end
    if (report_index != 0 || rpt_valid !== 1'b1) begin
      fail($sformatf("with rpt_ready low, rpt_valid is %b and %0d reports were taken", rpt_valid, report_index));
    end
    for (int occasion = 17; occasion <= 18; occasion++) begin
      held_occasion_on_full_queue(occasion, occasion == 17, occasion == 17, occasion == 18);
      if (occasion == 17 && report_index != 1) begin
        fail($sformatf("%0d reports taken after one pop", report_index));
      end
    end
    quiet_period(20);
    check_after_occasion(words[17]);
    checks_completed = errors == 0;
  endtask

  // Arms during the occasion ahead of the end-window arm, the second one refused for its configuration too.
  // STATUS.ARM_REFUSED is cleared at once, which must leave the end report's flag set.
  localparam int EARLY_ARM_NONE = 0;
  localparam int EARLY_ARM = 1;
  localparam int EARLY_ARM_OUT_OF_RANGE = 2;

  task automatic arm_during_occasion(input int kind);
    phase = kind == EARLY_ARM_OUT_OF_RANGE ? "arm during the occasion with ROOTS = 0" : "arm during the occasion";
    if (kind == EARLY_ARM_OUT_OF_RANGE) begin
      register_write(REGISTER_ROOTS, 32'd0);
    end
    register_write(REGISTER_CONTROL, 32'h1);
    check_register(REGISTER_STATUS, 32'h3, phase);
    if (kind == EARLY_ARM_OUT_OF_RANGE) begin
      register_write(REGISTER_ROOTS, 32'd1);
    end
    register_write(REGISTER_STATUS, 32'h2);
    check_register(REGISTER_STATUS, 32'h1, "ARM_REFUSED cleared during the occasion");
  endtask

  // An arm whose eighth byte is taken on a ring edge lead cycles before the end report of the running short
  // occasion, after an early arm of the given kind. The ring edge lies over 1.5 ns from every rising edge of
  // clk, so that the arm crosses to the core in a known cycle. A negative lead sends no arm at the end, and
  // the end report then rises PUSH_ARM_LEAD cycles after that ring edge.
  task automatic arm_before_end_report(input int occasion, input int lead, input int early_arm, input longint end_delay,
                                       output bit accepted);
    logic [47:0] words [$];
    logic [31:0] status;
    logic [7:0]  frame_status;
    logic [31:0] data;
    longint      edge_number;
    longint      core_edge;
    longint      first;
    longint      rise;
    longint      frame_first;
    realtime     gap;
    bit          placed;
    bit          flagged;
    flagged = early_arm != EARLY_ARM_NONE || lead >= PUSH_ARM_LEAD;
    words.push_back(end_report_word(1, 1'b0, 1'b0, 1'b0, flagged, 0, occasion));
    expect_reports(words);
    phase = $sformatf("arm %0d cycles before the end report of occasion %0d", lead, occasion);
    @(negedge ring_clk);
    edge_number = ring_edge + 12 + longint'($ceil((end_delay + 200) * core_period / RING_PERIOD_NS));
    placed = 1'b0;
    while (!placed) begin
      core_edge = core_edge_before(ring_edge_at(edge_number));
      gap = ring_edge_at(edge_number) - core_edge_at(core_edge);
      if (gap >= 1.5 && gap <= core_period - 1.5) begin
        placed = 1'b1;
      end else begin
        edge_number++;
      end
    end
    rise = core_edge + (lead >= 0 ? lead : PUSH_ARM_LEAD);
    first = rise - end_delay - 138;
    fork
      short_stream(first, rise + 8, NEVER, 0, NEVER, NEVER);
      begin
        if (early_arm != EARLY_ARM_NONE) begin
          arm_during_occasion(early_arm);
          if (ring_edge >= edge_number - 9) begin
            fail($sformatf("bench: the early arm of occasion %0d ended on ring edge %0d, after the end-window arm's start", occasion, ring_edge));
          end
          phase = $sformatf("arm %0d cycles before the end report of occasion %0d", lead, occasion);
        end
        if (lead >= 0) begin
          while (ring_edge < edge_number - 9) begin
            @(negedge ring_clk);
          end
          ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, 8, frame_first);
          ring_collect(frame_first, frame_status, data);
          if (frame_first + 7 != edge_number) begin
            fail($sformatf("bench: the arm's eighth byte came on ring edge %0d, planned %0d", frame_first + 7, edge_number));
          end
          if (frame_status !== STATUS_DONE) begin
            fail($sformatf("arm %0d cycles before the end report answered status %h", lead, frame_status));
          end
        end
      end
    join
    wait_for_reports(2000);
    if (last_report_cycle != rise) begin
      fail($sformatf("end report of occasion %0d on edge %0d, expected on edge %0d", occasion, last_report_cycle, rise));
    end
    register_read(REGISTER_STATUS, status);
    accepted = status[0] === 1'b1;
    if (lead < 0) begin
      if (status !== 32'h0) begin
        fail($sformatf("STATUS reads %h after occasion %0d, which had no arm at its end", status, occasion));
      end
    end else if (accepted) begin
      if (status !== 32'h1) begin
        fail($sformatf("STATUS reads %h after the arm %0d cycles before the end report was accepted", status, lead));
      end
      check_register(REGISTER_REPETITION_ROOTS, 32'h0, "REPETITION_ROOTS cleared by the accepted arm");
    end else begin
      if (status !== 32'h2) begin
        fail($sformatf("STATUS reads %h after the arm %0d cycles before the end report, neither accepted nor refused", status, lead));
      end
      check_register(REGISTER_REPETITION_ROOTS, 32'h1, "REPETITION_ROOTS after a refused arm");
      register_write(REGISTER_STATUS, 32'h2);
    end

    // the flag against the arm's outcome as STATUS shows it
    if (early_arm == EARLY_ARM_NONE && lead >= 0 && last_report_word[38] !== !accepted) begin
      fail($sformatf("end report of occasion %0d has bit 38 at %b, and the arm %0d cycles before it was %s",
                     occasion, last_report_word[38], lead, accepted ? "accepted" : "refused"));
    end
  endtask

  // Arms at every lead from the cycle of the end report's rise up to ARM_LEAD_MOST cycles before it. The
  // outcome must turn once, from accepted to refused, where RUNNING falls, and each end report's bit 38 must
  // say whether its arm was refused. The refused leads just above the turn are the arms that arrive in the
  // end window, the lowest one in the push cycle itself. An accepted arm starts the occasion of the next lead,
  // and the last lead's arm is refused, so no occasion is left running.
  task automatic run_end_window_arm();
    longint end_delay;
    bit     accepted [ARM_LEAD_MOST + 1];
    bit     running_occasion;
    int     occasion;
    int     turns;
    int     first_refused;
    int     in_window;
    ready_mode = READY_ALWAYS;
    configure_short(1);
    end_delay = SHORT_END_DELAY;
    occasion = 1;
    running_occasion = 1'b0;
    for (int lead = 0; lead <= ARM_LEAD_MOST; lead++) begin
      if (!running_occasion) begin
        check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
        arm_occasion();
      end
      arm_before_end_report(occasion, lead, EARLY_ARM_NONE, end_delay, accepted[lead]);
      running_occasion = accepted[lead];
      occasion++;
    end

    turns = 0;
    first_refused = -1;
    for (int lead = ARM_LEAD_MOST; lead >= 1; lead--) begin
      if (accepted[lead] != accepted[lead - 1]) begin
        turns++;
        first_refused = lead;
      end
    end
    if (turns != 1 || accepted[ARM_LEAD_MOST] || running_occasion) begin
      fail("the arms are not refused down to one lead and accepted below it");
    end else begin
      in_window = 0;
      for (int lead = first_refused; lead <= first_refused + CAPTURE_STOP_LEAD - 2 && lead <= ARM_LEAD_MOST; lead++) begin
        in_window += int'(!accepted[lead]);
      end
      $display("FIGURE end_window_arm_lead %0d", first_refused);
      $display("FIGURE end_window_arms_refused %0d", in_window);
      if (first_refused + CAPTURE_STOP_LEAD + 1 > ARM_LEAD_MOST || first_refused < 3) begin
        fail($sformatf("bench: the arms turn at lead %0d, too near the end of the sweep", first_refused));
      end
      if (first_refused != PUSH_ARM_LEAD) begin
        fail($sformatf("the arms turn at lead %0d, but the arm in the push cycle has lead %0d", first_refused, PUSH_ARM_LEAD));
      end
    end
    checks_completed = errors == 0;
  endtask

  // Refusals that the sweep leaves out, each counted in its own occasion's end report or in none. An arm
  // refused early, then the first arm after the push, whose occasion follows back to back and ends with the
  // flag at 0. An arm refused while idle for its configuration, which no end report counts, and one refused
  // during an occasion with the configuration out of range, which counts. Last an arm refused early and a core
  // reset of the shortest length while the repetition is processed, released under an arm on the first ring
  // edge served, whose occasion ends on the timeout with the flag at 0.
  task automatic run_end_window_refusals();
    longint      end_delay;
    bit          accepted;
    logic [7:0]  status;
    logic [31:0] data;
    logic [47:0] words [$];
    longint      first;
    ready_mode = READY_ALWAYS;
    configure_short(1);
    end_delay = SHORT_END_DELAY;

    check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
    arm_occasion();
    arm_before_end_report(1, PUSH_ARM_LEAD - 1, EARLY_ARM, end_delay, accepted);
    if (!accepted) begin
      fail($sformatf("the arm %0d cycles before the end report, one cycle after the push, was refused", PUSH_ARM_LEAD - 1));
      return;
    end
    arm_before_end_report(2, -1, EARLY_ARM_NONE, end_delay, accepted);

    phase = "arm refused while idle with ROOTS = 0";
    register_write(REGISTER_ROOTS, 32'd0);
    expect_arm_refused("ROOTS = 0, no occasion running");
    register_write(REGISTER_ROOTS, 32'd1);
    arm_occasion();
    arm_before_end_report(3, -1, EARLY_ARM_NONE, end_delay, accepted);
    arm_occasion();
    arm_before_end_report(4, -1, EARLY_ARM_OUT_OF_RANGE, end_delay, accepted);

    expect_reports(words);
    arm_occasion();
    first = core_cycle + 20;
    fork
      short_stream(first, first + 139, NEVER, 0, NEVER, NEVER);
      begin
        arm_during_occasion(EARLY_ARM);
        phase = "core reset after a refused arm, released under an arm";
        release_under_frame(3, COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
        $display("core reset left %0d cycles after the 139th subcarrier of the occasion it cut", release_cycle - (first + 138));
        if (release_cycle > first + 138 + SHORT_END_DELAY - 100) begin
          fail("bench: the core reset came too near the end report of the occasion it cuts");
        end
      end
    join
    shadow_reset();
    symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
    if (report_index != 0) begin
      fail($sformatf("%0d reports left from the occasion cut by the core reset", report_index));
    end
    check_register(REGISTER_STATUS, 32'h1, "the arm on the first ring edge served after the core reset");
    words.push_back(end_report_word(0, 1'b1, 1'b0, 1'b0, 1'b0, 0, 1));
    expect_reports(words);
    phase = "waiting for the timeout after the core reset";
    wait_for_reports(longint'(3 * symbol_cycles + 2000));
    quiet_period(20);
    check_after_occasion(words[0]);
    checks_completed = errors == 0;
  endtask

  // A core reset of the shortest length after edge R - window of a short occasion whose end report would rise
  // on edge R, with an error on the last cycle taken. It is released so that the eighth byte of a write to
  // ROOT_15 arrives on ring edge ring_edges after the core leaves reset, with a subcarrier on every antenna in
  // the first cycles after that. A write answered Busy must leave every register at its reset value.
  task automatic core_reset_in_end_window(input int window, input int ring_edges, input longint end_delay);
    logic [47:0] words [$];
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] write_data;
    longint      decision_edge;
    longint      leave_edge;
    longint      reset_edge;
    longint      rise;
    longint      first;
    longint      frame_first;
    int          taken;
    expect_reports(words);
    taken = report_index;
    check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
    arm_occasion();
    phase = $sformatf("core reset %0d cycles before the end report", window);
    @(negedge ring_clk);
    decision_edge = ring_edge + 20 + longint'($ceil((end_delay + 240) * core_period / RING_PERIOD_NS));
    leave_edge = core_edge_before(ring_edge_at(decision_edge - ring_edges) + 1.0) + 1;
    reset_edge = leave_edge - (CORE_RESET_CYCLES + 3);
    rise = reset_edge + window;
    first = rise - end_delay - 138;
    write_data = 32'h0000_3A29 ^ 32'(window);
    fork
      short_stream(first, leave_edge + 8, rise - CAPTURE_STOP_LEAD, window % 4, leave_edge, leave_edge + 3);
      begin
        while (ring_edge < decision_edge - 9) begin
          @(negedge ring_clk);
        end
        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOT + 8'd15, write_data, 8, frame_first);
      end
      begin
        wait_for_cycle(reset_edge);
        pulse_core_reset();
      end
    join
    ring_collect(frame_first, status, data);
    if (frame_first + 7 != decision_edge || decision_edge - release_ring_edge != longint'(ring_edges)
        || release_ring_gap < 1.0 || release_ring_gap > 2.0 * clk_period_ns - 1.0) begin
      fail($sformatf("bench: frame decided on ring edge %0d, planned %0d, %0d edges after the core left reset %0.3f ns after a ring edge",
                     frame_first + 7, decision_edge, decision_edge - release_ring_edge, release_ring_gap));
    end
    shadow_reset();
    symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
    if (ring_edges >= 3) begin
      if (status !== STATUS_DONE || data !== write_data) begin
        fail($sformatf("write on ring edge %0d after the core reset answered status %h, data %h", ring_edges, status, data));
      end
      check_register(REGISTER_ROOT + 8'd15, write_data & writable_mask(REGISTER_ROOT + 8'd15), "ROOT_15 written on the first ring edge served");
      register_write(REGISTER_ROOT + 8'd15, reset_value(REGISTER_ROOT + 8'd15));
    end else if (status !== STATUS_BUSY) begin
      fail($sformatf("write on ring edge %0d after the core reset answered status %h, expected Busy", ring_edges, status));
    end
    quiet_period(100);
    if (report_index != taken || rpt_valid !== 1'b0) begin
      fail($sformatf("a report left from the occasion cut %0d cycles before its end report", window));
    end
    register_read(REGISTER_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %h after the core reset and the subcarriers that followed it", value));
    end
    check_reset_values("after a core reset in the end window", 8'hFF);
    configure_short(1);
  endtask

  // Core resets after each cycle of the end window, released under writes that are answered Busy or served.
  // An occasion with an error on the last cycle taken follows.
  task automatic run_end_window_core_reset();
    longint end_delay;
    int     ring_edges [4];
    ready_mode = READY_ALWAYS;
    configure_short(1);
    end_delay = SHORT_END_DELAY;
    ring_edges = '{3, 2, 1, 3};
    for (int window = 1; window < CAPTURE_STOP_LEAD; window++) begin
      core_reset_in_end_window(window, ring_edges[window - 1], end_delay);
    end
    phase = "occasion after the core resets";
    short_occasion(1, 1'b1, 1'b0, CAPTURE_STOP_LEAD, 2, 1'b0, end_delay);
    checks_completed = errors == 0;
  endtask

  // A ring reset of the shortest length between edges R - window and R - window + 1 of a short occasion whose
  // end report rises on edge R, with an error on the last cycle taken. A write of ROOT_15 begins frame_lead
  // ring edges before the reset, and a read of STATUS follows it as soon as the node serves frames again.
  task automatic ring_reset_in_end_window(input int occasion, input int window, input int frame_lead, input longint end_delay);
    logic [47:0] words [$];
    logic [47:0] end_word;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] old_root;
    logic [31:0] new_root;
    logic [31:0] value;
    longint      first;
    longint      rise;
    longint      reset_ring_edge;
    longint      frame_first;
    realtime     pulse_time;
    realtime     candidate;
    bit          placed;
    end_word = end_report_word(1, 1'b0, 1'b1, 1'b0, 1'b0, 0, occasion);
    words.push_back(end_word);
    expect_reports(words);
    check_register(REGISTER_STATUS, 32'h0, "STATUS before the occasion");
    arm_occasion();
    phase = $sformatf("ring reset %0d cycles before the end report", window);
    old_root = shadow[REGISTER_ROOT + 8'd15];
    new_root = 32'h0000_2B1C ^ 32'(window);
    first = core_cycle + 200;
    rise = first + 138 + end_delay;

    // the pulse stays over 1.5 ns clear of every ring edge
    placed = 1'b0;
    pulse_time = 0.0;
    for (int tenth = 1; tenth <= 9; tenth++) begin
      candidate = core_edge_at(rise - window) + 0.1 * tenth * core_period;
      if (!placed && candidate - ring_edge_at(ring_edge_before(candidate)) >= 1.5
          && ring_edge_at(ring_edge_before(candidate) + 1) - candidate >= RING_RESET_NS + 1.5) begin
        placed = 1'b1;
        pulse_time = candidate;
      end
    end
    if (!placed) begin
      fail("bench: no time for the ring reset clear of the ring edges");
      return;
    end
    reset_ring_edge = ring_edge_before(pulse_time);

    fork
      short_stream(first, rise + 8, rise - CAPTURE_STOP_LEAD, occasion % 4, NEVER, NEVER);
      begin
        wait_for_cycle(rise - window - 1);
        #(pulse_time - $realtime);
        pulse_ring_reset();
      end
      begin
        while (ring_edge < reset_ring_edge - frame_lead - 2) begin
          @(negedge ring_clk);
        end
        ring_drive_frame(NODE_ADDRESS, COMMAND_WRITE, REGISTER_ROOT + 8'd15, new_root, 8, frame_first);
        while (ring_edge < reset_ring_edge + 1) begin
          @(negedge ring_clk);
        end
        ring_drive_frame(NODE_ADDRESS, COMMAND_READ, REGISTER_STATUS, 32'h0, 8, frame_first);
        if (frame_lead >= 6 ? frame_first != ring_served_from : frame_first < ring_served_from) begin
          fail($sformatf("bench: the STATUS read started on ring edge %0d, the node serves from edge %0d", frame_first, ring_served_from));
        end
        ring_collect(frame_first, status, data);
        if (status !== STATUS_DONE || data !== 32'h4) begin
          fail($sformatf("STATUS read in the first ring cycle after the ring reset answered status %h, data %h", status, data));
        end
      end
    join
    wait_for_reports(2000);
    if (last_report_cycle != rise) begin
      fail($sformatf("end report of occasion %0d on edge %0d, expected on edge %0d", occasion, last_report_cycle, rise));
    end
    register_read(REGISTER_ROOT + 8'd15, value);
    if (value === new_root) begin
      $display("ring reset %0d cycles before the end report, %0d ring edges into a write of ROOT_15, which took place", window, frame_lead);
    end else begin
      $display("ring reset %0d cycles before the end report, %0d ring edges into a write of ROOT_15, which did not", window, frame_lead);
    end
    if (value !== old_root && (frame_lead < 7 || value !== new_root)) begin
      fail($sformatf("ROOT_15 reads %h after a ring reset %0d ring edges into its write of %h over %h", value, frame_lead, new_root, old_root));
    end
    register_write(REGISTER_ROOT + 8'd15, old_root);
    quiet_period(20);
    check_after_occasion(end_word);
  endtask

  task automatic run_end_window_ring_reset();
    int frame_leads [4];
    ready_mode = READY_ALWAYS;
    configure_short(1);
    frame_leads = '{6, 7, 9, 3};
    for (int window = 1; window < CAPTURE_STOP_LEAD; window++) begin
      ring_reset_in_end_window(window, window, frame_leads[window - 1], SHORT_END_DELAY);
    end
    checks_completed = errors == 0;
  endtask

  // The end window runs start from a core reset each, so that their occasions are numbered from 1. They run
  // alone, all together (+test=end_window), or after any other run (+end_window).
  localparam int END_WINDOW_RUNS = 7;
  string end_window_names [END_WINDOW_RUNS] = '{"end_window_errors", "end_window_held", "end_window_timeout",
                                                "end_window_arm", "end_window_core_reset", "end_window_ring_reset",
                                                "end_window_refusals"};
  bit                       end_window_test = 1'b0;
  bit [END_WINDOW_RUNS-1:0] end_window_selected = '0;
  bit                       main_completed = 1'b0;

  task automatic run_end_window(input bit [END_WINDOW_RUNS-1:0] selected);
    logic [47:0] words [$];
    bit          completed;
    completed = 1'b1;
    for (int index = 0; index < END_WINDOW_RUNS; index++) begin
      if (selected[index]) begin
        phase = {"core reset before ", end_window_names[index]};
        @(negedge clk);
        pulse_core_reset();
        quiet_period(40);
        shadow_reset();
        symbol_cycles = int'(shadow[REGISTER_SYMBOL_CYCLES]);
        expect_reports(words);
        has_expected_registers = 1'b0;
        reports_forbidden = 1'b0;
        checks_completed = 1'b0;
        $display("%s", end_window_names[index]);
        case (index)
          0, 2:    run_end_window_leads(index == 2);
          1:       run_end_window_held();
          3:       run_end_window_arm();
          4:       run_end_window_core_reset();
          5:       run_end_window_ring_reset();
          default: run_end_window_refusals();
        endcase
        completed = completed && checks_completed;
      end
    end
    checks_completed = completed;
  endtask

  // Sequence

  // An asynchronous reset acts in simulation only on its falling edge. From a random start the
  // synchronizers may already be low, so the first pulse leaves the flops behind closed clock gates
  // untouched. Each reset is then released for exactly two rising edges, which raises its
  // synchronizer without a single edge of normal operation, and pulled low again.
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    power_on_done = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("pattern=%d", forced_pattern));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("reset_sweep=%d", reset_sweep));
    end_window_test = test_name == "end_window";
    for (int index = 0; index < END_WINDOW_RUNS; index++) begin
      end_window_test = end_window_test || test_name == end_window_names[index];
      end_window_selected[index] = test_name == end_window_names[index] || test_name == "end_window" || $test$plusargs("end_window");
    end
    shadow_reset();
    case (test_name)
      "workload":          watchdog_cycles = 120000;
      "predecessor":       watchdog_cycles = 90000;
      "errors":            watchdog_cycles = 120000;
      "registers":         watchdog_cycles = 300000;
      "start_faults":      watchdog_cycles = 700000;
      "core_reset":        watchdog_cycles = 60000 + 8000 * (reset_sweep > 0 ? reset_sweep : reset_offsets.size());
      default:             watchdog_cycles = end_window_test ? 0 : 100000;
    endcase
    watchdog_cycles += 70000 * $countones(end_window_selected);
    start_faults_after = test_name != "start_faults" && $test$plusargs("start_faults");
    if (start_faults_after) begin
      watchdog_cycles += 700000;
    end
    start_watchdog();
    power_on_reset();
    case (test_name)
      "workload":          run_workload();
      "idle":              run_idle();
      "core_reset":        run_core_reset();
      "ring_reset":        run_ring_reset();
      "collisions":        run_collisions();
      "list_full":         run_case("list_full", 2);
      "backpressure":      run_backpressure();
      "single_repetition": run_single_repetition();
      "two_occasions":     run_two_occasions();
      "predecessor":       run_case("predecessor", 0);
      "errors":            run_errors();
      "registers":         run_registers();
      "start_faults":      run_start_faults();
      default: begin
        if (!end_window_test) begin
          fail({"unknown test ", test_name});
        end
      end
    endcase
    if (end_window_selected != 0) begin
      main_completed = end_window_test || checks_completed;
      run_end_window(end_window_selected);
      checks_completed = checks_completed && main_completed;
    end
    if (start_faults_after) begin
      main_completed = checks_completed;
      run_start_faults();
      checks_completed = checks_completed && main_completed;
    end
    report_reset_lengths();
    // Only a run with the end-window runs prints the count, so that sign-off takes it from the run of the sweep.
    if (end_window_selected != 0) begin
      $display("FIGURE arm_refused_reports %0d", arm_refused_reports);
    end
    if (errors == 0 && checks_completed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: run %s, %0d errors, checks %s", test_name, errors, checks_completed ? "completed" : "not completed");
    end
    $finish;
  end

endmodule
