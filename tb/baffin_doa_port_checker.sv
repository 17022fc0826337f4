`timescale 1ns / 1ps
// Port protocol rules of Baffin-DOA, checked on every edge
module baffin_doa_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_ready,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic [63:0] result_data,
  input  logic        result_last,
  output int          error_count
);

  localparam int PACKET_BEATS = 21;
  localparam int REPORT_LIMIT = 10;

  int   reset_edges = 0;
  bit   reset_done = 1'b0;
  bit   beat_waiting = 1'b0;
  bit   reset_since_wait = 1'b0;
  logic [63:0] waiting_data = '0;
  logic waiting_last = 1'b0;
  int   packet_beat = 0;
  longint edge_count = 0;

  initial error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR: edge %0d: %s", edge_count, message);
  endfunction

  // Outputs low from the fall of rst_n to the synchronized release
  // The first reset counts only from its first rising edge on, because a
  // simulation that starts with the internal reset already low has no falling
  // edge to clear the flops before that edge.
  bit   reset_acted = 1'b0;
  int   release_edges = 0;

  function automatic void check_reset_outputs(input string when);
    if (snapshot_ready !== 1'b0)
      fail($sformatf("snapshot_ready is %b %s", snapshot_ready, when));
    if (result_valid !== 1'b0)
      fail($sformatf("result_valid is %b %s", result_valid, when));
  endfunction

  function automatic bit in_reset_window();
    return reset_acted && (rst_n !== 1'b1 || release_edges < 2);
  endfunction

  always @(negedge rst_n) begin
    release_edges = 0;
    #0.001;
    if (reset_acted && rst_n === 1'b0)
      check_reset_outputs("just after rst_n fell");
  end

  always @(posedge clk) begin
    if (in_reset_window())
      check_reset_outputs(rst_n === 1'b1 ? $sformatf("at release edge %0d of the reset synchronizer", release_edges + 1)
                                         : "at a rising edge with rst_n low");
    if (rst_n !== 1'b1) begin
      reset_acted = 1'b1;
      release_edges = 0;
    end else if (release_edges < 2) begin
      release_edges++;
    end
  end

  always @(negedge clk) begin
    if (in_reset_window())
      check_reset_outputs("at a falling edge before the synchronized reset is released");
  end

  // A result packet cut by reset is discarded
  always @(negedge rst_n) begin
    beat_waiting = 1'b0;
    reset_since_wait = 1'b1;
    packet_beat = 0;
  end

  always @(posedge clk) begin
    edge_count++;

    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 2)
        reset_done = 1'b1;
    end else begin
      reset_edges = 0;
    end

    if (reset_done && rst_n === 1'b1) begin

      // No X after reset
      if ($isunknown(snapshot_ready))
        fail("snapshot_ready is unknown");
      if ($isunknown(result_valid))
        fail("result_valid is unknown");
      if ($isunknown(result_last))
        fail("result_last is unknown");
      if (result_valid === 1'b1 && $isunknown(result_data))
        fail($sformatf("result_data has unknown bits while valid: %h", result_data));

      // Waiting beat held
      if (beat_waiting && !reset_since_wait) begin
        if (result_valid !== 1'b1)
          fail("result_valid dropped while a beat waited");
        else if (result_data !== waiting_data || result_last !== waiting_last)
          fail($sformatf("waiting result beat changed from %b %h to %b %h",
                         waiting_last, waiting_data, result_last, result_data));
      end
      beat_waiting = (result_valid === 1'b1) && (result_ready !== 1'b1);
      reset_since_wait = 1'b0;
      waiting_data = result_data;
      waiting_last = result_last;

      // Packet framing
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (packet_beat == PACKET_BEATS - 1) begin
          if (result_last !== 1'b1)
            fail("result_last missing on beat 20 of a result packet");
          packet_beat = 0;
        end else begin
          if (result_last === 1'b1) begin
            fail($sformatf("result_last on beat %0d of a result packet", packet_beat));
            packet_beat = 0;
          end else begin
            packet_beat++;
          end
        end
      end

    end
  end

endmodule
