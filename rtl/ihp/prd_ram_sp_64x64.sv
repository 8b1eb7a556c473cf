// Read data are registered on the first rising edge after the macro drives them, so a read takes two cycles
module prd_ram_sp_64x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (enable & write_enable),
    .A_REN      (enable & ~write_enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
