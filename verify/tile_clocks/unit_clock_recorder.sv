// Cycle trace of the top's outputs and the tiles' unit clock enables
module unit_clock_recorder (
  input logic        clk,
  input logic        snapshot_ready,
  input logic        result_valid,
  input logic [63:0] result_data,
  input logic        result_last,
  input logic [19:0] scan_out,
  input logic [10:0] tile0_enables,
  input logic [10:0] tile1_enables,
  input logic [10:0] tile2_enables,
  input logic [10:0] tile3_enables
);

  int     trace = 0;
  longint cycle = 0;
  string  path;

  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $error("cannot write the trace %s", path);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Sampled mid-cycle, where every register of the top and the tiles has settled
  always @(negedge clk)
    if (trace != 0)
      $fwrite(trace, "%0d %b %b %b %h %h %h %h %h %h\n", cycle, snapshot_ready, result_valid, result_last,
              result_data, scan_out, tile0_enables, tile1_enables, tile2_enables, tile3_enables);

  final
    if (trace != 0)
      $fclose(trace);

endmodule

// Order: operand, scaled, unit A, compensate A, unit B, unit C, compensate BC,
// write-back, padding, sequencer direction 0 and 1
`define UNIT_CLOCK_ENABLES(tile) { \
    tile.u_operand_clock.u_gate.enable, tile.u_scaled_clock.u_gate.enable, \
    tile.u_unit_a_clock.u_gate.enable, tile.u_compensate_a_clock.u_gate.enable, \
    tile.u_unit_b_clock.u_gate.enable, tile.u_unit_c_clock.u_gate.enable, \
    tile.u_compensate_bc_clock.u_gate.enable, tile.u_write_back_clock.u_gate.enable, \
    tile.u_padding_clock.u_gate.enable, \
    tile.u_sequencer.g_direction[0].u_sequence_clock.u_gate.enable, \
    tile.u_sequencer.g_direction[1].u_sequence_clock.u_gate.enable}

bind baffin_doa unit_clock_recorder u_unit_clock_recorder (
  .clk           (clk),
  .snapshot_ready(snapshot_ready),
  .result_valid  (result_valid),
  .result_data   (result_data),
  .result_last   (result_last),
  .scan_out      (scan_out),
  .tile0_enables (`UNIT_CLOCK_ENABLES(u_tile0)),
  .tile1_enables (`UNIT_CLOCK_ENABLES(u_tile1)),
  .tile2_enables (`UNIT_CLOCK_ENABLES(u_tile2)),
  .tile3_enables (`UNIT_CLOCK_ENABLES(u_tile3))
);

`undef UNIT_CLOCK_ENABLES
