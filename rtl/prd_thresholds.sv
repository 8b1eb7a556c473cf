// Accept, drop and entry thresholds of each root, (factor x N) >> 4, from the head beat's noise sum.
// One multiplier takes the three factors in the three cycles after the sum arrives. The accept and drop
// thresholds change together between the decisions on bin 255 of one root and bin 0 of the next, and the
// entry threshold one cycle later, where the peak finder compares it. On the last repetition the drop
// factor is the accept factor, which decides every survivor.
module prd_thresholds (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              factor_load,
  input  logic [3:0]        factor_repetition,
  input  logic              factor_last_repetition,
  input  logic [15:0]       entry_factor,
  input  logic [11:0][15:0] accept_factor,
  input  logic [11:0][15:0] drop_factor,

  input  logic              noise_valid,
  input  logic [29:0]       noise_total,

  output logic [30:0]       accept_threshold,
  output logic [30:0]       drop_threshold,
  output logic [30:0]       entry_threshold
);

  logic [15:0] accept_selected;
  logic [15:0] drop_selected;
  logic [15:0] accept_held;
  logic [15:0] drop_held;
  logic [15:0] entry_held;
  logic        drop_turn;
  logic        entry_turn;
  logic        entry_ready;
  logic [15:0] factor;
  logic [37:0] low_full;
  logic [33:0] product_low;
  logic [37:0] product_high;
  logic [41:0] scaled;
  logic [30:0] limited;
  logic [30:0] accept_pending;

  // factors of the root's repetition
  always_comb begin
    accept_selected = '0;
    drop_selected = '0;
    for (int k = 1; k <= 12; k++) begin
      if (factor_repetition == 4'(k)) begin
        accept_selected = accept_factor[k - 1];
        drop_selected = drop_factor[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (factor_load) begin
      accept_held <= accept_selected;
      drop_held <= factor_last_repetition ? accept_selected : drop_selected;
      entry_held <= entry_factor;
    end
  end

  // accept, drop and entry in turn, the noise sum holding until the next head beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_turn <= 1'b0;
      entry_turn <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      drop_turn <= noise_valid;
      entry_turn <= drop_turn;
      entry_ready <= entry_turn;
    end
  end

  assign factor = noise_valid ? accept_held : (drop_turn ? drop_held : entry_held);

  // The product is split at factor bit 8. The low half's bits below 4 carry nothing into
  // the shifted sum, because the high half starts at bit 8, so they are not kept.
  assign low_full = noise_total * factor[7:0];

  always_ff @(posedge clk) begin
    product_low <= low_full[37:4];
    product_high <= noise_total * factor[15:8];
  end

  assign scaled = {8'd0, product_low} + {product_high, 4'd0};
  assign limited = (scaled[41:30] != 12'd0) ? 31'h4000_0000 : {1'b0, scaled[29:0]};

  always_ff @(posedge clk) begin
    if (drop_turn) begin
      accept_pending <= limited;
    end
    if (entry_turn) begin
      accept_threshold <= accept_pending;
      drop_threshold <= limited;
    end
    if (entry_ready) begin
      entry_threshold <= limited;
    end
  end

endmodule
