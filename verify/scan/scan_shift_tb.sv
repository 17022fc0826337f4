// Scan shift of a stitched netlist: chain lengths and an intact pattern
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int HEADER_BITS = 32;
  localparam logic [HEADER_BITS-1:0] HEADER = 32'hB5C3_91E7;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20 clk = ~clk;

`ifdef SCAN_SHIFT_TOP
  baffin_doa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot_valid(1'b0),
    .snapshot_ready(),
    .snapshot_data (64'd0),
    .snapshot_first(1'b0),
    .snapshot_last (1'b0),
    .result_valid  (),
    .result_ready  (1'b0),
    .result_data   (),
    .result_last   (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
  localparam int MEMORIES = 6;
`else
  rot_tile dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .tile_index             (2'd0),
    .eastward_in_tag_valid  (1'b0),
    .eastward_in_tag        (16'd0),
    .eastward_in_data_valid (1'b0),
    .eastward_in_data       (40'd0),
    .eastward_out_tag_valid (),
    .eastward_out_tag       (),
    .eastward_out_data_valid(),
    .eastward_out_data      (),
    .westward_in_tag_valid  (1'b0),
    .westward_in_tag        (16'd0),
    .westward_in_data_valid (1'b0),
    .westward_in_data       (40'd0),
    .westward_out_tag_valid (),
    .westward_out_tag       (),
    .westward_out_data_valid(),
    .westward_out_data      (),
    .factor_request         (),
    .factor_write           (),
    .factor_readout         (),
    .factor_slot            (),
    .factor_word            (),
    .factor_address         (),
    .factor_write_data      (),
    .factor_read_data       (64'd0),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );
  localparam int MEMORIES = 0;
`endif

  // Expected lengths, one hex number a chain
  int expected [CHAINS];
  int longest;
  int flush_cycles;
  int cycles;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Stream of one chain: zeros to flush it, its header, then a payload from
  // a 16-bit LFSR seeded by the chain number. Header and payload differ from
  // chain to chain, so that crossed chains show.
  logic [15:0] lfsr [CHAINS];

  function automatic logic stream_bit(int chain, int cycle);
    logic [HEADER_BITS-1:0] header;
    header = HEADER ^ HEADER_BITS'(chain);
    if (cycle < flush_cycles) begin
      return 1'b0;
    end
    if (cycle < flush_cycles + HEADER_BITS) begin
      return header[HEADER_BITS - 1 - (cycle - flush_cycles)];
    end
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  int failures = 0;

  initial begin
    string lengths_file;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL: no +lengths=FILE given");
      $finish;
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] <= 0) begin
        $display("FAIL: no length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      lfsr[chain] = 16'hACE1 ^ 16'(chain);
    end
    flush_cycles = longest + 64;
    cycles = flush_cycles + HEADER_BITS + 2 * longest + 64;
    sent = new[cycles];
    seen = new[cycles];

    // Sample before each new bit, which the rising edge then takes in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = stream_bit(chain, cycle);
      end
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (MEMORIES > 0) begin
      if (scan_shift_pkg::memories != MEMORIES) begin
        $display("FAIL: %0d memories monitored, %0d expected", scan_shift_pkg::memories, MEMORIES);
        failures++;
      end else if (scan_shift_pkg::memory_edges < MEMORIES * (cycles - 1)) begin
        $display("FAIL: the memories saw %0d clock edges, fewer than %0d", scan_shift_pkg::memory_edges,
                 MEMORIES * (cycles - 1));
        failures++;
      end else if (scan_shift_pkg::memory_selects != 0) begin
        $display("FAIL: a memory was selected in %0d edges of scan shift", scan_shift_pkg::memory_selects);
        failures++;
      end else begin
        $display("memories: %0d deselected in all %0d edges", MEMORIES, scan_shift_pkg::memory_edges / MEMORIES);
      end
    end

    if (failures == 0) begin
      $display("PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("FAIL: %0d of the checks failed", failures);
    end
    $finish;
  end

  // The header's first arrival gives the length. Every bit after it must
  // come out as it went in, that many cycles later.
  task automatic check_chain(int chain);
    int length = -1;
    int wrong = 0;
    int first_wrong = -1;

    for (int delay = 1; delay + flush_cycles + HEADER_BITS <= cycles && length < 0; delay++) begin
      bit match = 1'b1;
      for (int offset = 0; offset < HEADER_BITS; offset++) begin
        if (seen[flush_cycles + offset + delay][chain] !== sent[flush_cycles + offset][chain]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        length = delay;
      end
    end
    if (length < 0) begin
      $display("FAIL: chain %0d: its header never came out", chain);
      failures++;
      return;
    end

    for (int cycle = flush_cycles; cycle + length < cycles; cycle++) begin
      if (seen[cycle + length][chain] !== sent[cycle][chain]) begin
        if (first_wrong < 0) begin
          first_wrong = cycle;
        end
        wrong++;
      end
    end

    if (length != expected[chain]) begin
      $display("FAIL: chain %0d: %0d flops, the chain report gives %0d", chain, length, expected[chain]);
      failures++;
    end else if (wrong != 0) begin
      $display("FAIL: chain %0d: %0d bits wrong, the first sent in cycle %0d", chain, wrong, first_wrong);
      failures++;
    end else begin
      $display("chain %0d: %0d flops, %0d bits intact", chain, length, cycles - flush_cycles - length);
    end
  endtask

endmodule
