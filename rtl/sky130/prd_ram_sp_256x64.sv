// Two 1RW+1R 32x256 macros side by side, used through their read-write port.
// The macros drive read data after the falling edge; the wrapper registers them on the next rising edge.
module prd_ram_sp_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;
  logic        read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0  (clk),
    .csb0  (~enable),
    .web0  (~write_enable),
    .wmask0(4'hf),
    .addr0 (address),
    .din0  (write_data[31:0]),
    .dout0 (macro_dout[31:0]),
    .clk1  (clk),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0  (clk),
    .csb0  (~enable),
    .web0  (~write_enable),
    .wmask0(4'hf),
    .addr0 (address),
    .din0  (write_data[63:32]),
    .dout0 (macro_dout[63:32]),
    .clk1  (clk),
    .csb1  (1'b1),
    .addr1 (8'h00),
    .dout1 ()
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
