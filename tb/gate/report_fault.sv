// ginan_prd with one known fault on its report port, around a netlist copy renamed to ginan_prd_faulty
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

  logic        netlist_valid;
  logic [47:0] netlist_data;

  ginan_prd_faulty netlist (
    .clk           (clk),
    .rst_n         (rst_n),
    .ant0_valid    (ant0_valid),
    .ant0_start    (ant0_start),
    .ant0_data     (ant0_data),
    .ant1_valid    (ant1_valid),
    .ant1_start    (ant1_start),
    .ant1_data     (ant1_data),
    .ant2_valid    (ant2_valid),
    .ant2_start    (ant2_start),
    .ant2_data     (ant2_data),
    .ant3_valid    (ant3_valid),
    .ant3_start    (ant3_start),
    .ant3_data     (ant3_data),
    .rpt_valid     (netlist_valid),
    .rpt_data      (netlist_data),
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

`ifdef REPORT_FAULT_LATE
  // every report one cycle late, content unchanged
  always @(posedge clk) begin
    rpt_valid <= netlist_valid;
    rpt_data <= netlist_data;
  end
`else
  // bit 30, the bin's lowest bit in a detection, inverted in every report
  assign rpt_valid = netlist_valid;
  assign rpt_data = netlist_data ^ (48'h1 << 30);
`endif

endmodule
