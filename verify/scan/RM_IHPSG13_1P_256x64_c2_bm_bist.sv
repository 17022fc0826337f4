// Monitor in place of the 256x64 memory: every clock edge counts, and a select fails the run
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

  initial begin
    scan_shift_pkg::memories = scan_shift_pkg::memories + 1;
  end

  always @(posedge A_CLK) begin
    scan_shift_pkg::memory_edges = scan_shift_pkg::memory_edges + 1;
    if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) begin
      scan_shift_pkg::memory_selects = scan_shift_pkg::memory_selects + 1;
      if (scan_shift_pkg::memory_selects <= 10) begin
        $display("ERROR: %m selected in scan shift at %0t (A_MEN %b)", $time, A_MEN);
      end
    end
  end

endmodule
