// Baffin-DOA top level
module baffin_doa
  import baffin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snapshot_valid,
  output logic        snapshot_ready,
  input  logic [63:0] snapshot_data,
  input  logic        snapshot_first,
  input  logic        snapshot_last,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_last,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic rst_sync_n;

  reset_synchronizer u_reset_synchronizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  // Tile chain
  logic [4:0]                    east_tag_valid;
  logic [4:0][TAG_BITS-1:0]      east_tag;
  logic [4:0]                    east_data_valid;
  logic [4:0][RESIDUAL_BITS-1:0] east_data;
  logic [3:0]                    west_in_tag_valid;
  logic [3:0][TAG_BITS-1:0]      west_in_tag;
  logic [3:0]                    west_in_data_valid;
  logic [3:0][RESIDUAL_BITS-1:0] west_in_data;
  logic [3:0]                    west_out_tag_valid;
  logic [3:0][TAG_BITS-1:0]      west_out_tag;
  logic [3:0]                    west_out_data_valid;
  logic [3:0][RESIDUAL_BITS-1:0] west_out_data;

  logic [3:0]                           factor_request;
  logic [3:0]                           factor_write;
  logic [3:0]                           factor_readout;
  logic [3:0][SLOT_BITS-1:0]            factor_slot;
  logic [3:0][2:0]                      factor_word;
  logic [3:0][FACTOR_ADDRESS_BITS-1:0]  factor_address;
  logic [3:0][63:0]                     factor_write_data;
  logic [3:0][63:0]                     factor_read_data;

  for (genvar t = 0; t < 4; t++) begin : g_column
    if (t == 3) begin : g_turn
      assign west_in_tag_valid[t]  = east_tag_valid[4];
      assign west_in_tag[t]        = east_tag[4];
      assign west_in_data_valid[t] = east_data_valid[4];
      assign west_in_data[t]       = east_data[4];
    end else begin : g_link
      assign west_in_tag_valid[t]  = west_out_tag_valid[t+1];
      assign west_in_tag[t]        = west_out_tag[t+1];
      assign west_in_data_valid[t] = west_out_data_valid[t+1];
      assign west_in_data[t]       = west_out_data[t+1];
    end

    factor_memory u_factor_memory (
      .clk       (clk),
      .test_mode (test_mode),
      .request   (factor_request[t]),
      .write     (factor_write[t]),
      .address   (factor_address[t]),
      .write_data(factor_write_data[t]),
      .read_data (factor_read_data[t])
    );
  end

  // Tiles' clocks
  // Each tile's clock passes a clock gate at the tile's tap. All four gates take
  // the scheduler's one decision, each through an enable register of its own
  // beside the gate, so the long wire from the scheduler is a full-cycle path
  // between registers. The registers open the gates in reset; the test enable
  // opens them in shift and capture. The kit's gate is instantiated here
  // without the clock_gate wrapper, so that its pins have the same names in
  // the RTL and in every netlist.
  logic tiles_awake;
  logic wave_allocate;
  logic tile0_clock_enable;
  logic tile1_clock_enable;
  logic tile2_clock_enable;
  logic tile3_clock_enable;
  logic [3:0] tile_clk;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tile0_clock_enable <= 1'b1;
    end else begin
      tile0_clock_enable <= tiles_awake;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tile1_clock_enable <= 1'b1;
    end else begin
      tile1_clock_enable <= tiles_awake;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tile2_clock_enable <= 1'b1;
    end else begin
      tile2_clock_enable <= tiles_awake;
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      tile3_clock_enable <= 1'b1;
    end else begin
      tile3_clock_enable <= tiles_awake;
    end
  end

  sg13g2_slgcp_1 u_tile0_clock_gate (
    .CLK (clk),
    .GATE(tile0_clock_enable),
    .SCE (test_mode),
    .GCLK(tile_clk[0])
  );

  sg13g2_slgcp_1 u_tile1_clock_gate (
    .CLK (clk),
    .GATE(tile1_clock_enable),
    .SCE (test_mode),
    .GCLK(tile_clk[1])
  );

  sg13g2_slgcp_1 u_tile2_clock_gate (
    .CLK (clk),
    .GATE(tile2_clock_enable),
    .SCE (test_mode),
    .GCLK(tile_clk[2])
  );

  sg13g2_slgcp_1 u_tile3_clock_gate (
    .CLK (clk),
    .GATE(tile3_clock_enable),
    .SCE (test_mode),
    .GCLK(tile_clk[3])
  );

  // Tiles
  rot_tile u_tile0 (
    .clk                    (tile_clk[0]),
    .rst_n                  (rst_sync_n),
    .tile_index             (2'd0),
    .eastward_in_tag_valid  (east_tag_valid[0]),
    .eastward_in_tag        (east_tag[0]),
    .eastward_in_data_valid (east_data_valid[0]),
    .eastward_in_data       (east_data[0]),
    .eastward_out_tag_valid (east_tag_valid[1]),
    .eastward_out_tag       (east_tag[1]),
    .eastward_out_data_valid(east_data_valid[1]),
    .eastward_out_data      (east_data[1]),
    .westward_in_tag_valid  (west_in_tag_valid[0]),
    .westward_in_tag        (west_in_tag[0]),
    .westward_in_data_valid (west_in_data_valid[0]),
    .westward_in_data       (west_in_data[0]),
    .westward_out_tag_valid (west_out_tag_valid[0]),
    .westward_out_tag       (west_out_tag[0]),
    .westward_out_data_valid(west_out_data_valid[0]),
    .westward_out_data      (west_out_data[0]),
    .factor_request         (factor_request[0]),
    .factor_write           (factor_write[0]),
    .factor_readout         (factor_readout[0]),
    .factor_slot            (factor_slot[0]),
    .factor_word            (factor_word[0]),
    .factor_address         (factor_address[0]),
    .factor_write_data      (factor_write_data[0]),
    .factor_read_data       (factor_read_data[0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0])
  );

  rot_tile u_tile1 (
    .clk                    (tile_clk[1]),
    .rst_n                  (rst_sync_n),
    .tile_index             (2'd1),
    .eastward_in_tag_valid  (east_tag_valid[1]),
    .eastward_in_tag        (east_tag[1]),
    .eastward_in_data_valid (east_data_valid[1]),
    .eastward_in_data       (east_data[1]),
    .eastward_out_tag_valid (east_tag_valid[2]),
    .eastward_out_tag       (east_tag[2]),
    .eastward_out_data_valid(east_data_valid[2]),
    .eastward_out_data      (east_data[2]),
    .westward_in_tag_valid  (west_in_tag_valid[1]),
    .westward_in_tag        (west_in_tag[1]),
    .westward_in_data_valid (west_in_data_valid[1]),
    .westward_in_data       (west_in_data[1]),
    .westward_out_tag_valid (west_out_tag_valid[1]),
    .westward_out_tag       (west_out_tag[1]),
    .westward_out_data_valid(west_out_data_valid[1]),
    .westward_out_data      (west_out_data[1]),
    .factor_request         (factor_request[1]),
    .factor_write           (factor_write[1]),
    .factor_readout         (factor_readout[1]),
    .factor_slot            (factor_slot[1]),
    .factor_word            (factor_word[1]),
    .factor_address         (factor_address[1]),
    .factor_write_data      (factor_write_data[1]),
    .factor_read_data       (factor_read_data[1]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4])
  );

  rot_tile u_tile2 (
    .clk                    (tile_clk[2]),
    .rst_n                  (rst_sync_n),
    .tile_index             (2'd2),
    .eastward_in_tag_valid  (east_tag_valid[2]),
    .eastward_in_tag        (east_tag[2]),
    .eastward_in_data_valid (east_data_valid[2]),
    .eastward_in_data       (east_data[2]),
    .eastward_out_tag_valid (east_tag_valid[3]),
    .eastward_out_tag       (east_tag[3]),
    .eastward_out_data_valid(east_data_valid[3]),
    .eastward_out_data      (east_data[3]),
    .westward_in_tag_valid  (west_in_tag_valid[2]),
    .westward_in_tag        (west_in_tag[2]),
    .westward_in_data_valid (west_in_data_valid[2]),
    .westward_in_data       (west_in_data[2]),
    .westward_out_tag_valid (west_out_tag_valid[2]),
    .westward_out_tag       (west_out_tag[2]),
    .westward_out_data_valid(west_out_data_valid[2]),
    .westward_out_data      (west_out_data[2]),
    .factor_request         (factor_request[2]),
    .factor_write           (factor_write[2]),
    .factor_readout         (factor_readout[2]),
    .factor_slot            (factor_slot[2]),
    .factor_word            (factor_word[2]),
    .factor_address         (factor_address[2]),
    .factor_write_data      (factor_write_data[2]),
    .factor_read_data       (factor_read_data[2]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8])
  );

  rot_tile u_tile3 (
    .clk                    (tile_clk[3]),
    .rst_n                  (rst_sync_n),
    .tile_index             (2'd3),
    .eastward_in_tag_valid  (east_tag_valid[3]),
    .eastward_in_tag        (east_tag[3]),
    .eastward_in_data_valid (east_data_valid[3]),
    .eastward_in_data       (east_data[3]),
    .eastward_out_tag_valid (east_tag_valid[4]),
    .eastward_out_tag       (east_tag[4]),
    .eastward_out_data_valid(east_data_valid[4]),
    .eastward_out_data      (east_data[4]),
    .westward_in_tag_valid  (west_in_tag_valid[3]),
    .westward_in_tag        (west_in_tag[3]),
    .westward_in_data_valid (west_in_data_valid[3]),
    .westward_in_data       (west_in_data[3]),
    .westward_out_tag_valid (west_out_tag_valid[3]),
    .westward_out_tag       (west_out_tag[3]),
    .westward_out_data_valid(west_out_data_valid[3]),
    .westward_out_data      (west_out_data[3]),
    .factor_request         (factor_request[3]),
    .factor_write           (factor_write[3]),
    .factor_readout         (factor_readout[3]),
    .factor_slot            (factor_slot[3]),
    .factor_word            (factor_word[3]),
    .factor_address         (factor_address[3]),
    .factor_write_data      (factor_write_data[3]),
    .factor_read_data       (factor_read_data[3]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0000;

  logic unused_inputs;

  assign unused_inputs = ^{scan_in[19:16], west_out_tag_valid[0], west_out_tag[0], west_out_data_valid[0], west_out_data[0]};

  // Snapshot receiver and input queue
  logic        write_valid;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_tag_push;
  logic [8:0]  write_tag;
  logic        write_grant;
  logic [8:0]  free_pointer;
  logic        head_valid;
  logic [8:0]  head_tag;
  logic [8:0]  head_address;
  logic        head_pop;
  logic        feed_read;
  logic [7:0]  feed_read_address;
  logic        feed_busy;
  logic [8:0]  feed_free_address;
  logic        feed_data_valid;
  logic        configuration_read;
  logic        configuration_read_grant;
  logic        configuration_data_valid;
  logic [63:0] snapshot_read_data;

  snapshot_receiver u_receiver (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .snapshot_valid(snapshot_valid),
    .snapshot_ready(snapshot_ready),
    .snapshot_data (snapshot_data),
    .snapshot_first(snapshot_first),
    .snapshot_last (snapshot_last),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_tag_push(write_tag_push),
    .write_tag     (write_tag),
    .write_grant   (write_grant),
    .free_pointer  (free_pointer),
    .tag_pop       (head_pop),
    .wave_allocate (wave_allocate)
  );

  input_queue u_input_queue (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .test_mode               (test_mode),
    .write_valid             (write_valid),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_tag_push          (write_tag_push),
    .write_tag               (write_tag),
    .write_grant             (write_grant),
    .free_pointer            (free_pointer),
    .feed_read               (feed_read),
    .feed_read_address       (feed_read_address),
    .feed_busy               (feed_busy),
    .feed_free_address       (feed_free_address),
    .feed_data_valid         (feed_data_valid),
    .configuration_read      (configuration_read),
    .configuration_read_grant(configuration_read_grant),
    .configuration_data_valid(configuration_data_valid),
    .read_data               (snapshot_read_data),
    .head_valid              (head_valid),
    .head_tag                (head_tag),
    .head_address            (head_address),
    .head_pop                (head_pop)
  );

  // Scheduler and configuration
  logic [3:0]  phase;
  logic        phase_last;
  logic        issue;
  logic        issue_readout;
  logic        issue_first;
  logic [3:0]  issue_slot;
  logic [2:0]  issue_exponent;
  logic [6:0]  issue_cell;
  logic [2:0]  issue_shift;
  logic [19:0] issue_noise;
  logic        slot_free;

  cell_scheduler u_scheduler (
    .clk                     (clk),
    .rst_n                   (rst_sync_n),
    .test_mode               (test_mode),
    .phase                   (phase),
    .phase_last              (phase_last),
    .head_valid              (head_valid),
    .head_tag                (head_tag),
    .head_pop                (head_pop),
    .configuration_read      (configuration_read),
    .configuration_read_grant(configuration_read_grant),
    .configuration_data_valid(configuration_data_valid),
    .configuration_register_read(snapshot_read_data[57:56]),
    .configuration_value_read   (snapshot_read_data[19:0]),
    .issue                   (issue),
    .issue_readout           (issue_readout),
    .issue_first             (issue_first),
    .issue_slot              (issue_slot),
    .issue_exponent          (issue_exponent),
    .issue_cell              (issue_cell),
    .issue_shift             (issue_shift),
    .issue_noise             (issue_noise),
    .slot_free               (slot_free),
    .wave_allocate           (wave_allocate),
    .tiles_awake             (tiles_awake)
  );

  // Snapshot feed into tile 0
  logic        counter_valid;
  logic [3:0]  counter_slot;
  logic [15:0] counter_value;

  snapshot_feed u_feed (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_mode        (test_mode),
    .phase            (phase),
    .phase_last       (phase_last),
    .issue            (issue),
    .issue_readout    (issue_readout),
    .issue_first      (issue_first),
    .issue_slot       (issue_slot),
    .issue_exponent   (issue_exponent),
    .issue_cell       (issue_cell),
    .issue_shift      (issue_shift),
    .issue_address    (head_address),
    .feed_read        (feed_read),
    .feed_read_address(feed_read_address),
    .feed_busy        (feed_busy),
    .feed_free_address(feed_free_address),
    .feed_data_valid  (feed_data_valid),
    .read_data        (snapshot_read_data),
    .tag_valid        (east_tag_valid[0]),
    .tag              (east_tag[0]),
    .data_valid       (east_data_valid[0]),
    .data             (east_data[0]),
    .counter_valid    (counter_valid),
    .counter_slot     (counter_slot),
    .counter_value    (counter_value)
  );

  // Readout collector and result port
  logic                    result_read;
  logic [7:0]              result_read_address;
  logic                    result_read_grant;
  logic [63:0]             readout_read_data;
  logic [PACKET_SLOTS-1:0] complete;
  logic                    complete_clear;
  logic [SLOT_BITS-1:0]    complete_clear_slot;

  readout_collector u_collector (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .phase_last         (phase_last),
    .factor_request     (factor_request),
    .factor_write       (factor_write),
    .factor_readout     (factor_readout),
    .factor_slot        (factor_slot),
    .factor_word        (factor_word),
    .factor_read_data   (factor_read_data),
    .issue              (issue & issue_readout),
    .issue_slot         (issue_slot),
    .issue_cell         (issue_cell),
    .issue_initialized  (~issue_first),
    .issue_noise        (issue_noise),
    .issue_shift        (issue_shift),
    .counter_valid      (counter_valid),
    .counter_slot       (counter_slot),
    .counter_value      (counter_value),
    .result_read        (result_read),
    .result_read_address(result_read_address),
    .result_read_grant  (result_read_grant),
    .read_data          (readout_read_data),
    .complete           (complete),
    .complete_clear     (complete_clear),
    .complete_clear_slot(complete_clear_slot)
  );

  result_port u_result_port (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_mode          (test_mode),
    .complete           (complete),
    .complete_clear     (complete_clear),
    .complete_clear_slot(complete_clear_slot),
    .result_read        (result_read),
    .result_read_address(result_read_address),
    .result_read_grant  (result_read_grant),
    .read_data          (readout_read_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .result_last        (result_last),
    .slot_free          (slot_free)
  );

endmodule
