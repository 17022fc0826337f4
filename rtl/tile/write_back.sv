// Write-back: rounding and saturation of the new elements, packing of the
// factor words and the residual for the next row. Two elements share a word,
// and a word is written in the cycle after its second element, or after the
// row's last element with its upper half zero.
module write_back
  import baffin_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic [3:0]                         elements_a,
  input  logic [3:0]                         elements_b,
  input  logic [2:0]                         first_word_b,

  input  logic                               valid,
  input  logic                               boundary,
  input  logic                               row,
  input  logic [WORD_BITS+GUARD_BITS-1:0]    real_element,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS+GUARD_BITS-1:0]    real_residual,
  input  logic [WORD_BITS+GUARD_BITS-1:0]    imaginary_element,
  input  logic [WORD_BITS+GUARD_BITS-1:0]    imaginary_residual,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                               write_go,
  output logic                               write_row,
  output logic [2:0]                         write_word,
  output logic [63:0]                        write_data_q,

  output logic                               residual_valid,
  output logic [RESIDUAL_BITS-1:0]           residual
);

  localparam int WIDE = WORD_BITS + GUARD_BITS;

  // Element position in the row
  logic [2:0] next_index_q;
  logic [2:0] index;
  logic       upper_half;
  logic       last;
  logic [2:0] word;

  assign index      = boundary ? 3'd0 : next_index_q;
  assign upper_half = index[0];
  assign last       = ({1'b0, index} == (row ? elements_b : elements_a) - 4'd1);
  assign word       = (row ? first_word_b : 3'd0) + {1'b0, index[2:1]};

  // Rounding and saturation
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [WIDE:0]          diagonal_sum;
  logic signed [WIDE:0]          real_sum;
  logic signed [WIDE:0]          imaginary_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDE-3:0]        diagonal_rounded;
  logic signed [WIDE-6:0]        real_rounded;
  logic signed [WIDE-6:0]        imaginary_rounded;
  logic [WORD_BITS-1:0]          diagonal;
  logic [15:0]                   real_part;
  logic [15:0]                   imaginary_part;
  logic [31:0]                   element;

  function automatic logic [15:0] saturate_part(input logic signed [WIDE-6:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign diagonal_sum     = $signed({real_element[WIDE-1], real_element}) + (WIDE+1)'(4);
  assign real_sum         = $signed({real_element[WIDE-1], real_element}) + (WIDE+1)'(32);
  assign imaginary_sum    = $signed({imaginary_element[WIDE-1], imaginary_element}) + (WIDE+1)'(32);
  assign diagonal_rounded = diagonal_sum[WIDE:3];
  assign real_rounded     = real_sum[WIDE:6];
  assign imaginary_rounded = imaginary_sum[WIDE:6];

  always_comb begin
    if (diagonal_rounded[WIDE-3]) begin
      diagonal = '0;
    end else if (diagonal_rounded[WIDE-3:WORD_BITS-1] != '0) begin
      diagonal = {1'b0, {(WORD_BITS - 1){1'b1}}};
    end else begin
      diagonal = diagonal_rounded[WORD_BITS-1:0];
    end
  end

  assign real_part      = saturate_part(real_rounded);
  assign imaginary_part = saturate_part(imaginary_rounded);
  assign element        = boundary ? {{(32 - WORD_BITS){1'b0}}, diagonal} : {imaginary_part, real_part};

  // Word packing
  logic lower_clk;
  logic upper_clk;
  logic pending_q;
  logic pending_row_q;
  logic [2:0] pending_word_q;

  clock_gate u_lower_gate (
    .clk      (clk),
    .enable   (valid && !upper_half),
    .test_mode(test_mode),
    .gated_clk(lower_clk)
  );

  clock_gate u_upper_gate (
    .clk      (clk),
    .enable   (valid),
    .test_mode(test_mode),
    .gated_clk(upper_clk)
  );

  logic [31:0] lower_q;
  logic [31:0] upper_q;

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_q <= '0;
    end else begin
      lower_q <= element;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_q <= '0;
    end else begin
      upper_q <= upper_half ? element : 32'd0;
    end
  end

  assign write_data_q = {upper_q, lower_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index_q   <= '0;
      pending_q      <= 1'b0;
      pending_row_q  <= 1'b0;
      pending_word_q <= '0;
    end else begin
      if (valid) begin
        next_index_q <= index + 3'd1;
      end
      pending_q      <= valid && !upper_half && last;
      pending_row_q  <= row;
      pending_word_q <= word;
    end
  end

  assign write_go   = (valid && upper_half) || pending_q;
  assign write_row  = pending_q ? pending_row_q : row;
  assign write_word = pending_q ? pending_word_q : word;

  // Residual for the next row
  assign residual_valid = valid && !boundary;
  assign residual       = {imaginary_residual[WIDE-1:GUARD_BITS], real_residual[WIDE-1:GUARD_BITS]};

endmodule
