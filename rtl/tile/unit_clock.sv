// Coarse clock gate of a datapath unit
module unit_clock #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic start,
  output logic unit_clk
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // The gate stays open for DEPTH cycles after the last operation enters,
  // which lets every valid bit inside the unit drain to zero before it closes.
  logic [COUNT_BITS-1:0] remaining_q;
  logic                  busy_q;
  logic [COUNT_BITS-1:0] remaining_next;

  assign remaining_next = remaining_q - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining_q <= '0;
      busy_q      <= 1'b0;
    end else if (start) begin
      remaining_q <= COUNT_BITS'(DEPTH);
      busy_q      <= 1'b1;
    end else if (busy_q) begin
      remaining_q <= remaining_next;
      busy_q      <= remaining_next != '0;
    end
  end

  // The gate is also open during reset, so that the registers behind it see
  // a clock edge with rst_n low even where the reset has no falling edge.
  clock_gate u_gate (
    .clk      (clk),
    .enable   (start | busy_q | !rst_n),
    .test_mode(test_mode),
    .gated_clk(unit_clk)
  );

endmodule
