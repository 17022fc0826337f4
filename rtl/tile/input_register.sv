// Register loaded through its own clock gate, without reset
module input_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic load_clk;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .test_mode(test_mode),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    q <= d;
  end

endmodule
