// CORDIC unit of MICRO_ROTATIONS stages, one micro-rotation per stage.
// A steering unit (A and B) vectors on a row's boundary operation, keeps the
// direction of every stage for the A-block row and the B-block row, and
// rotates the row's internal operations with them. The first stage's
// direction comes registered with the entry operands. A following unit (C)
// is idle on boundary operations and takes its directions from unit B.
module cordic_unit
  import baffin_pkg::*;
#(
  parameter bit STEERS = 1'b1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        entry_valid,
  input  logic                        entry_boundary,
  input  logic                        entry_row,
  input  logic signed [WORD_BITS-1:0] entry_a,
  input  logic signed [WORD_BITS-1:0] entry_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        entry_direction,
  input  logic [MICRO_ROTATIONS-1:0]  follow_directions,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [MICRO_ROTATIONS-1:0]  directions,
  output logic                        valid_q,
  output logic                        boundary_q,
  output logic                        row_q,
  output logic signed [WORD_BITS-1:0] a_q,
  output logic signed [WORD_BITS-1:0] b_q
);

  localparam int N = MICRO_ROTATIONS;

  logic signed [WORD_BITS-1:0] a_stage [N+1];
  logic signed [WORD_BITS-1:0] b_stage [N+1];
  logic [N:0]                  valid_stage;
  logic [N:0]                  boundary_stage;
  logic [N:0]                  row_stage;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N-1:0]                next_direction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_stage[0]        = entry_a;
  assign b_stage[0]        = entry_b;
  assign valid_stage[0]    = entry_valid;
  assign boundary_stage[0] = entry_boundary;
  assign row_stage[0]      = entry_row;

  // Operation control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[N:1]    <= '0;
      boundary_stage[N:1] <= '0;
      row_stage[N:1]      <= '0;
    end else begin
      valid_stage[N:1]    <= valid_stage[N-1:0];
      boundary_stage[N:1] <= boundary_stage[N-1:0];
      row_stage[N:1]      <= row_stage[N-1:0];
    end
  end

  // Directions of the stages
  if (STEERS) begin : g_steer
    assign directions = {next_direction[N-2:0], entry_direction};
  end else begin : g_follow
    assign directions = follow_directions;
  end

  // Stages
  for (genvar i = 0; i < N; i++) begin : g_stage
    cordic_stage #(
      .SHIFT (i),
      .STEERS(STEERS && (i < N - 1))
    ) u_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .load            (valid_stage[i]),
      .a               (a_stage[i]),
      .b               (b_stage[i]),
      .direction       (directions[i]),
      .boundary        (boundary_stage[i]),
      .row             (row_stage[i]),
      .a_q             (a_stage[i+1]),
      .b_q             (b_stage[i+1]),
      .next_direction_q(next_direction[i])
    );
  end

  assign valid_q    = valid_stage[N];
  assign boundary_q = boundary_stage[N];
  assign row_q      = row_stage[N];
  assign a_q        = a_stage[N];
  assign b_q        = b_stage[N];

endmodule
