// The 128- and 64-sample delay lines of the first stage pair, each in a single-port RAM.
// Both RAMs hold two samples a word and alternate between a write on even cycles and a read
// on odd cycles. A line's input register, its pairing register, the RAM's two-cycle read and
// its output register are all counted in its delay, so each line delays by exactly its length.
module prd_ifft_ram_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] long_in,
  output logic [31:0] long_out,
  input  logic [31:0] short_in,
  output logic [31:0] short_out
);

  localparam int LONG_DELAY = 128;
  localparam int SHORT_DELAY = 64;

  // read addresses relative to the word being written
  localparam logic [5:0] LONG_READ_OFFSET = 6'(2 - LONG_DELAY / 2);
  localparam logic [5:0] SHORT_READ_OFFSET = 6'(2 - SHORT_DELAY / 2);

  logic       read_cycle;
  logic [5:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      word <= '0;
    end else begin
      read_cycle <= !read_cycle;
      if (!read_cycle) begin
        word <= word + 6'd1;
      end
    end
  end

  // pairing
  logic [31:0] long_sample;
  logic [31:0] long_even;
  logic [31:0] short_sample;
  logic [31:0] short_even;

  always_ff @(posedge clk) begin
    long_sample <= long_in;
    short_sample <= short_in;
    if (read_cycle) begin
      long_even <= long_sample;
      short_even <= short_sample;
    end
  end

  // RAMs
  logic [63:0] long_word;
  logic [63:0] short_word;

  prd_ram_sp_64x64 u_delay128_ram (
    .clk         (clk),
    .enable      (1'b1),
    .write_enable(!read_cycle),
    .address     (read_cycle ? word + LONG_READ_OFFSET : word),
    .write_data  ({long_sample, long_even}),
    .read_data   (long_word)
  );

  prd_ram_sp_64x64 u_delay64_ram (
    .clk         (clk),
    .enable      (1'b1),
    .write_enable(!read_cycle),
    .address     (read_cycle ? word + SHORT_READ_OFFSET : word),
    .write_data  ({short_sample, short_even}),
    .read_data   (short_word)
  );

  // unpairing
  always_ff @(posedge clk) begin
    long_out <= read_cycle ? long_word[31:0] : long_word[63:32];
    short_out <= read_cycle ? short_word[31:0] : short_word[63:32];
  end

endmodule
