`timescale 1ns / 1ps
// Wraps the top-level testbench and marks the cycle window whose activity the power run reads
module power_harness;

  import "DPI-C" function void power_window(input int open);

  baffin_doa_tb tb ();

  longint window_start = 0;
  longint window_end = 0;

  // The bench counts cycles from time zero, so its own counter marks the window.
  initial begin
    if (!$value$plusargs("window_start=%d", window_start) || !$value$plusargs("window_end=%d", window_end)) begin
      $display("ERROR: power window needs +window_start=CYCLE and +window_end=CYCLE");
      $finish;
    end
    wait (tb.cycle == window_start);
    @(negedge tb.clk);
    power_window(1);
    $display("WINDOW open at cycle %0d, %0d snapshots taken, %0d result beats", tb.cycle, tb.accepted_snapshots,
             tb.result_beats);
    wait (tb.cycle == window_end);
    @(negedge tb.clk);
    power_window(0);
    $display("WINDOW closed at cycle %0d, %0d snapshots taken, %0d result beats", tb.cycle, tb.accepted_snapshots,
             tb.result_beats);
  end

endmodule
