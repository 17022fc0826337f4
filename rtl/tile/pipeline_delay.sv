// Gated delay line of DEPTH registers with a valid bit
module pipeline_delay #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_q,
  output logic [WIDTH-1:0] data_q
);

  logic [DEPTH:0] valid_stage;
  logic [WIDTH-1:0] data_stage [DEPTH+1];

  assign valid_stage[0] = valid_in;
  assign data_stage[0]  = data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[DEPTH:1] <= '0;
    end else begin
      valid_stage[DEPTH:1] <= valid_stage[DEPTH-1:0];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic             stage_clk;
    logic [WIDTH-1:0] stage_q;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (valid_stage[i]),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_q <= data_stage[i];
    end

    assign data_stage[i+1] = stage_q;
  end

  assign valid_q = valid_stage[DEPTH];
  assign data_q  = data_stage[DEPTH];

endmodule
