// Control outputs after the minimum reset, from an all-X start
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int refused_beats = 0;
  int active_cycles = 0;

  always #4.25 clk = ~clk;

`ifdef RESET_X_TILE
  logic        east_tag_valid = 1'b0;
  logic [15:0] east_tag = '0;
  logic        east_data_valid = 1'b0;
  logic [39:0] east_data = '0;
  logic [6:0]  controls;

  rot_tile dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .tile_index             (2'd0),
    .eastward_in_tag_valid  (east_tag_valid),
    .eastward_in_tag        (east_tag),
    .eastward_in_data_valid (east_data_valid),
    .eastward_in_data       (east_data),
    .eastward_out_tag_valid (controls[0]),
    .eastward_out_tag       (),
    .eastward_out_data_valid(controls[1]),
    .eastward_out_data      (),
    .westward_in_tag_valid  (1'b0),
    .westward_in_tag        (16'd0),
    .westward_in_data_valid (1'b0),
    .westward_in_data       (40'd0),
    .westward_out_tag_valid (controls[2]),
    .westward_out_tag       (),
    .westward_out_data_valid(controls[3]),
    .westward_out_data      (),
    .factor_request         (controls[4]),
    .factor_write           (controls[5]),
    .factor_readout         (controls[6]),
    .factor_slot            (),
    .factor_word            (),
    .factor_address         (),
    .factor_write_data      (),
    .factor_read_data       (64'd0),
    .test_mode              (1'b0),
    .scan_en                (1'b0),
    .scan_in                (4'd0),
    .scan_out               ()
  );

  // One row: its tag, then eight elements from six cycles on. The tag marks
  // cell 3 as holding no factor, so the row reads zeros.
  task automatic send_packet();
    @(negedge clk);
    east_tag_valid = 1'b1;
    east_tag = 16'h4003;
    @(negedge clk);
    east_tag_valid = 1'b0;
    repeat (5) @(negedge clk);
    for (int element = 0; element < 8; element++) begin
      east_data_valid = 1'b1;
      east_data = {20'(element * 4096), 20'(-element * 2048)};
      @(negedge clk);
    end
    east_data_valid = 1'b0;
    east_data = '0;
  endtask
`else
  logic        snapshot_valid = 1'b0;
  logic [63:0] snapshot_data = '0;
  logic        snapshot_first = 1'b0;
  logic        snapshot_last = 1'b0;
  logic        snapshot_ready;
  logic        result_valid;
  logic        result_last;
  logic [2:0]  controls;

  baffin_doa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_ready(snapshot_ready),
    .snapshot_data (snapshot_data),
    .snapshot_first(snapshot_first),
    .snapshot_last (snapshot_last),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .result_data   (),
    .result_last   (result_last),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  assign controls = {result_last, result_valid, snapshot_ready};

  // One snapshot of cell 5: header and four data beats
  task automatic send_packet();
    for (int beat = 0; beat < 5; beat++) begin
      @(negedge clk);
      snapshot_valid = 1'b1;
      snapshot_first = beat == 0;
      snapshot_last = beat == 4;
      snapshot_data = beat == 0 ? 64'h1005_0000_0000_0000 : {4{16'(beat * 1000)}};
      @(posedge clk);
      for (int wait_cycles = 0; snapshot_ready !== 1'b1 && wait_cycles < 100; wait_cycles++) begin
        @(posedge clk);
      end
      if (snapshot_ready !== 1'b1) begin
        $display("beat %0d not taken in 100 cycles", beat);
        refused_beats++;
      end
    end
    @(negedge clk);
    snapshot_valid = 1'b0;
    snapshot_first = 1'b0;
    snapshot_last = 1'b0;
    snapshot_data = '0;
  endtask
`endif

  // Every control output is checked at each falling edge once the reset has
  // been applied for its minimum time.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if (|controls === 1'b1) begin
        active_cycles++;
      end
      if ($isunknown(controls)) begin
        if (unknown_cycles < 10) begin
          $display("X on the control outputs at %0t: %b", $time, controls);
        end
        unknown_cycles++;
      end
    end
  end

  initial begin
    #100000;
    $error("FAIL: watchdog at %0t", $time);
    $finish;
  end

  initial begin
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    send_packet();
    repeat (TAIL_CYCLES) @(negedge clk);

    if (unknown_cycles != 0) begin
      $error("FAIL: X on the control outputs in %0d of %0d cycles", unknown_cycles, checked_cycles);
    end else if (refused_beats != 0) begin
      $error("FAIL: %0d beats of the packet not taken", refused_beats);
    end else if (active_cycles == 0) begin
      $error("FAIL: no control output rose in %0d cycles", checked_cycles);
    end else begin
      $display("PASS: no X on the control outputs in %0d cycles, %0d of them with one high", checked_cycles,
               active_cycles);
    end
    $finish;
  end

endmodule
