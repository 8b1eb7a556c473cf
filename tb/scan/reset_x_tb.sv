// Power-up of the top netlist from all X: no control output may be unknown once both resets are released
`timescale 1ns/10ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.2338;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int UNKNOWN_RING_CYCLES = 2;
  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_CYCLES = 512;
  localparam int ANTENNAS = 4;

  // Design under test, functional mode with idle inputs
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        rpt_valid;
  logic [47:0] rpt_data;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [19:0] scan_out;

  ginan_prd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ant0_valid    (1'b0),
    .ant0_start    (1'b0),
    .ant0_data     (20'h0),
    .ant1_valid    (1'b0),
    .ant1_start    (1'b0),
    .ant1_data     (20'h0),
    .ant2_valid    (1'b0),
    .ant2_start    (1'b0),
    .ant2_data     (20'h0),
    .ant3_valid    (1'b0),
    .ant3_start    (1'b0),
    .ant3_data     (20'h0),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (8'h0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  // Partition control outputs, read through the hierarchy
  logic [ANTENNAS-1:0] head_valid;
  logic [ANTENNAS-1:0] bin_valid;
  logic [ANTENNAS-1:0] bin_first;
  logic [ANTENNAS-1:0] input_error;
  logic [ANTENNAS-1:0] repetition_ready;

  assign head_valid = {dut.u_antenna3.head_valid, dut.u_antenna2.head_valid,
                       dut.u_antenna1.head_valid, dut.u_antenna0.head_valid};
  assign bin_valid = {dut.u_antenna3.bin_valid, dut.u_antenna2.bin_valid,
                      dut.u_antenna1.bin_valid, dut.u_antenna0.bin_valid};
  assign bin_first = {dut.u_antenna3.bin_first, dut.u_antenna2.bin_first,
                      dut.u_antenna1.bin_first, dut.u_antenna0.bin_first};
  assign input_error = {dut.u_antenna3.sts_input_error, dut.u_antenna2.sts_input_error,
                        dut.u_antenna1.sts_input_error, dut.u_antenna0.sts_input_error};
  assign repetition_ready = {dut.u_antenna3.sts_repetition_ready, dut.u_antenna2.sts_repetition_ready,
                             dut.u_antenna1.sts_repetition_ready, dut.u_antenna0.sts_repetition_ready};

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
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

  // Unknown samples per output; control outputs fail the run, the others are reported only
  int    unknown_count [string];
  real   first_unknown [string];
  bit    is_control [string];
  string order [$];
  bit    checking = 1'b0;
  int    errors = 0;
  int    controls = 0;
  string port_name;
  string port_kind;

  task automatic sample(input string name, input logic [63:0] value, input bit control);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      is_control[name] = control;
      order.push_back(name);
    end
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample("rpt_valid", 64'(rpt_valid), 1'b1);
      sample("head_valid", 64'(head_valid), 1'b1);
      sample("bin_valid", 64'(bin_valid), 1'b1);
      sample("bin_first", 64'(bin_first), 1'b1);
      sample("sts_input_error", 64'(input_error), 1'b1);
      sample("sts_repetition_ready", 64'(repetition_ready), 1'b1);
      sample("rpt_data", 64'(rpt_data), 1'b0);
      sample("scan_out", 64'(scan_out), 1'b0);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample("ring_out_frame", 64'(ring_out_frame), 1'b1);
      sample("ring_out_data", 64'(ring_out_data), 1'b1);
    end
  end

  // Watchdog
  initial begin
    #((UNKNOWN_RING_CYCLES + RESET_RING_CYCLES + 4) * RING_PERIOD_NS + (IDLE_CYCLES + 16) * CLK_PERIOD_NS);
    $error("RESET X FAIL: the run did not finish");
    $finish;
  end

  initial begin
    // Both resets unknown with the clocks running, then asserted and released on their own clocks
    repeat (UNKNOWN_RING_CYCLES) @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("Resets released at %0.1f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);
    checking = 1'b0;

    foreach (order[index]) begin
      port_name = order[index];
      port_kind = is_control[port_name] ? "control" : "data";
      controls += is_control[port_name];
      if (unknown_count[port_name] == 0) begin
        $display("%22s  %7s  known", port_name, port_kind);
      end else begin
        $display("%22s  %7s  unknown in %0d samples, first at %0.1f ns", port_name, port_kind,
                 unknown_count[port_name], first_unknown[port_name]);
        if (is_control[port_name]) begin
          errors++;
          $error("%s is unknown after the reset", port_name);
        end
      end
    end

    if (errors == 0) begin
      $display("RESET X PASS: %0d control outputs known for %0d cycles after the release", controls, IDLE_CYCLES);
    end else begin
      $error("RESET X FAIL: %0d control outputs unknown after the release", errors);
    end
    $finish;
  end

endmodule
