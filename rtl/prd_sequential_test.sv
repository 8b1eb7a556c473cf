// Sequential test on the summed bin stream.
// Each survivor of the list read in this repetition adds the neighbourhood maximum M[b] to its statistic
// and is accepted, kept or dropped against the repetition's thresholds, and kept survivors are written in
// order into the other list. In the first repetition the peak finder's candidates take the survivors' place.
// List k mod 2 is written in repetition k and read in repetition k + 1, so list 1 is written first.
module prd_sequential_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,

  input  logic        stream_valid,
  input  logic        stream_first,
  input  logic [7:0]  stream_bin,
  input  logic [3:0]  stream_slot,
  input  logic        stream_last_root,
  input  logic [25:0] stream_power,
  input  logic [25:0] wrap_total,

  input  logic [30:0] accept_threshold,
  input  logic [30:0] drop_threshold,

  output logic        first_repetition,
  output logic        bin_valid,
  output logic        bin_last,
  output logic [3:0]  bin_slot,
  output logic [7:0]  bin_number,
  output logic [25:0] bin_power,
  output logic        bin_local_max,
  output logic        bin_accept,
  output logic        bin_drop,

  input  logic        peak_valid,
  input  logic [3:0]  peak_slot,
  input  logic [7:0]  peak_bin,
  input  logic [25:0] peak_power,
  input  logic        peak_accept,
  input  logic        peak_drop,

  output logic        detection_push,
  output logic [47:0] detection_word,
  output logic        repetition_done
);

  // the last window's peaks leave the peak finder up to PEAKS_PER_WINDOW cycles after bin 255
  localparam logic [3:0] DRAIN_CYCLES = 4'(5 + ginan_pkg::PEAKS_PER_WINDOW);

  logic [25:0]       power_previous;
  logic [25:0]       first_power;
  logic [25:0]       left;
  logic              rise;
  logic [25:0]       pair_max;
  logic              match;
  logic [29:0]       match_statistic;
  logic              read_request;
  logic [7:0]        read_address;
  logic [41:0]       read_entry;

  logic              valid4;
  logic              survivor4;
  logic              last4;
  logic [3:0]        slot4;
  logic [7:0]        bin4;
  logic [25:0]       pair_max4;
  logic              rise4;
  logic [29:0]       statistic4;
  logic [25:0]       right;
  logic              left_wins;
  logic [29:0]       sum_left;
  logic [29:0]       sum_right;

  logic              valid5;
  logic              survivor5;
  logic              last5;
  logic [3:0]        slot5;
  logic [7:0]        bin5;
  logic [29:0]       statistic5;
  logic              local_max5;
  logic              accept;
  logic              drop;

  logic              decision_push;
  logic              decision_keep;
  logic [3:0]        decision_slot;
  logic [7:0]        decision_bin;
  logic [29:0]       decision_statistic;

  logic [3:0]        repetition;
  logic              write_select;
  logic [8:0]        write_count;
  logic [8:0]        read_count;
  logic [3:0]        drain;
  logic              stream_end;
  logic              list_restart;

  logic [1:0]        list_enable;
  logic [1:0]        list_write;
  logic [1:0][7:0]   list_address;
  logic [1:0][41:0]  list_data;
  logic [1:0][47:0]  list_read_data;

  // left neighbour and rise, bin 0 taking P_sum[255] from the head beat
  always_ff @(posedge clk) begin
    if (stream_valid) begin
      power_previous <= stream_power;
    end
    if (stream_valid && stream_first) begin
      first_power <= stream_power;
    end
  end

  assign left = stream_first ? wrap_total : power_previous;
  assign rise = stream_power > left;
  assign pair_max = rise ? stream_power : left;

  prd_list_head u_list_head (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (list_restart),
    .list_length    (read_count),
    .stream_valid   (stream_valid),
    .stream_slot    (stream_slot),
    .stream_bin     (stream_bin),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_entry     (read_entry),
    .match          (match),
    .match_statistic(match_statistic)
  );

  // neighbourhood, the next bin's sum arriving, and statistic add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      survivor4 <= 1'b0;
      valid5 <= 1'b0;
      survivor5 <= 1'b0;
    end else begin
      valid4 <= stream_valid;
      survivor4 <= match;
      valid5 <= valid4;
      survivor5 <= survivor4;
    end
  end

  always_ff @(posedge clk) begin
    last4 <= stream_bin == 8'd255;
    slot4 <= stream_slot;
    bin4 <= stream_bin;
    pair_max4 <= pair_max;
    rise4 <= rise;
    statistic4 <= match ? match_statistic : 30'd0;
  end

  // bin 255 takes P_sum[0] kept from the start of the root
  assign right = last4 ? first_power : stream_power;
  assign left_wins = pair_max4 >= right;
  assign sum_left = statistic4 + 30'(pair_max4);
  assign sum_right = statistic4 + 30'(right);

  always_ff @(posedge clk) begin
    last5 <= last4;
    slot5 <= slot4;
    bin5 <= bin4;
    statistic5 <= left_wins ? sum_left : sum_right;
    local_max5 <= rise4 && left_wins;
  end

  // threshold compare
  assign accept = {1'b0, statistic5} >= accept_threshold;
  assign drop = {1'b0, statistic5} < drop_threshold;

  assign bin_valid = valid5 && first_repetition;
  assign bin_last = last5;
  assign bin_slot = slot5;
  assign bin_number = bin5;
  assign bin_power = statistic5[25:0];
  assign bin_local_max = local_max5;
  assign bin_accept = accept;
  assign bin_drop = drop;

  // decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_push <= 1'b0;
      decision_keep <= 1'b0;
    end else if (survivor5) begin
      decision_push <= accept;
      decision_keep <= !accept && !drop;
    end else if (peak_valid) begin
      decision_push <= peak_accept;
      decision_keep <= !peak_accept && !peak_drop;
    end else begin
      decision_push <= 1'b0;
      decision_keep <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (survivor5) begin
      decision_slot <= slot5;
      decision_bin <= bin5;
      decision_statistic <= statistic5;
    end else if (peak_valid) begin
      decision_slot <= peak_slot;
      decision_bin <= peak_bin;
      decision_statistic <= {4'd0, peak_power};
    end
  end

  assign detection_push = decision_push;
  assign detection_word = {2'b01, repetition, decision_slot, decision_bin, decision_statistic};

  // repetition end, once the last root's bin 255 and the last window's peaks have been decided
  assign stream_end = stream_valid && stream_bin == 8'd255 && stream_last_root;
  assign repetition_done = drain == 4'd1;
  assign list_restart = arm || repetition_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (arm) begin
      drain <= '0;
    end else if (stream_end) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  // list roles and lengths
  assign write_select = repetition[0];
  assign first_repetition = repetition == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repetition <= 4'd1;
      write_count <= '0;
      read_count <= '0;
    end else if (arm) begin
      repetition <= 4'd1;
      write_count <= '0;
      read_count <= '0;
    end else if (repetition_done) begin
      repetition <= repetition + 4'd1;
      write_count <= '0;
      read_count <= write_count;
    end else if (decision_keep) begin
      write_count <= write_count + 9'd1;
    end
  end

  // address and data registers, placed beside each list macro
  for (genvar x = 0; x < 2; x++) begin : g_list
    logic written;

    assign written = write_select == 1'(x);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_enable[x] <= 1'b0;
        list_write[x] <= 1'b0;
      end else begin
        list_enable[x] <= written ? decision_keep : read_request;
        list_write[x] <= written;
      end
    end

    always_ff @(posedge clk) begin
      list_address[x] <= written ? write_count[7:0] : read_address;
      if (written && decision_keep) begin
        list_data[x] <= {decision_slot, decision_bin, decision_statistic};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) list_enable[x] |-> list_write[x] == written)
      else $error("survivor list read and written in one repetition");

    // the combine's output is cycle 3 of the bin path, and the write leaves for the macro in cycle 7
    assert property (@(posedge clk) disable iff (!rst_n)
      list_enable[x] && list_write[x] && repetition != 4'd1
      |-> $past(stream_valid, 4) && $past({stream_slot, stream_bin}, 4) == list_data[x][41:30])
      else $error("survivor write not 8 cycles after its bin");
  end

  prd_ram_sp_256x48 u_list0_ram (
    .clk         (clk),
    .enable      (list_enable[0]),
    .write_enable(list_write[0]),
    .address     (list_address[0]),
    .write_data  ({6'd0, list_data[0]}),
    .read_data   (list_read_data[0])
  );

  prd_ram_sp_256x48 u_list1_ram (
    .clk         (clk),
    .enable      (list_enable[1]),
    .write_enable(list_write[1]),
    .address     (list_address[1]),
    .write_data  ({6'd0, list_data[1]}),
    .read_data   (list_read_data[1])
  );

  assign read_entry = write_select ? list_read_data[0][41:0] : list_read_data[1][41:0];

  assert property (@(posedge clk) disable iff (!rst_n)
    decision_keep && write_count != 9'd0
    |-> {decision_slot, decision_bin} > (write_select ? list_data[1][41:30] : list_data[0][41:30]))
    else $error("list entries written out of slot and bin order");

  assert property (@(posedge clk) disable iff (!rst_n) decision_keep |-> write_count != 9'd256)
    else $error("more than 256 survivors");

  assert property (@(posedge clk) disable iff (!rst_n) !(survivor5 && peak_valid))
    else $error("survivor and first-repetition peak at the decision together");

  assert property (@(posedge clk) disable iff (!rst_n)
    repetition_done |-> !decision_keep && !decision_push && !peak_valid && !read_request)
    else $error("repetition ended with decisions outstanding");

  assert property (@(posedge clk) disable iff (!rst_n) stream_valid |-> drain == 4'd0)
    else $error("next repetition's bins arrived before the list swap");

endmodule
