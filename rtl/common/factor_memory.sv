// Factor memory of one tile, 512x64, with the read capture register at its pins
module factor_memory (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        select;
  logic        read_pending;
  logic        capture_clk;
  logic [63:0] macro_data;

  // Deselect in idle cycles and in scan test
  assign select = request & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (select),
    .A_WEN      (request & write),
    .A_REN      (request & ~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Capture
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
  end

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_pending),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

  deselected_in_test : assert property (@(posedge clk) test_mode |-> !select);

endmodule
