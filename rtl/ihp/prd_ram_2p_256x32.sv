// Port A writes, port B reads. Read data are registered on the first rising edge after the macro drives them.
module prd_ram_2p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      ('0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
