// Rotation tile of Baffin-DOA. A row tag from the west (A-block row) or from
// the east (B-block row) starts the row's factor reads, and the row's residual
// elements then pass one per cycle through the operand stage, unit A and its
// compensation, units B and C and their compensation, and the write-back,
// which writes the new factor words and sends the residual on to the next row.
// The residual is padded so that each element leaves ROW_DELAY - 1 cycles
// after it arrived.
module rot_tile
  import baffin_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                tile_index,

  input  logic                      eastward_in_tag_valid,
  input  logic [TAG_BITS-1:0]       eastward_in_tag,
  input  logic                      eastward_in_data_valid,
  input  logic [RESIDUAL_BITS-1:0]  eastward_in_data,
  output logic                      eastward_out_tag_valid,
  output logic [TAG_BITS-1:0]       eastward_out_tag,
  output logic                      eastward_out_data_valid,
  output logic [RESIDUAL_BITS-1:0]  eastward_out_data,

  input  logic                      westward_in_tag_valid,
  input  logic [TAG_BITS-1:0]       westward_in_tag,
  input  logic                      westward_in_data_valid,
  input  logic [RESIDUAL_BITS-1:0]  westward_in_data,
  output logic                      westward_out_tag_valid,
  output logic [TAG_BITS-1:0]       westward_out_tag,
  output logic                      westward_out_data_valid,
  output logic [RESIDUAL_BITS-1:0]  westward_out_data,

  output logic                      factor_request,
  output logic                      factor_write,
  output logic                      factor_readout,
  output logic [SLOT_BITS-1:0]      factor_slot,
  output logic [2:0]                factor_word,
  output logic [FACTOR_ADDRESS_BITS-1:0] factor_address,
  output logic [63:0]               factor_write_data,
  input  logic [63:0]               factor_read_data,

  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  localparam int WIDE = WORD_BITS + GUARD_BITS;

  // Scan chains are stitched by the flow and stay open in RTL
  assign scan_out = '0;

  // Input registers
  logic                     east_tag_valid_q;
  logic [TAG_BITS-1:0]      east_tag_q;
  logic                     east_data_valid_q;
  logic [RESIDUAL_BITS-1:0] east_data_q;
  logic                     west_tag_valid_q;
  logic [TAG_BITS-1:0]      west_tag_q;
  logic                     west_data_valid_q [3];
  logic [RESIDUAL_BITS-1:0] west_data_q [3];
  logic [63:0]              read_data_q;
  logic                     read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_tag_valid_q     <= 1'b0;
      east_data_valid_q    <= 1'b0;
      west_tag_valid_q     <= 1'b0;
      west_data_valid_q[0] <= 1'b0;
    end else begin
      east_tag_valid_q     <= eastward_in_tag_valid;
      east_data_valid_q    <= eastward_in_data_valid;
      west_tag_valid_q     <= westward_in_tag_valid;
      west_data_valid_q[0] <= westward_in_data_valid;
    end
  end

  input_register #(.WIDTH(TAG_BITS)) u_east_tag (
    .clk(clk), .test_mode(test_mode), .load(eastward_in_tag_valid), .d(eastward_in_tag), .q(east_tag_q)
  );

  input_register #(.WIDTH(RESIDUAL_BITS)) u_east_data (
    .clk(clk), .test_mode(test_mode), .load(eastward_in_data_valid), .d(eastward_in_data), .q(east_data_q)
  );

  input_register #(.WIDTH(TAG_BITS)) u_west_tag (
    .clk(clk), .test_mode(test_mode), .load(westward_in_tag_valid), .d(westward_in_tag), .q(west_tag_q)
  );

  input_register #(.WIDTH(RESIDUAL_BITS)) u_west_data (
    .clk(clk), .test_mode(test_mode), .load(westward_in_data_valid), .d(westward_in_data), .q(west_data_q[0])
  );

  input_register #(.WIDTH(64)) u_read_data (
    .clk(clk), .test_mode(test_mode), .load(read_capture), .d(factor_read_data), .q(read_data_q)
  );

  // Westward realignment of the residual by 0, 2, 0 or 1 cycles
  logic [1:0]               west_delay;

  assign west_delay = tile_index[0] ? (tile_index[1] ? 2'd1 : 2'd2) : 2'd0;

  for (genvar i = 1; i < 3; i++) begin : g_west_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        west_data_valid_q[i] <= 1'b0;
      end else begin
        west_data_valid_q[i] <= west_data_valid_q[i-1];
      end
    end

    input_register #(.WIDTH(RESIDUAL_BITS)) u_data (
      .clk(clk), .test_mode(test_mode), .load(west_data_valid_q[i-1]), .d(west_data_q[i-1]), .q(west_data_q[i])
    );
  end

  // Sequencer
  logic [TAG_BITS-1:0] row_tag [2];
  logic                write_go;
  logic                write_row;
  logic [2:0]          write_word;
  logic [3:0]          elements_a;
  logic [3:0]          elements_b;
  logic [2:0]          first_word_b;
  logic                op_valid;
  logic                op_boundary;
  logic                op_row;
  logic [3:0]          op_source;
  logic [RESIDUAL_BITS-1:0] op_residual;
  logic                op_half;
  logic                op_first;
  logic [2:0]          op_exponent;
  logic                word_load;

  assign row_tag[0] = east_tag_q;
  assign row_tag[1] = west_tag_q;

  tile_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .tile_index            (tile_index),
    .west_delay            (west_delay),
    .tag_valid             ({west_tag_valid_q, east_tag_valid_q}),
    .tag                   (row_tag),
    .write_go              (write_go),
    .write_row             (write_row),
    .write_word            (write_word),
    .elements_a            (elements_a),
    .elements_b            (elements_b),
    .first_word_b          (first_word_b),
    .op_valid_q            (op_valid),
    .op_boundary_q         (op_boundary),
    .op_row_q              (op_row),
    .op_source_q           (op_source),
    .op_half_q             (op_half),
    .op_first_q            (op_first),
    .op_exponent_q         (op_exponent),
    .read_capture_q        (read_capture),
    .word_load_q           (word_load),
    .eastward_out_tag_valid(eastward_out_tag_valid),
    .eastward_out_tag      (eastward_out_tag),
    .westward_out_tag_valid(westward_out_tag_valid),
    .westward_out_tag      (westward_out_tag),
    .factor_request        (factor_request),
    .factor_write          (factor_write),
    .factor_readout        (factor_readout),
    .factor_slot           (factor_slot),
    .factor_word           (factor_word),
    .factor_address        (factor_address)
  );

  // Operand stage
  logic                     operand_clk;
  logic                     scaled_valid;
  logic [RESIDUAL_BITS-1:0] scaled;

  unit_clock #(.DEPTH(2)) u_operand_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(op_valid | word_load), .unit_clk(operand_clk)
  );

  operand_stage u_operand (
    .clk        (operand_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .word_load  (word_load),
    .read_word  (read_data_q),
    .op_valid   (op_valid),
    .op_boundary(op_boundary),
    .op_half    (op_half),
    .op_first   (op_first),
    .op_exponent(op_exponent),
    .valid_q    (scaled_valid),
    .scaled_q   (scaled)
  );

  // Scaled element alongside unit A and its compensation
  logic                     scaled_clk;
  logic                     factor_valid;
  logic [RESIDUAL_BITS-1:0] factor;

  unit_clock #(.DEPTH(MICRO_ROTATIONS + 1)) u_scaled_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(scaled_valid), .unit_clk(scaled_clk)
  );

  pipeline_delay #(
    .WIDTH(RESIDUAL_BITS),
    .DEPTH(MICRO_ROTATIONS + 1)
  ) u_scaled_delay (
    .clk      (scaled_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .valid_in (scaled_valid),
    .data_in  (scaled),
    .valid_q  (factor_valid),
    .data_q   (factor)
  );

  // Residual of the operation, selected by a registered one-hot source
  assign op_residual = ({RESIDUAL_BITS{op_source[0]}} & east_data_q)
                     | ({RESIDUAL_BITS{op_source[1]}} & west_data_q[0])
                     | ({RESIDUAL_BITS{op_source[2]}} & west_data_q[1])
                     | ({RESIDUAL_BITS{op_source[3]}} & west_data_q[2]);

  // Unit A with its quadrant pre-rotation
  logic                        unit_a_clk;
  logic                        entry_a_valid;
  logic                        entry_a_boundary;
  logic                        entry_a_row;
  logic signed [WORD_BITS-1:0] entry_a_real;
  logic signed [WORD_BITS-1:0] entry_a_imaginary;
  logic                        entry_a_direction;
  logic                        rotated_valid;
  logic                        rotated_boundary;
  logic                        rotated_row;
  logic signed [WORD_BITS-1:0] rotated_real;
  logic signed [WORD_BITS-1:0] rotated_imaginary;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MICRO_ROTATIONS-1:0]  unused_directions_a;
  /* verilator lint_on UNUSEDSIGNAL */

  unit_clock #(.DEPTH(MICRO_ROTATIONS + 1)) u_unit_a_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(op_valid), .unit_clk(unit_a_clk)
  );

  prerotation_stage u_prerotation (
    .clk        (unit_a_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .op_valid   (op_valid),
    .op_boundary(op_boundary),
    .op_row     (op_row),
    .residual   (op_residual),
    .valid_q    (entry_a_valid),
    .boundary_q (entry_a_boundary),
    .row_q      (entry_a_row),
    .a_q        (entry_a_real),
    .b_q        (entry_a_imaginary),
    .direction_q(entry_a_direction)
  );

  cordic_unit #(.STEERS(1'b1)) u_unit_a (
    .clk              (unit_a_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .entry_valid      (entry_a_valid),
    .entry_boundary   (entry_a_boundary),
    .entry_row        (entry_a_row),
    .entry_a          (entry_a_real),
    .entry_b          (entry_a_imaginary),
    .entry_direction  (entry_a_direction),
    .follow_directions('0),
    .directions       (unused_directions_a),
    .valid_q          (rotated_valid),
    .boundary_q       (rotated_boundary),
    .row_q            (rotated_row),
    .a_q              (rotated_real),
    .b_q              (rotated_imaginary)
  );

  // Compensation after unit A
  logic                     compensate_a_clk;
  logic                     sample_valid;
  logic                     sample_boundary;
  logic                     sample_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WIDE-1:0]        sample;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     sample_direction;

  unit_clock #(.DEPTH(2)) u_compensate_a_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(rotated_valid), .unit_clk(compensate_a_clk)
  );

  gain_compensation #(.WORDS(2), .STEERS(1'b1)) u_compensate_a (
    .clk          (compensate_a_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .valid_in     (rotated_valid),
    .boundary_in  (rotated_boundary),
    .row_in       (rotated_row),
    .value_in     ({rotated_imaginary, rotated_real}),
    .valid_q      (sample_valid),
    .boundary_q   (sample_boundary),
    .row_q        (sample_row),
    .compensated_q(sample),
    .direction_q  (sample_direction)
  );

  // Units B and C
  logic                        unit_b_clk;
  logic                        unit_c_clk;
  logic [MICRO_ROTATIONS-1:0]  directions_b;
  logic                        real_valid;
  logic                        real_boundary;
  logic                        real_row;
  logic signed [WORD_BITS-1:0] real_a;
  logic signed [WORD_BITS-1:0] real_b;
  logic signed [WORD_BITS-1:0] imaginary_a;
  logic signed [WORD_BITS-1:0] imaginary_b;
  logic                        internal_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [MICRO_ROTATIONS-1:0]  unused_directions_c;
  logic                        unused_boundary_c;
  logic                        unused_row_c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        imaginary_valid;

  assign internal_valid = sample_valid && !sample_boundary;

  unit_clock #(.DEPTH(MICRO_ROTATIONS)) u_unit_b_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(sample_valid), .unit_clk(unit_b_clk)
  );

  unit_clock #(.DEPTH(MICRO_ROTATIONS)) u_unit_c_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(internal_valid), .unit_clk(unit_c_clk)
  );

  cordic_unit #(.STEERS(1'b1)) u_unit_b (
    .clk              (unit_b_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .entry_valid      (sample_valid),
    .entry_boundary   (sample_boundary),
    .entry_row        (sample_row),
    .entry_a          (factor[WORD_BITS-1:0]),
    .entry_b          (sample[WIDE-1:GUARD_BITS]),
    .entry_direction  (sample_direction),
    .follow_directions('0),
    .directions       (directions_b),
    .valid_q          (real_valid),
    .boundary_q       (real_boundary),
    .row_q            (real_row),
    .a_q              (real_a),
    .b_q              (real_b)
  );

  cordic_unit #(.STEERS(1'b0)) u_unit_c (
    .clk              (unit_c_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .entry_valid      (internal_valid),
    .entry_boundary   (1'b0),
    .entry_row        (sample_row),
    .entry_a          (factor[RESIDUAL_BITS-1:WORD_BITS]),
    .entry_b          (sample[2*WIDE-1:WIDE+GUARD_BITS]),
    .entry_direction  (1'b0),
    .follow_directions(directions_b),
    .directions       (unused_directions_c),
    .valid_q          (imaginary_valid),
    .boundary_q       (unused_boundary_c),
    .row_q            (unused_row_c),
    .a_q              (imaginary_a),
    .b_q              (imaginary_b)
  );

  // Compensation after units B and C
  logic              compensate_bc_clk;
  logic              result_valid;
  logic              result_boundary;
  logic              result_row;
  logic [4*WIDE-1:0] result;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              unused_direction_bc;
  /* verilator lint_on UNUSEDSIGNAL */

  unit_clock #(.DEPTH(2)) u_compensate_bc_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(real_valid), .unit_clk(compensate_bc_clk)
  );

  gain_compensation #(.WORDS(4)) u_compensate_bc (
    .clk          (compensate_bc_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .valid_in     (real_valid),
    .boundary_in  (real_boundary),
    .row_in       (real_row),
    .value_in     ({imaginary_b, imaginary_a, real_b, real_a}),
    .valid_q      (result_valid),
    .boundary_q   (result_boundary),
    .row_q        (result_row),
    .compensated_q(result),
    .direction_q  (unused_direction_bc)
  );

  // Write-back
  logic                     write_back_clk;
  logic                     residual_valid;
  logic [RESIDUAL_BITS-1:0] residual;

  unit_clock #(.DEPTH(1)) u_write_back_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(result_valid), .unit_clk(write_back_clk)
  );

  write_back u_write_back (
    .clk               (write_back_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .elements_a        (elements_a),
    .elements_b        (elements_b),
    .first_word_b      (first_word_b),
    .valid             (result_valid),
    .boundary          (result_boundary),
    .row               (result_row),
    .real_element      (result[0*WIDE +: WIDE]),
    .real_residual     (result[1*WIDE +: WIDE]),
    .imaginary_element (result[2*WIDE +: WIDE]),
    .imaginary_residual(result[3*WIDE +: WIDE]),
    .write_go          (write_go),
    .write_row         (write_row),
    .write_word        (write_word),
    .write_data_q      (factor_write_data),
    .residual_valid    (residual_valid),
    .residual          (residual)
  );

  // Padding of the residual to the row delay
  localparam int PADDING = ENGINE_LATENCY - 2 * MICRO_ROTATIONS - 5;

  logic                     padding_clk;
  logic                     outgoing_valid;
  logic                     outgoing_row;
  logic [RESIDUAL_BITS-1:0] outgoing;

  unit_clock #(.DEPTH(PADDING)) u_padding_clock (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .start(residual_valid), .unit_clk(padding_clk)
  );

  pipeline_delay #(
    .WIDTH(RESIDUAL_BITS + 1),
    .DEPTH(PADDING)
  ) u_padding (
    .clk      (padding_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .valid_in (residual_valid),
    .data_in  ({result_row, residual}),
    .valid_q  (outgoing_valid),
    .data_q   ({outgoing_row, outgoing})
  );

  // Output registers
  logic east_data_clk;
  logic west_data_clk;

  clock_gate u_east_data_gate (
    .clk(clk), .enable(outgoing_valid && !outgoing_row), .test_mode(test_mode), .gated_clk(east_data_clk)
  );

  clock_gate u_west_data_gate (
    .clk(clk), .enable(outgoing_valid && outgoing_row), .test_mode(test_mode), .gated_clk(west_data_clk)
  );

  always_ff @(posedge east_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      eastward_out_data <= '0;
    end else begin
      eastward_out_data <= outgoing;
    end
  end

  always_ff @(posedge west_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      westward_out_data <= '0;
    end else begin
      westward_out_data <= outgoing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eastward_out_data_valid <= 1'b0;
      westward_out_data_valid <= 1'b0;
    end else begin
      eastward_out_data_valid <= outgoing_valid && !outgoing_row;
      westward_out_data_valid <= outgoing_valid && outgoing_row;
    end
  end

  // Checks are off in scan test and until the reset that follows it, since
  // test mode opens every clock gate and the functional state is free
  logic scan_seen;
  logic checks_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seen <= 1'b0;
    end else begin
      scan_seen <= scan_seen | test_mode;
    end
  end

  assign checks_off = !rst_n || test_mode || scan_seen;

  // Sampled at the clock, so that a random start state before the first
  // reset edge is not judged
  always @(posedge clk) begin
    if (!checks_off) begin
      assert (!op_valid || (op_row ? west_data_valid_q[west_delay] : east_data_valid_q))
        else $error("operation without its residual element");
      assert (!(east_data_valid_q && west_data_valid_q[west_delay]))
        else $error("residual elements of both rows in one cycle");
      assert (factor_valid == sample_valid)
        else $error("scaled element out of step with unit A");
      assert (imaginary_valid == (real_valid && !real_boundary))
        else $error("unit C out of step with unit B");
    end
  end

endmodule
