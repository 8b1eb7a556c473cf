// Delay line of DEPTH samples in flops
module prd_ifft_shift_delay #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      stages[i] <= stages[i - 1];
    end
  end

  assign data_out = stages[DEPTH - 1];

endmodule
