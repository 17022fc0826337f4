// Quadrant pre-rotation at the entry of unit A, with the direction of its first stage
module prerotation_stage
  import baffin_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        op_valid,
  input  logic                        op_boundary,
  input  logic                        op_row,
  input  logic [RESIDUAL_BITS-1:0]    residual,

  output logic                        valid_q,
  output logic                        boundary_q,
  output logic                        row_q,
  output logic signed [WORD_BITS-1:0] a_q,
  output logic signed [WORD_BITS-1:0] b_q,
  output logic                        direction_q
);

  logic stage_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (op_valid),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  logic signed [WORD_BITS-1:0] real_part;
  logic signed [WORD_BITS-1:0] imaginary_part;
  logic                        negate;
  logic [1:0]                  flipped_q;
  logic [1:0]                  stored_q;
  logic                        negated_sign;
  logic                        vectoring_direction;

  assign real_part      = residual[WORD_BITS-1:0];
  assign imaginary_part = residual[RESIDUAL_BITS-1:WORD_BITS];

  // The boundary decides, the row's internal operations follow it
  assign negate = op_boundary ? real_part[WORD_BITS-1] : flipped_q[op_row];

  // Sign of the pre-rotated b without waiting for the negation's carry
  assign negated_sign = (imaginary_part == {1'b1, {(WORD_BITS - 1){1'b0}}})
                      || (!imaginary_part[WORD_BITS-1] && (imaginary_part != '0));
  assign vectoring_direction = !(negate ? negated_sign : imaginary_part[WORD_BITS-1]);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      flipped_q   <= '0;
      stored_q    <= '0;
      direction_q <= 1'b0;
    end else begin
      direction_q <= op_boundary ? vectoring_direction : stored_q[op_row];
      if (op_boundary) begin
        flipped_q[op_row] <= real_part[WORD_BITS-1];
        stored_q[op_row]  <= vectoring_direction;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    a_q <= negate ? -real_part : real_part;
    b_q <= negate ? -imaginary_part : imaginary_part;
  end

  // Operation control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      boundary_q <= 1'b0;
      row_q      <= 1'b0;
    end else begin
      valid_q    <= op_valid;
      boundary_q <= op_boundary;
      row_q      <= op_row;
    end
  end

endmodule
