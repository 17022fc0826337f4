// Gain compensation c(v) of WORDS words in two pipeline stages. With STEERS
// set, the sign of the first compensated word also gives the registered
// direction of the next unit's first stage.
module gain_compensation
  import baffin_pkg::*;
#(
  parameter int WORDS  = 2,
  parameter bit STEERS = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       valid_in,
  input  logic                       boundary_in,
  input  logic                       row_in,
  input  logic [WORDS*WORD_BITS-1:0] value_in,

  output logic                       valid_q,
  output logic                       boundary_q,
  output logic                       row_q,
  output logic [WORDS*(WORD_BITS+GUARD_BITS)-1:0] compensated_q,
  output logic                       direction_q
);

  localparam int WIDE = WORD_BITS + GUARD_BITS;
  localparam int TAIL = 12;

  logic first_clk;
  logic second_clk;
  logic valid_first_q;
  logic boundary_first_q;
  logic row_first_q;

  clock_gate u_first_gate (
    .clk      (clk),
    .enable   (valid_in),
    .test_mode(test_mode),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk      (clk),
    .enable   (valid_first_q),
    .test_mode(test_mode),
    .gated_clk(second_clk)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic first_sign;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic signed [WIDE-1:0] u;
    logic signed [WIDE-1:0] head;
    logic signed [TAIL-1:0] tail;
    logic signed [WIDE-1:0] head_q;
    logic signed [TAIL-1:0] tail_q;

    assign u = {value_in[w*WORD_BITS +: WORD_BITS], {GUARD_BITS{1'b0}}};

    // The three smallest terms stay below 2^10 in magnitude
    assign head = (u >>> 1) + (u >>> 3) - (u >>> 6) - (u >>> 9);
    assign tail = TAIL'(-(u >>> 13) - (u >>> 14) + (u >>> 16));

    always_ff @(posedge first_clk) begin
      head_q <= head;
      tail_q <= tail;
    end

    logic signed [WIDE-1:0] sum;

    assign sum = head_q + WIDE'(tail_q);
    if (w == 0) begin : g_sign
      assign first_sign = sum[WIDE-1];
    end

    always_ff @(posedge second_clk) begin
      compensated_q[w*WIDE +: WIDE] <= sum;
    end
  end

  // Direction of the next unit's first stage
  if (STEERS) begin : g_steer
    logic [1:0] stored_q;

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_q    <= '0;
        direction_q <= 1'b0;
      end else begin
        direction_q <= boundary_first_q ? !first_sign : stored_q[row_first_q];
        if (boundary_first_q) begin
          stored_q[row_first_q] <= !first_sign;
        end
      end
    end
  end else begin : g_plain
    assign direction_q = 1'b0;
  end

  // Operation control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first_q    <= 1'b0;
      boundary_first_q <= 1'b0;
      row_first_q      <= 1'b0;
      valid_q          <= 1'b0;
      boundary_q       <= 1'b0;
      row_q            <= 1'b0;
    end else begin
      valid_first_q    <= valid_in;
      boundary_first_q <= boundary_in;
      row_first_q      <= row_in;
      valid_q          <= valid_first_q;
      boundary_q       <= boundary_first_q;
      row_q            <= row_first_q;
    end
  end

endmodule
