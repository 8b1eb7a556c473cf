`timescale 1ns/1ps

// Top-level testbench with a check of every partition's root clock gate against the occasion and its roots
module root_gate_bench;

  import ginan_pkg::PARTITION_LATENCY;

  localparam int PARTITIONS = 4;
  localparam int SHOWN = 5;

  // The enable passes the top's port register beside the partition and the partition's own, so the gate follows
  // STATUS.RUNNING two cycles late. A root started at the partition's port in cycle t needs ctl_clock_enable from
  // cycle t - 1 to t + PARTITION_LATENCY + 256, and therefore an open gate from cycle t to one cycle after that.
  localparam int ENABLE_DELAY = 2;
  localparam int OPEN_LAST = PARTITION_LATENCY + 256 + 1;

  ginan_prd_tb bench ();

  // probes
  logic                  clk;
  logic                  running;
  logic [PARTITIONS-1:0] gated_clk;
  logic [PARTITIONS-1:0] root_start;
  logic [PARTITIONS-1:0] partition_rst_n;

  assign clk = bench.clk;
  assign running = bench.dut.u_scheduler.running;
  assign gated_clk = {bench.dut.u_antenna3.u_root_gate.gated_clk, bench.dut.u_antenna2.u_root_gate.gated_clk,
                      bench.dut.u_antenna1.u_root_gate.gated_clk, bench.dut.u_antenna0.u_root_gate.gated_clk};
  assign root_start = {bench.dut.u_antenna3.ctl_root_start, bench.dut.u_antenna2.ctl_root_start,
                       bench.dut.u_antenna1.ctl_root_start, bench.dut.u_antenna0.ctl_root_start};
  assign partition_rst_n = {bench.dut.u_antenna3.rst_n, bench.dut.u_antenna2.rst_n,
                            bench.dut.u_antenna1.rst_n, bench.dut.u_antenna0.rst_n};

  // Bad input: the enable of u_antenna0's root gate stuck at 1, as in the mutant check
  initial begin
    if ($test$plusargs("root_enable_stuck")) begin
      force bench.dut.u_antenna0.u_root_gate.enable = 1'b1;
      $display("u_antenna0.u_root_gate.enable forced to 1");
    end
  end

  longint least_occasions = 1;

  initial begin
    void'($value$plusargs("root_gate_occasions=%d", least_occasions));
  end

  // Edges are counted as they come and judged at the next falling edge of the core clock, where every probe is
  // a register that holds its value for the cycle.
  longint cycle = 0;
  longint occasions = 0;
  bit     running_before = 1'b0;
  logic [ENABLE_DELAY:0] running_history = '0;

  int     edges [PARTITIONS] = '{default: 0};
  int     edges_judged [PARTITIONS] = '{default: 0};
  bit     reset_seen [PARTITIONS] = '{default: 1'b0};
  longint open_from [PARTITIONS] = '{default: -1};
  longint open_until [PARTITIONS] = '{default: -2};
  longint last_start [PARTITIONS] = '{default: -1};
  longint starts [PARTITIONS] = '{default: 0};
  longint windows_cut [PARTITIONS] = '{default: 0};
  longint closed_checked [PARTITIONS] = '{default: 0};
  longint open_checked [PARTITIONS] = '{default: 0};
  longint late_edges [PARTITIONS] = '{default: 0};
  longint open_faults [PARTITIONS] = '{default: 0};
  longint closed_faults [PARTITIONS] = '{default: 0};

  for (genvar a = 0; a < PARTITIONS; a++) begin : g_edges
    always @(posedge gated_clk[a]) begin
      edges[a]++;
    end

    // A core reset aborts the occasion, so the roots in progress are no longer owed their edges.
    always @(negedge partition_rst_n[a]) begin
      reset_seen[a] = 1'b1;
    end
  end

  always @(negedge clk) begin
    longint judged;
    bit     opened;
    bit     allowed;

    cycle++;
    judged = cycle - 1;

    if (running && !running_before) begin
      occasions++;
    end
    running_before = running;

    for (int a = 0; a < PARTITIONS; a++) begin
      opened = edges[a] != edges_judged[a];
      edges_judged[a] = edges[a];

      if (reset_seen[a] || !partition_rst_n[a]) begin
        if (open_until[a] >= judged) begin
          windows_cut[a]++;
        end
        open_from[a] = -1;
        open_until[a] = -2;
        reset_seen[a] = 1'b0;
      end

      // closed with no occasion in progress
      allowed = running_history[ENABLE_DELAY];
      if (!allowed) begin
        closed_checked[a]++;
        if (opened) begin
          open_faults[a]++;
          if (open_faults[a] <= SHOWN) begin
            $display("ROOT GATE FAIL: u_antenna%0d root gate open in cycle %0d with no occasion in progress two cycles before",
                     a, judged);
          end
        end
      end else if (opened && !running_history[0]) begin
        late_edges[a]++;
      end

      // open while a root is in progress
      if (judged >= open_from[a] && judged <= open_until[a] && open_from[a] >= 0) begin
        open_checked[a]++;
        if (!opened) begin
          closed_faults[a]++;
          if (closed_faults[a] <= SHOWN) begin
            $display("ROOT GATE FAIL: u_antenna%0d root gate closed in cycle %0d, %0d cycles after the root start of cycle %0d",
                     a, judged, judged - last_start[a], last_start[a]);
          end
        end
      end

      if (root_start[a]) begin
        starts[a]++;
        last_start[a] = cycle;
        if (open_from[a] < 0 || cycle > open_until[a] + 1) begin
          open_from[a] = cycle;
        end
        open_until[a] = cycle + OPEN_LAST;
      end
    end

    running_history = {running_history[ENABLE_DELAY-1:0], running};
  end

  final begin
    longint faults;
    int     missing;

    faults = 0;
    missing = -1;
    for (int a = 0; a < PARTITIONS; a++) begin
      faults += open_faults[a] + closed_faults[a];
      if (least_occasions > 0 && starts[a] == 0 && missing < 0) begin
        missing = a;
      end
      $display("root gate u_antenna%0d: %0d edges, %0d root starts, %0d root windows ended by a core reset, %0d closed and %0d open cycles checked, %0d edges in the two cycles after STATUS.RUNNING fell, %0d open and %0d closed against the rule",
               a, edges[a], starts[a], windows_cut[a], closed_checked[a], open_checked[a], late_edges[a],
               open_faults[a], closed_faults[a]);
    end

    if (faults != 0) begin
      $display("ROOT GATE FAIL: %0d cycles against the rule in %0d cycles, %0d occasions", faults, cycle, occasions);
      $fatal(1, "root clock gate check failed");
    end else if (occasions < least_occasions) begin
      $display("ROOT GATE FAIL: the run showed %0d occasions, and the check needs at least %0d", occasions, least_occasions);
      $fatal(1, "root clock gate check saw too few occasions");
    end else if (missing >= 0) begin
      $display("ROOT GATE FAIL: u_antenna%0d saw no root start", missing);
      $fatal(1, "root clock gate check saw no root");
    end else begin
      $display("ROOT GATE PASS: %0d cycles, %0d occasions, %0d, %0d, %0d and %0d root starts", cycle, occasions,
               starts[0], starts[1], starts[2], starts[3]);
    end
  end

endmodule
