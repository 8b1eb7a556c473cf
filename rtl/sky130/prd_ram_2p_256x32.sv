// One 1RW+1R 32x256 macro: the read-write port only writes, the read port reads.
// The macro drives read data after the falling edge; the wrapper registers them on the next rising edge.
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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk),
    .csb0  (~write_enable),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (~read_enable),
    .addr1 (read_address),
    .dout1 (macro_dout)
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
