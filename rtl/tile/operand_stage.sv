// Operand stage: the factor word register, then unpacking and the shift of
// the forgetting factor in one pipeline stage and its subtraction in the
// next. Each element of a word is taken in its own cycle, the lower half
// first.
module operand_stage
  import baffin_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     word_load,
  input  logic [63:0]              read_word,

  input  logic                     op_valid,
  input  logic                     op_boundary,
  input  logic                     op_half,
  input  logic                     op_first,
  input  logic [2:0]               op_exponent,

  output logic                     valid_q,
  output logic [RESIDUAL_BITS-1:0] scaled_q
);

  logic word_clk;
  logic unpack_clk;
  logic scale_clk;
  logic unpacked_valid_q;

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_load),
    .test_mode(test_mode),
    .gated_clk(word_clk)
  );

  clock_gate u_unpack_gate (
    .clk      (clk),
    .enable   (op_valid),
    .test_mode(test_mode),
    .gated_clk(unpack_clk)
  );

  clock_gate u_scale_gate (
    .clk      (clk),
    .enable   (unpacked_valid_q),
    .test_mode(test_mode),
    .gated_clk(scale_clk)
  );

  // Factor word
  logic [63:0] word_q;

  always_ff @(posedge word_clk) begin
    word_q <= read_word;
  end

  // Unpack, zero on the cell's first update
  logic [31:0]                 element;
  logic signed [WORD_BITS-1:0] real_part;
  logic signed [WORD_BITS-1:0] imaginary_part;
  logic signed [WORD_BITS-1:0] real_q;
  logic signed [WORD_BITS-1:0] imaginary_q;
  logic signed [WORD_BITS-1:0] real_shifted_q;
  logic signed [WORD_BITS-1:0] imaginary_shifted_q;

  assign element = op_half ? word_q[63:32] : word_q[31:0];

  always_comb begin
    if (op_first) begin
      real_part      = '0;
      imaginary_part = '0;
    end else if (op_boundary) begin
      real_part      = element[WORD_BITS-1:0];
      imaginary_part = '0;
    end else begin
      real_part      = {{(WORD_BITS - 19){element[15]}}, element[15:0], 3'b000};
      imaginary_part = {{(WORD_BITS - 19){element[31]}}, element[31:16], 3'b000};
    end
  end

  // Forgetting factor, r - (r >>> k) with k = 4 to 10
  always_ff @(posedge unpack_clk) begin
    real_q              <= real_part;
    imaginary_q         <= imaginary_part;
    real_shifted_q      <= (real_part >>> 4) >>> op_exponent;
    imaginary_shifted_q <= (imaginary_part >>> 4) >>> op_exponent;
  end

  always_ff @(posedge scale_clk) begin
    scaled_q <= {imaginary_q - imaginary_shifted_q, real_q - real_shifted_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpacked_valid_q <= 1'b0;
      valid_q          <= 1'b0;
    end else begin
      unpacked_valid_q <= op_valid;
      valid_q          <= unpacked_valid_q;
    end
  end

endmodule
