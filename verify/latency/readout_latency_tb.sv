`timescale 1ns / 1ps
// Readout latency and rate of Baffin-DOA at the ports
module readout_latency_tb;

  localparam int OFFSETS = 20;
  localparam int SETTLE_CYCLES = 30;
  localparam int BURST_READOUTS = 24;
  localparam int STEADY_FROM = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        snapshot_valid = 1'b0;
  logic        snapshot_ready;
  logic [63:0] snapshot_data = '0;
  logic        snapshot_first = 1'b0;
  logic        snapshot_last = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic        result_last;
  logic [19:0] scan_out;

  baffin_doa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_ready(snapshot_ready),
    .snapshot_data (snapshot_data),
    .snapshot_first(snapshot_first),
    .snapshot_last (snapshot_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  string  beats_path = "build/verify/latency/beats.hex";
  real    period_ns = 8.0;
  logic [67:0] beats [64];

  always #(period_ns / 2) clk = ~clk;

  // Edges, and the edge at which each packet's header is taken
  longint edge_count = 0;
  longint header_edge [BURST_READOUTS];
  int     headers = 0;
  bit     in_packet = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (result_valid && result_ready) begin
      if (!in_packet && headers < BURST_READOUTS) begin
        header_edge[headers] = edge_count;
        headers++;
      end
      in_packet = !result_last;
    end
  end

  // One beat, held until taken; returns the edge that took it
  longint taken_edge;

  task automatic send(input int index);
    snapshot_valid = 1'b1;
    snapshot_first = beats[index][65];
    snapshot_last = beats[index][64];
    snapshot_data = beats[index][63:0];
    @(posedge clk);
    while (!snapshot_ready)
      @(posedge clk);
    taken_edge = edge_count;
    #(period_ns * 0.3);
    snapshot_valid = 1'b0;
  endtask

  task automatic restart(input int offset);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    headers = 0;
    in_packet = 1'b0;
    repeat (SETTLE_CYCLES + offset) @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic wait_header();
    while (headers < 1)
      @(posedge clk);
  endtask

  int shortest;
  int longest;
  int gap;

  task automatic note(input int edges);
    if (edges < shortest)
      shortest = edges;
    if (edges > longest)
      longest = edges;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("beats=%s", beats_path));
    $readmemh(beats_path, beats);
    #1 rst_n = 1'b0;

    // Idle block, readout at 20 slot offsets. The header's register loads
    // one edge before the edge that takes it.
    shortest = 1 << 30;
    longest = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      restart(offset);
      send(6);
      wait_header();
      note(int'(header_edge[0] - taken_edge) - 1);
    end
    $display("FIGURE idle_readout_min %0d", shortest);
    $display("FIGURE idle_readout_max %0d", longest);

    // Readout right behind an update of the same cell
    shortest = 1 << 30;
    longest = 0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      restart(offset);
      for (int index = 0; index < 6; index++)
        send(index);
      wait_header();
      note(int'(header_edge[0] - taken_edge) - 1);
    end
    $display("FIGURE behind_update_min %0d", shortest);
    $display("FIGURE behind_update_max %0d", longest);

    // Back-to-back readouts, every beat taken
    restart(0);
    for (int index = 6; index < 6 + BURST_READOUTS; index++)
      send(index);
    while (headers < BURST_READOUTS)
      @(posedge clk);
    shortest = 1 << 30;
    longest = 0;
    for (int packet = STEADY_FROM; packet < BURST_READOUTS; packet++)
      note(int'(header_edge[packet] - header_edge[packet - 1]));
    $display("FIGURE burst_interval_min %0d", shortest);
    $display("FIGURE burst_interval_max %0d", longest);
    $finish;
  end

endmodule
