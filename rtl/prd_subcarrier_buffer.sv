// Subcarrier buffer of one antenna, two halves of one single-port RAM with two subcarriers a word.
// The write side runs on the capture clock and always takes the port first. It writes a repetition
// into the half that the scheduler opened it in, once the scheduler's verdict on its start arrives
// two cycles later, and goes on until the antenna's next start. A root reads its half through a
// four-word prefetch queue and streams the 139 subcarriers at a fixed offset from its start, so write
// bursts never delay a root. The scheduler says with each root whether this antenna's share counts,
// and the stream stays at zero when it doesn't and while the read clock stops until the next root.
module prd_subcarrier_buffer #(
  parameter int STREAM_OFFSET = 6
) (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        read_clk,
  input  logic        rst_n,

  input  logic        capture_enable,
  input  logic        arm,
  input  logic        ant_valid,
  input  logic        ant_start,
  input  logic [19:0] ant_data,
  input  logic        write_half,
  input  logic        write_start,
  output logic        repetition_ready,
  output logic        input_error,

  input  logic        root_start,
  input  logic [9:0]  root_cycle,
  input  logic        buffer_select,
  input  logic        share_valid,
  output logic        stream_first,
  output logic [19:0] stream_data
);

  localparam logic [7:0] SUBCARRIERS = 8'(ginan_pkg::SUBCARRIERS);
  localparam logic [7:0] LAST_SUBCARRIER = SUBCARRIERS - 8'd1;
  localparam logic [6:0] LAST_WORD = 7'(LAST_SUBCARRIER >> 1);
  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  localparam logic [9:0] STREAM_START = 10'(STREAM_OFFSET);
  localparam logic [9:0] STREAM_END = 10'(STREAM_OFFSET + ginan_pkg::BINS);

  // capture state
  logic        started;
  logic [7:0]  count;
  logic [19:0] even_sample;
  logic        write_request;
  logic [6:0]  write_word;
  logic [39:0] write_data;
  logic        capture_fresh;

  logic        take;
  logic        take_start;
  logic        take_next;
  logic        take_pair;
  logic        take_last;
  logic        write_now;

  assign take = capture_enable && !arm && ant_valid;
  assign take_start = take && ant_start;
  assign take_next = take && !ant_start && started && (count != SUBCARRIERS);
  assign take_pair = take_next && (count[0] || (count == LAST_SUBCARRIER));
  assign take_last = take_next && (count == LAST_SUBCARRIER);

  assign input_error = take && started && (ant_start ? (count != SUBCARRIERS) : (count == SUBCARRIERS));

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      count <= '0;
      write_request <= 1'b0;
    end else if (arm) begin
      started <= 1'b0;
      count <= '0;
      write_request <= 1'b0;
    end else begin
      write_request <= take_pair;
      if (take_start) begin
        started <= 1'b1;
        count <= 8'd1;
      end else if (take_next) begin
        count <= count + 8'd1;
      end
    end
  end

  // Halves. The scheduler's verdict on a start taken in cycle t arrives in t + 2, the cycle in which the start's
  // first word is written at the earliest, so that word takes its half and enable from the verdict directly.
  logic [1:0]  start_pending;
  logic        writing;
  logic        word_written;
  logic        start_half;
  logic        word_half;

  assign word_written = start_pending[1] ? write_start : writing;
  assign word_half = start_pending[1] ? write_half : start_half;
  assign repetition_ready = take_last && writing;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= '0;
      writing <= 1'b0;
      start_half <= 1'b0;
    end else if (arm) begin
      start_pending <= '0;
      writing <= 1'b0;
    end else begin
      start_pending <= {start_pending[0], take_start};

      if (take_start) begin
        writing <= 1'b0;
      end else if (start_pending[1]) begin
        writing <= write_start;
      end

      if (start_pending[1] && write_start) begin
        start_half <= write_half;
      end
    end
  end

  // word assembly
  always_ff @(posedge capture_clk) begin
    if (take_start || (take_next && !count[0])) begin
      even_sample <= ant_data;
    end
    if (take_pair) begin
      write_word <= count[7:1];
      write_data <= (count == LAST_SUBCARRIER) ? {20'd0, ant_data} : {ant_data, even_sample};
    end
  end

  // The RAM runs on the free clock while the write side may stop, so a request counts
  // only in the cycle after a capture edge, and a frozen request is never written twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_fresh <= 1'b0;
    end else begin
      capture_fresh <= capture_enable || arm;
    end
  end

  assign write_now = write_request && capture_fresh && word_written;

  // read side
  logic        reading;
  logic        read_half;
  logic        zero_fill;
  logic [6:0]  read_word;
  logic        issued_1;
  logic        issued_2;
  logic [39:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_level;

  logic [2:0]  outstanding;
  logic        read_go;
  logic        streaming;
  logic [7:0]  stream_position;
  logic        subcarrier_due;
  logic        queue_pop;
  logic [39:0] queue_head;

  assign outstanding = queue_level + {2'b00, issued_1} + {2'b00, issued_2};
  assign read_go = reading && !write_now && (outstanding < QUEUE_DEPTH);

  assign streaming = (root_cycle >= STREAM_START) && (root_cycle < STREAM_END);
  assign stream_position = 8'(root_cycle - STREAM_START);
  assign subcarrier_due = streaming && (stream_position <= LAST_SUBCARRIER);
  assign queue_pop = subcarrier_due && (stream_position[0] || (stream_position == LAST_SUBCARRIER));
  assign queue_head = queue[queue_read_pointer];

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_level <= '0;
      stream_first <= 1'b0;
    end else if (arm) begin
      reading <= 1'b0;
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_level <= '0;
      stream_first <= 1'b0;
    end else begin
      issued_1 <= read_go;
      issued_2 <= issued_1;
      stream_first <= streaming && (stream_position == 8'd0);

      if (root_start) begin
        reading <= 1'b1;
        read_word <= '0;
      end else if (read_go) begin
        read_word <= read_word + 7'd1;
        if (read_word == LAST_WORD) begin
          reading <= 1'b0;
        end
      end

      if (issued_2) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_level <= queue_level + {2'b00, issued_2} - {2'b00, queue_pop};
    end
  end

  logic [63:0] ram_read_data;

  always_ff @(posedge read_clk) begin
    if (root_start) begin
      read_half <= buffer_select;
      zero_fill <= !share_valid;
    end
    if (issued_2) begin
      queue[queue_write_pointer] <= ram_read_data[39:0];
    end
    if (subcarrier_due && !zero_fill) begin
      stream_data <= stream_position[0] ? queue_head[39:20] : queue_head[19:0];
    end else begin
      stream_data <= '0;
    end
  end

  prd_ram_sp_256x64 u_subcarrier_ram (
    .clk         (clk),
    .enable      (write_now || read_go),
    .write_enable(write_now),
    .address     (write_now ? {word_half, write_word} : {read_half, read_word}),
    .write_data  ({24'd0, write_data}),
    .read_data   (ram_read_data)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) take_pair |=> write_request && capture_fresh)
    else $error("subcarrier buffer lost a write");

  assert property (@(posedge clk) disable iff (!rst_n)
                   take_pair && writing && (start_pending == 2'b00) |=> write_now)
    else $error("subcarrier buffer dropped a word of a written start");

  assert property (@(posedge read_clk) disable iff (!rst_n) subcarrier_due |-> (queue_level != 3'd0))
    else $error("prefetch queue empty when the stream needs a subcarrier");

endmodule
