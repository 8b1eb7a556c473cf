`timescale 1ns/1ps

// One occasion from a case folder on a netlist of ginan_prd, writing every report with its cycle
module stream_bench;

  localparam logic [7:0] NODE_ADDRESS = 8'h47;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_SYMBOL_CYCLES = 8'h08;
  localparam int RING_DELAY = 12;
  localparam int HISTORY = 1024;
  localparam int REGISTER_LINES = 256;
  localparam int STREAM_WORDS = 65536;
  localparam int STREAM_REPETITIONS = 16;
  localparam int ARMS = 4;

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
  logic [19:0] scan_out;

  // Scan is held off: the chains shift nothing and the clock gates' test enables stay low.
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // Clocks
  real clk_period_ns = 7.2338;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle = 0;
  longint ring_edge = 0;
  logic [7:0] ring_out_history [HISTORY];

  always @(posedge clk) begin
    core_cycle++;
  end

  always @(posedge ring_clk) begin
    ring_edge++;
  end

  always @(negedge ring_clk) begin
    ring_out_history[int'(ring_edge % HISTORY)] = ring_out_data;
  end

  // Run state
  string  case_folder = "";
  string  report_path = "";
  int     report_file = 0;
  int     errors = 0;
  longint first_symbol_cycle = -1;
  bit     end_seen = 1'b0;
  int     stream_repetition = -1;
  int     stream_cycle = 0;
  int     arms_written = 0;

  task automatic fail(input string message);
    errors++;
    $display("STREAM FAIL %s", message);
    if (report_file != 0) begin
      $fdisplay(report_file, "error %s", message);
    end
  endtask

  // Report port, with rpt_ready high from the end of the reset on
  always @(posedge clk) begin
    if (report_file != 0 && rst_n && rpt_ready && rpt_valid === 1'b1) begin
      $fdisplay(report_file, "%0d %012h", core_cycle - first_symbol_cycle, rpt_data);
      if (rpt_data[47:46] == 2'b10) begin
        end_seen = 1'b1;
      end
    end else if (report_file != 0 && rst_n && rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
      fail($sformatf("rpt_valid is %b at cycle %0d", rpt_valid, core_cycle - first_symbol_cycle));
    end
  end

  // Ring frames
  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0] bytes [8];
    longint     first_edge;
    longint     last_edge;
    bytes = '{NODE_ADDRESS, command, address, data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    first_edge = 0;
    for (int index = 0; index < 8; index++) begin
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
    last_edge = first_edge + 7 + (RING_DELAY - 1);
    while (ring_edge < last_edge) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    status = ring_out_history[int'(last_edge % HISTORY)];
    read_data = '0;
    for (int index = 3; index < 7; index++) begin
      read_data = {read_data[23:0], ring_out_history[int'((first_edge + index + RING_DELAY - 1) % HISTORY)]};
    end
  endtask

  // Case files, in the formats of the case folders
  logic [39:0] register_lines [REGISTER_LINES];
  logic [19:0] stream_words [STREAM_WORDS];
  int          stream_control [STREAM_REPETITIONS][4];
  logic [15:0] stream_offsets [STREAM_REPETITIONS];
  logic [19:0] cycle_lines [STREAM_WORDS];
  int          cycle_first [STREAM_REPETITIONS][4];
  bit          has_cycles = 1'b0;
  logic [23:0] arm_points [ARMS];
  int          arm_count = 0;
  int          repetitions = 0;
  int          symbol_cycles = 4608;

  task automatic load_case();
    int index;
    for (int line = 0; line < REGISTER_LINES; line++) begin
      register_lines[line] = '1;
    end
    for (int word = 0; word < STREAM_WORDS; word++) begin
      stream_words[word] = '1;
    end
    $readmemh({case_folder, "/registers.hex"}, register_lines);
    $readmemh({case_folder, "/stream.hex"}, stream_words);
    repetitions = int'(stream_words[0]);
    if (repetitions < 1 || repetitions > STREAM_REPETITIONS) begin
      fail($sformatf("%s/stream.hex does not start with a repetition count", case_folder));
      repetitions = 0;
      return;
    end
    index = 1;
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (stream_words[index][19:9] != 0) begin
          fail($sformatf("%s/stream.hex: word %0d is no control word", case_folder, index));
          repetitions = 0;
          return;
        end
        stream_control[repetition][antenna] = index;
        index = index + int'(stream_words[index][7:0]) + 1;
      end
    end
    load_offsets();
    load_cycles();
    load_arms();
  endtask

  // A case may give every subcarrier its cycle of the symbol and its start, one line of cycles.hex each.
  task automatic load_cycles();
    int descriptor;
    int line;
    int count;
    descriptor = $fopen({case_folder, "/cycles.hex"}, "r");
    if (descriptor == 0) begin
      return;
    end
    $fclose(descriptor);
    for (int index = 0; index < STREAM_WORDS; index++) begin
      cycle_lines[index] = '1;
    end
    $readmemh({case_folder, "/cycles.hex"}, cycle_lines);
    line = 0;
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        cycle_first[repetition][antenna] = line;
        count = int'(stream_words[stream_control[repetition][antenna]][7:0]);
        for (int index = 0; index < count; index++) begin
          if (cycle_lines[line + index] === '1 || cycle_lines[line + index][19:17] != 0
              || (index > 0 && cycle_lines[line + index][15:0] <= cycle_lines[line + index - 1][15:0])) begin
            fail($sformatf("%s/cycles.hex: line %0d is no cycle after the one before", case_folder, line + index));
            repetitions = 0;
            return;
          end
        end
        line += count;
      end
    end
    if (cycle_lines[line] !== '1) begin
      fail($sformatf("%s/cycles.hex has more lines than stream.hex has subcarriers", case_folder));
      repetitions = 0;
      return;
    end
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      if (stream_offsets[repetition] != 0) begin
        fail($sformatf("%s holds both offsets.hex and cycles.hex", case_folder));
        repetitions = 0;
        return;
      end
    end
    has_cycles = 1'b1;
  endtask

  // A case may start a repetition later in its symbol, one line of offsets.hex per repetition of the stream.
  task automatic load_offsets();
    int descriptor;
    for (int repetition = 0; repetition < STREAM_REPETITIONS; repetition++) begin
      stream_offsets[repetition] = '0;
    end
    descriptor = $fopen({case_folder, "/offsets.hex"}, "r");
    if (descriptor == 0) begin
      return;
    end
    $fclose(descriptor);
    for (int repetition = 0; repetition < STREAM_REPETITIONS; repetition++) begin
      stream_offsets[repetition] = '1;
    end
    $readmemh({case_folder, "/offsets.hex"}, stream_offsets);
    for (int repetition = 0; repetition < STREAM_REPETITIONS; repetition++) begin
      if ((repetition < repetitions) == (stream_offsets[repetition] === '1)) begin
        fail($sformatf("%s/offsets.hex does not hold one offset for each of the %0d repetitions", case_folder, repetitions));
        repetitions = 0;
        return;
      end
    end
  endtask

  // A case may write arms while its occasion runs, one line of arms.hex per arm.
  task automatic load_arms();
    int descriptor;
    for (int arm = 0; arm < ARMS; arm++) begin
      arm_points[arm] = '1;
    end
    descriptor = $fopen({case_folder, "/arms.hex"}, "r");
    if (descriptor == 0) begin
      return;
    end
    $fclose(descriptor);
    $readmemh({case_folder, "/arms.hex"}, arm_points);
    while (arm_count < ARMS && arm_points[arm_count] !== '1) begin
      arm_count++;
    end
    if (arm_count == 0) begin
      fail($sformatf("%s/arms.hex holds no arm", case_folder));
    end
  endtask

  task automatic write_registers();
    logic [7:0]  status;
    logic [31:0] passed;
    int          line;
    line = 0;
    while (line < REGISTER_LINES && register_lines[line] != 40'hFF_0000_0000) begin
      if (register_lines[line] === '1) begin
        fail($sformatf("%s/registers.hex has no line FF00000000 ending its writes", case_folder));
        return;
      end
      ring_access(COMMAND_WRITE, register_lines[line][39:32], register_lines[line][31:0], status, passed);
      if (status !== STATUS_DONE) begin
        fail($sformatf("write of register %h answered status %h", register_lines[line][39:32], status));
      end
      if (register_lines[line][39:32] == REGISTER_SYMBOL_CYCLES) begin
        symbol_cycles = int'(register_lines[line][12:0]);
      end
      line++;
    end
  endtask

  // Subcarriers back to back from the repetition's offset in its symbol, all four antennas in lockstep, or each
  // in its cycle of cycles.hex
  task automatic send_symbol(input int repetition);
    int count [4];
    int next [4];
    int offset;
    int position;
    int line;
    offset = int'(stream_offsets[repetition]);
    for (int antenna = 0; antenna < 4; antenna++) begin
      next[antenna] = 0;
      count[antenna] = int'(stream_words[stream_control[repetition][antenna]][7:0]);
      if (offset + count[antenna] > symbol_cycles) begin
        fail($sformatf("repetition %0d of antenna %0d does not fit its symbol from offset %0d", repetition, antenna, offset));
      end
    end
    for (int cycle = 0; cycle < symbol_cycles; cycle++) begin
      @(negedge clk);
      if (repetition == 0 && cycle == 0) begin
        first_symbol_cycle = core_cycle;
      end
      stream_repetition = repetition;
      stream_cycle = cycle;
      position = cycle - offset;
      for (int antenna = 0; antenna < 4; antenna++) begin
        if (has_cycles) begin
          line = cycle_first[repetition][antenna] + next[antenna];
          ant_valid[antenna] = next[antenna] < count[antenna] && int'(cycle_lines[line][15:0]) == cycle;
          ant_start[antenna] = ant_valid[antenna] && cycle_lines[line][16];
          ant_data[antenna] = ant_valid[antenna] ? stream_words[stream_control[repetition][antenna] + 1 + next[antenna]] : 20'h0;
          next[antenna] += int'(ant_valid[antenna]);
        end else begin
          ant_valid[antenna] = position >= 0 && position < count[antenna];
          ant_start[antenna] = position == 0 && stream_words[stream_control[repetition][antenna]][8];
          ant_data[antenna] = ant_valid[antenna] ? stream_words[stream_control[repetition][antenna] + 1 + position] : 20'h0;
        end
      end
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (has_cycles && next[antenna] != count[antenna]) begin
        fail($sformatf("repetition %0d of antenna %0d has subcarriers beyond its symbol", repetition, antenna));
      end
    end
    @(negedge clk);
    ant_valid = '0;
    ant_start = '0;
    ant_data = '{default: '0};
  endtask

  // Arms of arms.hex, each from its cycle of the stream, which the running occasion must refuse. The wait samples
  // the stream's position on the rising edge because send_symbol moves it on the falling one.
  task automatic write_arms();
    logic [7:0]  status;
    logic [31:0] data;
    for (int arm = 0; arm < arm_count; arm++) begin
      while (stream_repetition < int'(arm_points[arm][23:16])
             || (stream_repetition == int'(arm_points[arm][23:16]) && stream_cycle < int'(arm_points[arm][15:0]))) begin
        @(posedge clk);
      end
      ring_access(COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
      if (status !== STATUS_DONE) begin
        fail($sformatf("arm %0d during the occasion answered status %h", arm, status));
      end
      ring_access(COMMAND_READ, REGISTER_STATUS, 32'h0, status, data);
      if (status !== STATUS_DONE || data[1:0] !== 2'b11) begin
        fail($sformatf("STATUS reads %h with status %h after arm %0d during the occasion, RUNNING and ARM_REFUSED expected",
                       data, status, arm));
      end
      arms_written++;
    end
  endtask

  // Each reset is pulsed twice, so that its synchronizer is low whatever state it started in.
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
  endtask

  initial begin
    logic [7:0]  status;
    logic [31:0] data;
    longint      limit;
    if (!$value$plusargs("case=%s", case_folder) || !$value$plusargs("reports=%s", report_path)) begin
      $display("STREAM FAIL +case=FOLDER and +reports=FILE are needed");
      $finish;
    end
    report_file = $fopen(report_path, "w");
    if (report_file == 0) begin
      $display("STREAM FAIL cannot write %s", report_path);
      $finish;
    end
    load_case();
    power_on_reset();
    rpt_ready = 1'b1;
    write_registers();

    // arm and check that the occasion runs
    ring_access(COMMAND_WRITE, REGISTER_CONTROL, 32'h1, status, data);
    if (status !== STATUS_DONE) begin
      fail($sformatf("the arm answered status %h", status));
    end
    ring_access(COMMAND_READ, REGISTER_STATUS, 32'h0, status, data);
    if (status !== STATUS_DONE || data[0] !== 1'b1) begin
      fail($sformatf("STATUS reads %h with status %h after the arm", data, status));
    end

    if (arm_count > 0) begin
      fork
        write_arms();
      join_none
    end
    for (int repetition = 0; repetition < repetitions; repetition++) begin
      send_symbol(repetition);
    end

    limit = core_cycle + 6 * symbol_cycles + 20000;
    while (!end_seen && core_cycle < limit) begin
      @(negedge clk);
    end
    repeat (1000) @(negedge clk);
    if (arms_written != arm_count) begin
      fail($sformatf("%0d of the %0d arms of arms.hex were written during the stream", arms_written, arm_count));
    end
    if (end_seen) begin
      $fdisplay(report_file, "end %0d", core_cycle - first_symbol_cycle);
    end else begin
      fail($sformatf("no end report within %0d cycles of the last repetition", 6 * symbol_cycles + 20000));
    end
    $fclose(report_file);
    $display("%s %0d repetitions, reports in %s", errors == 0 && end_seen ? "STREAM DONE" : "STREAM FAIL", repetitions, report_path);
    $finish;
  end

endmodule
