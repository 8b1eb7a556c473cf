`timescale 1ns/1ps

// Top-level testbench with a window for switching activity, counted in symbols of the antenna stream
module activity_bench;

  import "DPI-C" function void activity_window(input int open);

  ginan_prd_tb bench ();

  int     first_symbol = -1;
  int     symbols = 0;
  longint open_cycle = 0;
  longint close_cycle = 0;
  bit     opened = 1'b0;
  bit     closed = 1'b0;

  initial begin
    void'($value$plusargs("activity_symbol=%d", first_symbol));
    void'($value$plusargs("activity_symbols=%d", symbols));
    if (first_symbol < 0 || symbols < 1) begin
      $display("ACTIVITY FAIL: +activity_symbol=K and +activity_symbols=N are needed");
      $finish;
    end
  end

  // The bench counts a symbol on the falling edge of its first cycle, so the window opens on the
  // rising edge that samples that cycle.
  always @(posedge bench.clk) begin
    if (!opened && bench.symbols_started > first_symbol) begin
      opened = 1'b1;
      open_cycle = bench.core_cycle;
      close_cycle = open_cycle + longint'(symbols) * longint'(bench.symbol_cycles);
      activity_window(1);
      $display("activity window opens at cycle %0d, symbol %0d, %0t", open_cycle, first_symbol, $time);
    end else if (opened && !closed && bench.core_cycle == close_cycle) begin
      closed = 1'b1;
      activity_window(0);
      $display("activity window closes at cycle %0d after %0d cycles, %0t", close_cycle, close_cycle - open_cycle, $time);
    end
  end

  final begin
    if (!closed) begin
      $display("ACTIVITY FAIL: the window of %0d symbols from symbol %0d did not close", symbols, first_symbol);
    end
  end

endmodule
