`timescale 1ns / 1ps
// Scan test of Baffin-DOA over work in flight, then a reset and checked readouts
module baffin_doa_scan_tb;

  localparam int STIM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BURST_DEPTH = 256;
  localparam int PACKET_BEATS = 21;
  localparam int PACKET_SLOTS = 12;
  localparam int CELL_COUNT = 96;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 2;
  localparam int SMALL_WAIT_LAST = 14;
  localparam int WAIT_FIRST = 15;
  localparam int WAIT_LAST = 353;
  localparam int BEAT_LIMIT = 2000;
  localparam int READY_LIMIT = 64;
  localparam int RESULT_LIMIT = 5000;
  localparam int QUIET_CYCLES = 200;
  localparam int REPORT_LIMIT = 12;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam longint WATCHDOG_CYCLES = 200000;

  localparam logic [3:0] TYPE_READOUT = 4'h3;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        snapshot_valid = 1'b0;
  logic        snapshot_ready;
  logic [63:0] snapshot_data = '0;
  logic        snapshot_first = 1'b0;
  logic        snapshot_last = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic        result_last;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // The reset falls just after time zero, so that its asynchronous edge clears
  // a random start state before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  baffin_doa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot_valid(snapshot_valid),
    .snapshot_ready(snapshot_ready),
    .snapshot_data (snapshot_data),
    .snapshot_first(snapshot_first),
    .snapshot_last (snapshot_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string case_directory = "tests/scan_cases";
  real   period_ns = 8.5;
  real   clock_period = 8.5;
  int    seed = 1;

  // Case memories
  logic [67:0] stim_memory [STIM_DEPTH];
  logic [67:0] expect_memory [EXPECT_DEPTH];
  int    stim_count = 0;
  int    expect_count = 0;
  int    burst_count = 0;
  int    burst_first [BURST_DEPTH];
  int    burst_last [BURST_DEPTH];
  int    burst_packet [BURST_DEPTH];

  // Bookkeeping
  int     error_count = 0;
  string  first_error = "";
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (error_count <= REPORT_LIMIT)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Random streams
  int unsigned choice_random = 32'h3;
  int unsigned noise_random = 32'h4;

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int choose(input int low, input int high);
    choice_random = shuffle(choice_random);
    return low + int'(choice_random % (high - low + 1));
  endfunction

  // Draw from band index of count equal bands between low and high
  function automatic int choose_band(input int low, input int high, input int index, input int count);
    int span = high - low + 1;
    return choose(low + index * span / count, low + (index + 1) * span / count - 1);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reset window
  // The outputs must be low from the fall of rst_n to the synchronized
  // release. As in the port checker, the first reset is judged only from its
  // first rising edge on.
  bit reset_acted = 1'b0;
  int release_edges = 0;

  function automatic void check_reset_outputs(input string when);
    if (snapshot_ready !== 1'b0)
      fail($sformatf("snapshot_ready is %b %s", snapshot_ready, when));
    if (result_valid !== 1'b0)
      fail($sformatf("result_valid is %b %s", result_valid, when));
  endfunction

  function automatic bit in_reset_window();
    return reset_acted && (rst_n !== 1'b1 || release_edges < RELEASE_EDGES);
  endfunction

  always @(negedge rst_n) begin
    release_edges = 0;
    #0.001;
    if (reset_acted && rst_n === 1'b0)
      check_reset_outputs("just after rst_n fell");
  end

  always @(negedge clk) begin
    if (in_reset_window())
      check_reset_outputs("at a falling edge before the synchronized release");
  end

  // Port monitor
  // Functional use ends as test_mode rises and starts again as rst_n falls.
  // Result beats in between are counted and not judged.
  bit     functional = 1'b1;
  bit     beat_taken = 1'b0;
  int     readouts_taken = 0;
  int     packets_received = 0;
  int     packet_beat = 0;
  int     expect_next = 1;
  int     free_beats = 0;
  int     mismatches = 0;
  int     checked_beats = 0;
  bit     release_watch = 1'b0;
  bit     release_taken = 1'b0;
  longint readout_cycle [PACKET_SLOTS];
  longint latency_longest = 0;

  function automatic bit is_readout(input logic first, input logic last, input logic [63:0] data);
    return first && last && data[63:60] == TYPE_READOUT && int'(data[55:48]) < CELL_COUNT;
  endfunction

  function automatic void check_result_beat();
    if (packets_received >= readouts_taken) begin
      fail($sformatf("result beat with no readout outstanding: last %b data %h", result_last, result_data));
    end else if (expect_next > expect_count) begin
      fail($sformatf("result beat beyond the expected ones: last %b data %h", result_last, result_data));
    end else begin
      if ({result_last, result_data} !== expect_memory[expect_next][64:0]) begin
        mismatches++;
        fail($sformatf("result beat %0d (packet %0d, word %0d): expected last %b data %h, got last %b data %h",
                       expect_next, (expect_next - 1) / PACKET_BEATS, packet_beat,
                       expect_memory[expect_next][64], expect_memory[expect_next][63:0],
                       result_last, result_data));
      end
      checked_beats++;
      expect_next++;
    end

    if (result_last === 1'b1 || packet_beat == PACKET_BEATS - 1) begin
      if (cycle - readout_cycle[packets_received % PACKET_SLOTS] > latency_longest)
        latency_longest = cycle - readout_cycle[packets_received % PACKET_SLOTS];
      packet_beat = 0;
      packets_received++;
    end else begin
      packet_beat++;
    end
  endfunction

  always @(posedge clk) begin
    beat_taken = (rst_n === 1'b1) && (snapshot_valid === 1'b1) && (snapshot_ready === 1'b1);

    if (in_reset_window()) begin
      check_reset_outputs(rst_n === 1'b1 ? $sformatf("at release edge %0d", release_edges + 1)
                                         : "at a rising edge with rst_n low");
    end else if (!functional) begin
      if (result_valid === 1'b1)
        free_beats++;
    end else if (reset_acted) begin
      if ($isunknown(snapshot_ready))
        fail("snapshot_ready is unknown");
      if ($isunknown(result_valid))
        fail("result_valid is unknown");
      if ($isunknown(result_last))
        fail("result_last is unknown");

      if (release_watch && snapshot_ready === 1'b1) begin
        release_watch = 1'b0;
        release_taken = beat_taken;
      end

      if (result_valid === 1'b1)
        check_result_beat();

      if (beat_taken && is_readout(snapshot_first, snapshot_last, snapshot_data)) begin
        readout_cycle[readouts_taken % PACKET_SLOTS] = cycle;
        readouts_taken++;
      end
    end

    if (rst_n !== 1'b1) begin
      reset_acted = 1'b1;
      release_edges = 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges++;
    end
  end

  // Sequencer steps; every action happens 0.3 of a period after a rising edge
  task automatic step();
    @(posedge clk);
    #(clock_period * 0.3);
  endtask

  task automatic idle_port();
    snapshot_valid = 1'b0;
    noise_random = shuffle(noise_random);
    snapshot_data[31:0] = noise_random;
    noise_random = shuffle(noise_random);
    snapshot_data[63:32] = noise_random;
    noise_random = shuffle(noise_random);
    snapshot_first = noise_random[3];
    snapshot_last = noise_random[7];
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      idle_port();
      step();
    end
  endtask

  task automatic offer(input int index);
    snapshot_valid = 1'b1;
    snapshot_first = stim_memory[index][65];
    snapshot_last = stim_memory[index][64];
    snapshot_data = stim_memory[index][63:0];
  endtask

  // Beats of a burst from first on, each offered until it is taken
  task automatic send_beats(input int burst, input int first);
    int waited;
    for (int index = first; index <= burst_last[burst]; index++) begin
      offer(index);
      step();
      waited = 0;
      while (!beat_taken && waited < BEAT_LIMIT) begin
        step();
        waited++;
      end
      if (!beat_taken) begin
        fail($sformatf("burst %0d: beat %0d was not taken in %0d cycles", burst, index, BEAT_LIMIT));
        finish_run();
      end
    end
    idle_port();
  endtask

  task automatic wait_results(input string what);
    int waited = 0;
    while (packets_received < readouts_taken && waited < RESULT_LIMIT) begin
      idle_port();
      step();
      waited++;
    end
    if (packets_received < readouts_taken) begin
      fail($sformatf("%s: %0d of %0d result packets received in %0d cycles",
                     what, packets_received, readouts_taken, RESULT_LIMIT));
      finish_run();
    end
  endtask

  // Scan test
  // Shift, one capture cycle and shift again, on the scan clock, with random
  // chain inputs. The clock period changes after a rising edge, so no phase
  // is cut short.
  task automatic scan_test(input int first_shift, input int second_shift);
    functional = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    clock_period = SCAN_PERIOD_NS;
    for (int shift = 0; shift <= first_shift + second_shift; shift++) begin
      scan_en = shift != first_shift;
      noise_random = shuffle(noise_random);
      scan_in = noise_random[19:0];
      step();
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clock_period = period_ns;
  endtask

  // Reset with the burst's first beat already offered, so that it must be
  // taken at the first edge with snapshot_ready high
  task automatic reset_into(input int burst);
    int waited = 0;
    rst_n = 1'b0;
    functional = 1'b1;
    readouts_taken = 0;
    packets_received = 0;
    packet_beat = 0;
    expect_next = 1 + burst_packet[burst] * PACKET_BEATS;
    offer(burst_first[burst]);
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    release_watch = 1'b1;
    release_taken = 1'b0;
    while (release_watch && waited < READY_LIMIT) begin
      step();
      waited++;
    end
    if (release_watch) begin
      fail($sformatf("snapshot_ready did not rise in %0d cycles after the reset", READY_LIMIT));
      finish_run();
    end
    if (!release_taken)
      fail("the beat offered at reset release was not taken at the first edge with snapshot_ready high");
  endtask

  // Case file
  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string stim_path;
    string expect_path;
    int    packets = 0;
    stim_path = {case_directory, "/", name, ".stim"};
    expect_path = {case_directory, "/", name, ".expect"};
    if (!file_readable(stim_path) || !file_readable(expect_path)) begin
      fail($sformatf("case %s is missing (%s, %s)", name, stim_path, expect_path));
      return 1'b0;
    end
    for (int index = 0; index < STIM_DEPTH; index++)
      stim_memory[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_memory[index] = '0;
    $readmemh(stim_path, stim_memory);
    $readmemh(expect_path, expect_memory);
    stim_count = int'(stim_memory[0][31:0]);
    expect_count = int'(expect_memory[0][31:0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH || expect_count < 0 || expect_count >= EXPECT_DEPTH) begin
      fail($sformatf("case %s has %0d beats and %0d result beats, outside the testbench's memories",
                     name, stim_count, expect_count));
      return 1'b0;
    end

    // Bursts and the first result packet of each
    burst_count = 0;
    burst_first[0] = 1;
    for (int index = 1; index <= stim_count; index++) begin
      if (index == burst_first[burst_count])
        burst_packet[burst_count] = packets;
      if (is_readout(stim_memory[index][65], stim_memory[index][64], stim_memory[index][63:0]))
        packets++;
      if (stim_memory[index][66]) begin
        burst_last[burst_count] = index;
        burst_count++;
        if (burst_count >= BURST_DEPTH) begin
          fail($sformatf("case %s has more than %0d bursts", name, BURST_DEPTH - 1));
          return 1'b0;
        end
        burst_first[burst_count] = index + 1;
      end
    end
    if (burst_count == 0 || burst_count % 2 != 0 || burst_first[burst_count] != stim_count + 1) begin
      fail($sformatf("case %s does not end in pairs of whole bursts", name));
      return 1'b0;
    end
    burst_packet[burst_count] = packets;
    if (expect_count != packets * PACKET_BEATS) begin
      fail($sformatf("case %s has %0d readouts but %0d result beats", name, packets, expect_count));
      return 1'b0;
    end
    $display("NOTE: case %s: %0d beats in %0d bursts, %0d result packets", name, stim_count, burst_count, packets);
    return 1'b1;
  endfunction

  // End of run
  task automatic finish_run();
    $display("NOTE: %0d cycles, %0d result beats checked, %0d mismatches, %0d beats from scan test to reset not judged",
             cycle, checked_beats, mismatches, free_beats);
    $display("NOTE: longest time from a readout request to its last result beat %0d cycles", latency_longest);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first at %s", error_count, first_error);
    $finish;
  endtask

  // Rounds
  // A round sends a burst that ends in a snapshot and a readout of one cell,
  // waits, runs a scan test over the work in flight, idles with test_mode
  // low, and resets into a burst whose readouts must match the model in full.
  // Most waits are drawn one from each band of 15 to 353 cycles. Of every six
  // rounds one waits less, with the packets still in the input queue, and
  // one waits until the readout's packet is complete and the block is idle.
  task automatic run_rounds();
    int    rounds = burst_count / 2;
    int    small_rounds = (rounds + 3) / 6;
    int    band_rounds = rounds - small_rounds - rounds / 6;
    int    scan_burst;
    int    check_burst;
    int    wait_cycles;
    int    first_shift;
    int    second_shift;
    int    gap;
    string since;

    step();
    reset_into(0);
    send_beats(0, burst_first[0] + 1);
    for (int round = 0; round < rounds; round++) begin
      scan_burst = 2 * round;
      check_burst = scan_burst + 1;
      if (round > 0)
        send_beats(scan_burst, burst_first[scan_burst]);

      since = "readout was taken";
      case (round % 6)
        2: wait_cycles = choose_band(0, SMALL_WAIT_LAST, round / 6, small_rounds);
        5: begin
          wait_results($sformatf("round %0d before scan test", round));
          wait_cycles = choose(1, 100);
          since = "last result beat";
        end
        default: wait_cycles = choose_band(WAIT_FIRST, WAIT_LAST, round - (round + 3) / 6 - round / 6,
                                           band_rounds);
      endcase
      first_shift = choose(20, 60);
      second_shift = choose(20, 60);
      gap = choose(0, 48);
      idle_cycles(wait_cycles);
      $display("NOTE: round %0d: scan test %0d cycles after the %s, %0d of %0d result beats before it, shift %0d + %0d, %0d idle cycles before the reset",
               round, wait_cycles, since, expect_next - 1 - burst_packet[scan_burst] * PACKET_BEATS,
               (burst_packet[check_burst] - burst_packet[scan_burst]) * PACKET_BEATS, first_shift, second_shift, gap);
      scan_test(first_shift, second_shift);
      idle_cycles(gap);

      reset_into(check_burst);
      send_beats(check_burst, burst_first[check_burst] + 1);
      wait_results($sformatf("round %0d", round));
      if (expect_next != 1 + burst_packet[check_burst + 1] * PACKET_BEATS)
        fail($sformatf("round %0d: result beat %0d next, %0d expected", round, expect_next,
                       1 + burst_packet[check_burst + 1] * PACKET_BEATS));
      idle_cycles(choose(0, 20));
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_directory));
    clock_period = period_ns;
    choice_random = shuffle(32'hC2B2AE35 ^ seed);
    noise_random = shuffle(32'h27D4EB2F ^ seed);
    $display("NOTE: scan test, seed %0d, period %0.3f ns", seed, period_ns);

    fork
      forever begin
        #(clock_period / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: %0d cycles of %0.3f ns", WATCHDOG_CYCLES, period_ns));
        finish_run();
      end
    join_none

    if (load_case("scan")) begin
      run_rounds();
      idle_cycles(QUIET_CYCLES);
    end
    finish_run();
  end

endmodule
