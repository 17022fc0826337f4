// One CORDIC micro-rotation with its output register
module cordic_stage
  import baffin_pkg::*;
#(
  parameter int SHIFT  = 0,
  parameter bit STEERS = 1'b1
) (
  input  logic                        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        load,
  input  logic signed [WORD_BITS-1:0] a,
  input  logic signed [WORD_BITS-1:0] b,
  input  logic                        direction,
  input  logic                        boundary,
  input  logic                        row,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [WORD_BITS-1:0] a_q,
  output logic signed [WORD_BITS-1:0] b_q,
  output logic                        next_direction_q
);

  logic stage_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  // Add or subtract, steered by the registered direction
  logic signed [WORD_BITS-1:0] a_shifted;
  logic signed [WORD_BITS-1:0] b_shifted;
  logic signed [WORD_BITS-1:0] a_next;
  logic signed [WORD_BITS-1:0] b_next;

  assign a_shifted = a >>> SHIFT;
  assign b_shifted = b >>> SHIFT;
  assign a_next = a + (b_shifted ^ {WORD_BITS{!direction}}) + WORD_BITS'(!direction);
  assign b_next = b + (a_shifted ^ {WORD_BITS{direction}}) + WORD_BITS'(direction);

  always_ff @(posedge stage_clk) begin
    a_q <= a_next;
    b_q <= b_next;
  end

  // Direction of the next stage
  if (STEERS) begin : g_steer
    logic [1:0] stored_q;
    logic       vectoring_direction;

    assign vectoring_direction = !b_next[WORD_BITS-1];

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_q         <= '0;
        next_direction_q <= 1'b0;
      end else begin
        next_direction_q <= boundary ? vectoring_direction : stored_q[row];
        if (boundary) begin
          stored_q[row] <= vectoring_direction;
        end
      end
    end
  end else begin : g_follow
    assign next_direction_q = 1'b0;
  end

endmodule
