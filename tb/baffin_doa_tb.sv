`timescale 1ns / 1ps
// Top-level self-checking testbench of Baffin-DOA
module baffin_doa_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 16384;
  localparam int SNAPSHOT_LOG_DEPTH = 8192;
  localparam int PACKET_BEATS = 21;
  localparam int SNAPSHOT_BEATS = 5;
  localparam int SLOT_CYCLES = 10;
  localparam int SPACING_SLOTS = 6;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_RESETS = 20;
  localparam int CELL_COUNT = 96;
  localparam int REPORT_LIMIT = 8;
  localparam longint WATCHDOG_CYCLES = 150000;

  localparam logic [3:0] TYPE_SNAPSHOT = 4'h1;
  localparam logic [3:0] TYPE_READOUT = 4'h3;
  localparam logic [3:0] TYPE_CONFIGURATION = 4'h2;

  typedef enum int {PACE_FULL, PACE_PERIODIC, PACE_RANDOM} pace_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        snapshot_valid = 1'b0;
  logic        snapshot_ready;
  logic [63:0] snapshot_data = '0;
  logic        snapshot_first = 1'b0;
  logic        snapshot_last = 1'b0;

  // The reset falls just after time zero, so that its asynchronous edge clears
  // a random start state before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
  end
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic        result_last;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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

  int checker_errors;

  baffin_doa_port_checker u_port_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot_ready(snapshot_ready),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .error_count   (checker_errors)
  );

  // Run options
  string  test_name = "";
  string  case_directory = "tests/cases";
  real    period_ns = 8.5;
  int     seed = 1;
  bit     seed_given = 1'b0;
  int     counter_group = 0;
  longint watchdog_cycles = WATCHDOG_CYCLES;

  // Case memories
  logic [67:0] stim_memory [STIM_DEPTH];
  logic [67:0] expect_memory [EXPECT_DEPTH];
  int     stim_count = 0;
  int     expect_count = 0;
  string  loaded_case = "";

  // Bookkeeping
  int     error_count = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 4 * REPORT_LIMIT)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Random streams
  int unsigned gap_random = 32'h1;
  int unsigned ready_random = 32'h2;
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Snapshot driver
  int     stream_first = 1;
  int     stream_last = 0;
  int     stream_request = 0;
  pace_t  pace_mode = PACE_FULL;
  int     pace_period = 40;
  bit     driver_freeze = 1'b0;
  bit     noise_enable = 1'b1;

  int     stream_started = 0;
  int     send_index = 1;
  bit     beat_pending = 1'b0;
  int     gap_cycles = 0;
  longint header_offer_cycle = -1000;

  bit     beat_taken = 1'b0;

  function automatic bit header_allowed(input int index);
    if (pace_mode != PACE_PERIODIC)
      return 1'b1;
    if (!stim_memory[index][65])
      return 1'b1;
    return cycle - header_offer_cycle >= longint'(pace_period);
  endfunction

  always @(negedge clk) begin
    if (stream_request != stream_started) begin
      stream_started = stream_request;
      send_index = stream_first;
      beat_pending = 1'b0;
      gap_cycles = 0;
      header_offer_cycle = -1000;
    end else if (beat_pending && beat_taken) begin
      beat_pending = 1'b0;
      send_index++;
      if (pace_mode == PACE_RANDOM) begin
        gap_random = shuffle(gap_random);
        if (gap_random[7:6] == 2'b00)
          gap_cycles = 1 + int'(gap_random[2:0]);
      end
    end

    if (!driver_freeze) begin
      if (gap_cycles > 0) begin
        gap_cycles--;
      end else if (!beat_pending && send_index <= stream_last && header_allowed(send_index)) begin
        beat_pending = 1'b1;
        if (stim_memory[send_index][65])
          header_offer_cycle = cycle;
      end

      // Noise while snapshot_ready is low, which holds until the next rising
      // edge, so no beat offered now can be taken
      if (beat_pending && !(noise_enable && snapshot_ready !== 1'b1)) begin
        snapshot_valid = 1'b1;
        snapshot_first = stim_memory[send_index][65];
        snapshot_last = stim_memory[send_index][64];
        snapshot_data = stim_memory[send_index][63:0];
      end else if (noise_enable) begin
        noise_random = shuffle(noise_random);
        snapshot_data[31:0] = noise_random;
        noise_random = shuffle(noise_random);
        snapshot_data[63:32] = noise_random;
        noise_random = shuffle(noise_random);
        snapshot_valid = beat_pending;
        snapshot_first = noise_random[3];
        snapshot_last = noise_random[7];
      end else begin
        snapshot_valid = 1'b0;
        snapshot_first = 1'b0;
        snapshot_last = 1'b0;
        snapshot_data = '0;
      end
    end
  end

  function automatic bit stream_done();
    return stream_started == stream_request && !beat_pending && send_index > stream_last;
  endfunction

  // Snapshot port statistics
  int     accepted_beats = 0;
  int     accepted_snapshots = 0;
  int     accepted_readouts = 0;
  longint snapshot_cycle [SNAPSHOT_LOG_DEPTH];
  longint snapshot_stall [SNAPSHOT_LOG_DEPTH];
  longint stall_cycles = 0;
  int     ready_low_run = 0;
  int     ready_low_longest = 0;
  logic [3:0] open_type = 4'h0;
  int     open_beats = 0;
  int     last_taken_index = 0;
  longint readout_cycle [SNAPSHOT_LOG_DEPTH];

  // Reset release watch
  bit     release_watch = 1'b0;
  longint release_cycle = 0;
  longint release_ready_cycle = -1;
  bit     release_first_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken = (rst_n === 1'b1) && (snapshot_valid === 1'b1) && (snapshot_ready === 1'b1);

    if (rst_n === 1'b1) begin
      if (snapshot_ready !== 1'b1) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
        if (snapshot_valid === 1'b1)
          stall_cycles++;
      end else begin
        ready_low_run = 0;
      end

      if (release_watch && snapshot_ready === 1'b1) begin
        release_watch = 1'b0;
        release_ready_cycle = cycle;
        release_first_taken = beat_taken && snapshot_first;
      end
    end

    if (beat_taken) begin
      accepted_beats++;
      last_taken_index = send_index;
      if (snapshot_first) begin
        open_type = snapshot_data[63:60];
        open_beats = 1;
      end else begin
        open_beats++;
      end
      if (snapshot_last) begin
        if (open_type == TYPE_SNAPSHOT && open_beats == SNAPSHOT_BEATS) begin
          if (accepted_snapshots < SNAPSHOT_LOG_DEPTH) begin
            snapshot_cycle[accepted_snapshots] = cycle;
            snapshot_stall[accepted_snapshots] = stall_cycles;
          end
          accepted_snapshots++;
        end
        if (open_type == TYPE_READOUT && open_beats == 1) begin
          if (accepted_readouts < SNAPSHOT_LOG_DEPTH)
            readout_cycle[accepted_readouts] = cycle;
          accepted_readouts++;
        end
        open_type = 4'h0;
        open_beats = 0;
      end
    end
  end

  function automatic void clear_port_statistics();
    accepted_beats = 0;
    accepted_snapshots = 0;
    accepted_readouts = 0;
    stall_cycles = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    open_type = 4'h0;
    open_beats = 0;
  endfunction

  // Result port
  ready_t ready_mode = READY_HIGH;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: result_ready = 1'b1;
      READY_LOW: result_ready = 1'b0;
      default: begin
        ready_random = shuffle(ready_random);
        result_ready = ready_random[9:8] != 2'b00;
      end
    endcase
  end

  int     expect_next = 1;
  int     expect_last = 0;
  int     result_beats = 0;
  int     result_packets = 0;
  int     packet_beat = 0;
  longint first_result_cycle = -1;
  int     mismatches = 0;
  int     extra_beats = 0;
  int     cut_packets = 0;
  int     cut_beats = 0;
  string  first_mismatch = "";

  // Counter mode cases check their own readouts
  bit          counter_capture = 1'b0;
  int          counter_packets = 0;
  int          counter_beat = 0;
  logic [63:0] counter_header = '0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1 && counter_capture) begin
      if (counter_beat == 0)
        counter_header = result_data;
      if (result_last === 1'b1) begin
        counter_beat = 0;
        counter_packets++;
      end else begin
        counter_beat++;
      end
    end
  end

  always @(negedge rst_n)
    counter_beat = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1 && !counter_capture) begin
      if (first_result_cycle < 0)
        first_result_cycle = cycle;
      result_beats++;

      if (expect_next > expect_last) begin
        extra_beats++;
        fail($sformatf("result beat beyond the expected ones: last %b data %h", result_last, result_data));
      end else if ({result_last, result_data} !== expect_memory[expect_next][64:0]) begin
        mismatches++;
        if (first_mismatch == "")
          first_mismatch = $sformatf("cycle %0d, %s beat %0d (packet %0d, word %0d): expected last %b data %h, got last %b data %h",
                                     cycle, loaded_case, expect_next, (expect_next - 1) / PACKET_BEATS, packet_beat,
                                     expect_memory[expect_next][64], expect_memory[expect_next][63:0],
                                     result_last, result_data);
        if (mismatches <= REPORT_LIMIT)
          fail($sformatf("%s result beat %0d (packet %0d, word %0d): expected last %b data %h, got last %b data %h",
                         loaded_case, expect_next, (expect_next - 1) / PACKET_BEATS, packet_beat,
                         expect_memory[expect_next][64], expect_memory[expect_next][63:0],
                         result_last, result_data));
        else
          error_count++;
      end
      expect_next++;

      if (result_last === 1'b1) begin
        packet_beat = 0;
        result_packets++;
      end else begin
        packet_beat++;
      end
    end
  end

  // Cut packet is dropped at reset
  always @(negedge rst_n) begin
    if (packet_beat != 0) begin
      cut_packets++;
      cut_beats = packet_beat;
      $display("NOTE: cycle %0d: result packet cut by reset after %0d beats", cycle, packet_beat);
    end
    packet_beat = 0;
  end

  function automatic void expect_range(input int first, input int last);
    expect_next = first;
    expect_last = last;
    first_result_cycle = -1;
    result_packets = 0;
  endfunction

  function automatic bit results_done();
    return expect_next > expect_last;
  endfunction

  // Case files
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
    stim_path = {case_directory, "/", name, ".stim"};
    expect_path = {case_directory, "/", name, ".expect"};
    loaded_case = name;
    stim_count = 0;
    expect_count = 0;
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
    if (stim_count < 1 || stim_count >= STIM_DEPTH / 2 || expect_count < 0 || expect_count >= EXPECT_DEPTH / 2) begin
      fail($sformatf("case %s has %0d beats and %0d result beats, outside the testbench's memories",
                     name, stim_count, expect_count));
      stim_count = 0;
      expect_count = 0;
      return 1'b0;
    end
    if (expect_count % PACKET_BEATS != 0)
      fail($sformatf("case %s expects %0d result beats, not whole packets", name, expect_count));
    $display("NOTE: case %s: %0d beats, %0d result packets", name, stim_count, expect_count / PACKET_BEATS);
    return 1'b1;
  endfunction

  function automatic logic [67:0] readout_beat(input int range_cell);
    logic [67:0] beat = '0;
    beat[65] = 1'b1;
    beat[64] = 1'b1;
    beat[63:60] = TYPE_READOUT;
    beat[55:48] = 8'(range_cell);
    return beat;
  endfunction

  // Result of a cell that holds no factor, with no shift and no drops
  function automatic void write_empty_result(input int base, input int range_cell);
    expect_memory[base] = '0;
    expect_memory[base][63:60] = TYPE_READOUT;
    expect_memory[base][55:48] = 8'(range_cell);
    for (int word = 1; word < PACKET_BEATS; word++)
      expect_memory[base + word] = '0;
    expect_memory[base + PACKET_BEATS - 1][64] = 1'b1;
  endfunction

  // Index of the beat that ends the packet starting at index
  function automatic int packet_end(input int index);
    int position = index;
    while (position < stim_count && !stim_memory[position][64])
      position++;
    return position;
  endfunction

  // Header index of the n-th snapshot (from 0)
  function automatic int snapshot_header(input int number);
    int found = 0;
    for (int index = 1; index <= stim_count; index++) begin
      if (stim_memory[index][65] && stim_memory[index][63:60] == TYPE_SNAPSHOT) begin
        if (found == number)
          return index;
        found++;
      end
    end
    return 0;
  endfunction

  // Sequencer steps; every action happens 0.3 of a period after a rising edge

  task automatic step();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      step();
  endtask

  task automatic start_stream(input int first, input int last, input pace_t pace);
    stream_first = first;
    stream_last = last;
    pace_mode = pace;
    stream_request++;
  endtask

  task automatic wait_stream(input string what, input int limit);
    int waited = 0;
    while (!stream_done() && waited < limit) begin
      step();
      waited++;
    end
    if (!stream_done())
      fail($sformatf("%s: snapshot port took %0d of %0d beats in %0d cycles", what,
                     send_index - stream_first, stream_last - stream_first + 1, limit));
  endtask

  task automatic wait_results(input string what, input int limit);
    int waited = 0;
    while (!results_done() && waited < limit) begin
      step();
      waited++;
    end
    if (!results_done())
      fail($sformatf("%s: %0d result beats missing after %0d cycles", what, expect_last - expect_next + 1, limit));
  endtask

  task automatic pulse_reset();
    rst_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic fresh_reset();
    step();
    pulse_reset();
  endtask

  // Whole case from a fresh reset
  task automatic run_case(input string name, input pace_t pace, input ready_t ready, input int limit);
    if (!load_case(name))
      return;
    ready_mode = ready;
    expect_range(1, expect_count);
    clear_port_statistics();
    fresh_reset();
    start_stream(1, stim_count, pace);
    wait_stream(name, limit);
    wait_results(name, limit);
  endtask

  // Steady state at the snapshot port, over the last window of snapshots
  task automatic check_port_rate(input string name, input int skip, input int window, input real limit);
    int  last;
    int  first;
    real per_update;
    last = accepted_snapshots - 1;
    first = last - window;
    if (first < skip || last >= SNAPSHOT_LOG_DEPTH) begin
      fail($sformatf("%s: %0d snapshots are too few for a window of %0d after the first %0d",
                     name, accepted_snapshots, window, skip));
      return;
    end
    per_update = real'(snapshot_cycle[last] - snapshot_cycle[first]) / real'(window);
    $display("NOTE: %s: snapshots %0d to %0d taken in %0d cycles, %0d of them stalled",
             name, first, last, snapshot_cycle[last] - snapshot_cycle[first],
             snapshot_stall[last] - snapshot_stall[first]);
    $display("FIGURE cycles_per_update %0.3f", per_update);
    if (snapshot_stall[last] == snapshot_stall[first])
      fail($sformatf("%s: the snapshot port never stalled in the window, so it does not show the block's rate", name));
    if (per_update > limit)
      fail($sformatf("%s: %0.3f cycles per update, limit %0.2f", name, per_update, limit));
  endtask

  // Issue slots from the first update to the first readout, at the documented rate
  task automatic ideal_schedule(output int updates, output int readout_gap);
    int last_issue [CELL_COUNT];
    int slot = -1;
    int last_update = -1;
    int index = 1;
    int range_cell;
    int finish;
    updates = 0;
    readout_gap = 0;
    for (int position = 0; position < CELL_COUNT; position++)
      last_issue[position] = -1000;
    while (index <= stim_count) begin
      finish = packet_end(index);
      range_cell = int'(stim_memory[index][55:48]);
      if (stim_memory[index][65] && range_cell < CELL_COUNT) begin
        if (stim_memory[index][63:60] == TYPE_SNAPSHOT && finish - index + 1 == SNAPSHOT_BEATS) begin
          slot = (updates == 0) ? 0 : ((slot + 1 > last_issue[range_cell] + SPACING_SLOTS) ? slot + 1 : last_issue[range_cell] + SPACING_SLOTS);
          last_issue[range_cell] = slot;
          last_update = slot;
          updates++;
        end else if (stim_memory[index][63:60] == TYPE_READOUT && finish == index) begin
          slot = (slot + 1 > last_issue[range_cell] + SPACING_SLOTS) ? slot + 1 : last_issue[range_cell] + SPACING_SLOTS;
          readout_gap = slot - last_update;
          return;
        end
      end
      index = finish + 1;
    end
  endtask

  // Update rate from result timing, against a calibration run of one update and one readout
  task automatic run_spacing_case(input string name, input bit single_cell);
    int     header;
    int     finish;
    int     base;
    int     spare_cell;
    bit     used [CELL_COUNT];
    longint calibration_span;
    longint stream_span;
    longint update_span;
    int     updates;
    int     readout_gap;
    real    per_update;

    if (!load_case(name))
      return;

    header = snapshot_header(0);
    if (header == 0) begin
      fail($sformatf("%s has no snapshot", name));
      return;
    end
    finish = packet_end(header);

    // Calibration readout goes to a cell the case never names
    for (int range_cell = 0; range_cell < CELL_COUNT; range_cell++)
      used[range_cell] = 1'b0;
    for (int index = 1; index <= stim_count; index++)
      if (stim_memory[index][65] && int'(stim_memory[index][55:48]) < CELL_COUNT)
        used[int'(stim_memory[index][55:48])] = 1'b1;
    spare_cell = CELL_COUNT - 1;
    while (spare_cell > 0 && used[spare_cell])
      spare_cell--;

    base = stim_count + 1;
    for (int index = 1; index <= finish; index++)
      stim_memory[base + index - 1] = stim_memory[index];
    stim_memory[base + finish] = readout_beat(spare_cell);
    write_empty_result(expect_count + 1, spare_cell);

    // Calibration
    ready_mode = READY_HIGH;
    expect_range(expect_count + 1, expect_count + PACKET_BEATS);
    clear_port_statistics();
    fresh_reset();
    start_stream(base, base + finish, PACE_FULL);
    wait_stream({name, " calibration"}, 5000);
    wait_results({name, " calibration"}, 5000);
    if (!results_done() || accepted_snapshots < 1)
      return;
    calibration_span = first_result_cycle - snapshot_cycle[0];

    // Case at full rate
    expect_range(1, expect_count);
    clear_port_statistics();
    fresh_reset();
    start_stream(1, stim_count, PACE_FULL);
    wait_stream(name, 20000);
    wait_results(name, 20000);
    if (!results_done() || accepted_snapshots < 2)
      return;
    stream_span = first_result_cycle - snapshot_cycle[0];

    ideal_schedule(updates, readout_gap);
    update_span = stream_span - calibration_span + longint'(SLOT_CYCLES) - longint'(readout_gap * SLOT_CYCLES);
    per_update = real'(update_span) / real'(updates - 1);
    $display("NOTE: %s: %0d updates, first result %0d cycles after the first snapshot (calibration %0d), readout %0d slots after the last update",
             name, updates, stream_span, calibration_span, readout_gap);
    $display("FIGURE %s_cycles_per_update %0.3f", name, per_update);
    if (single_cell) begin
      if (per_update < real'(SPACING_SLOTS * SLOT_CYCLES))
        fail($sformatf("%s: %0.3f cycles between updates of one cell, at least %0d required",
                       name, per_update, SPACING_SLOTS * SLOT_CYCLES));
    end else if (per_update > 10.05) begin
      fail($sformatf("%s: %0.3f cycles per update, limit 10.05", name, per_update));
    end
  endtask

  // Reset in mid-traffic
  typedef enum int {CUT_WAVE, CUT_SNAPSHOT, CUT_RESULT, CUT_CONTINUE} cut_t;

  task automatic reset_cut(input cut_t cut);
    int     trigger;
    int     header;
    int     wait_after;
    int     packet;
    int     beat;
    int     waited;
    logic [67:0] leftover_beat [2];
    int     base;
    int     finish;
    string  what;

    what = cut.name();
    if (!load_case("reset_before"))
      return;

    // The snapshot cuts need the real beat on the port as the reset falls
    noise_enable = !(cut == CUT_SNAPSHOT || cut == CUT_CONTINUE);
    ready_mode = READY_HIGH;
    expect_range(1, expect_count);
    clear_port_statistics();
    fresh_reset();

    case (cut)
      CUT_WAVE: begin
        trigger = seed_given ? choose(10, 30) : 20;
        wait_after = seed_given ? choose(150, 250) : 200;
        start_stream(1, stim_count, PACE_PERIODIC);
        waited = 0;
        while (accepted_snapshots < trigger && waited < 20000) begin
          step();
          waited++;
        end
        if (waited >= 20000)
          fail($sformatf("%s: snapshot %0d was never taken", what, trigger));
        idle_cycles(wait_after);
        $display("NOTE: %s: reset %0d cycles after snapshot %0d was taken, %0d result packets before it",
                 what, wait_after, trigger, result_packets);
      end
      CUT_SNAPSHOT, CUT_CONTINUE: begin
        trigger = seed_given ? choose(40, 90) : 75;
        header = snapshot_header(trigger);
        start_stream(1, stim_count, PACE_FULL);
        waited = 0;
        while (!(accepted_beats > 0 && last_taken_index == header + 2) && waited < 20000) begin
          step();
          waited++;
        end
        if (waited >= 20000)
          fail($sformatf("%s: data beat 2 of snapshot %0d was never taken", what, trigger));

        // Beat 3 goes on the bus at the falling edge; the reset follows it
        #(period_ns * 0.4);
        driver_freeze = 1'b1;
        if (!(snapshot_valid && snapshot_data === stim_memory[header + 3][63:0]))
          fail($sformatf("%s: data beat 3 of snapshot %0d is not on the port before the reset", what, trigger));
        leftover_beat[0] = stim_memory[header + 3];
        leftover_beat[1] = stim_memory[header + 4];
        $display("NOTE: %s: reset while data beat 3 of snapshot %0d waits, %0d result packets before it",
                 what, trigger, result_packets);
      end
      CUT_RESULT: begin
        packet = seed_given ? choose(1, 4) : 2;
        beat = seed_given ? choose(2, 19) : 11;
        start_stream(1, stim_count, PACE_FULL);
        waited = 0;
        while (!(result_packets == packet && packet_beat == beat) && waited < 20000) begin
          step();
          waited++;
        end
        if (waited >= 20000)
          fail($sformatf("%s: result packet %0d never reached beat %0d", what, packet, beat));
      end
      default: ;
    endcase

    // Reset
    cut_packets = 0;
    rst_n = 1'b0;
    driver_freeze = 1'b1;
    if (!load_case("reset_after")) begin
      rst_n = 1'b1;
      return;
    end
    expect_range(1, expect_count);
    base = 1;
    finish = stim_count;
    if (cut == CUT_CONTINUE) begin
      base = stim_count + 1;
      stim_memory[base] = leftover_beat[0];
      stim_memory[base + 1] = leftover_beat[1];
      for (int index = 1; index <= stim_count; index++)
        stim_memory[base + 1 + index] = stim_memory[index];
      finish = base + 1 + stim_count;
    end
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    release_watch = 1'b1;
    release_ready_cycle = -1;
    release_first_taken = 1'b0;
    release_cycle = cycle;
    clear_port_statistics();
    driver_freeze = 1'b0;
    noise_enable = 1'b1;
    start_stream(base, finish, PACE_FULL);

    wait_stream({what, " reset_after"}, 20000);
    wait_results({what, " reset_after"}, 20000);

    if (cut == CUT_RESULT) begin
      if (cut_packets != 1)
        fail($sformatf("%s: the reset did not cut a result packet", what));
      else
        $display("NOTE: %s: result packet %0d cut after %0d beats", what, packet, cut_beats);
    end
    if (release_ready_cycle < 0)
      fail($sformatf("%s: snapshot_ready never rose after the reset", what));
    else if (cut != CUT_CONTINUE && !release_first_taken)
      fail($sformatf("%s: the header offered at reset release was not taken at the first edge with snapshot_ready high", what));
    else
      $display("NOTE: %s: snapshot_ready rose %0d cycles after rst_n", what, release_ready_cycle - release_cycle);
  endtask

  // Resets of the minimum length at every phase of the slot
  // The slot counter starts at the synchronized release, so the cycles since
  // rst_n last rose, modulo the slot, give the phase. A full-rate stream
  // issues in every slot, so the row crossings between tiles repeat each slot.
  longint release_edge_cycle = 0;

  always @(posedge rst_n)
    release_edge_cycle = cycle;

  task automatic reset_sweep();
    int     first_delay;
    int     delay;
    int     phase;
    int     waited;
    bit     late;
    bit     phase_seen [SLOT_CYCLES];
    longint stream_start;
    string  what;

    first_delay = seed_given ? choose(200, 300) : 250;
    for (int position = 0; position < SLOT_CYCLES; position++)
      phase_seen[position] = 1'b0;

    for (int sweep = 0; sweep < SWEEP_RESETS; sweep++) begin
      what = $sformatf("sweep %0d", sweep);
      phase = sweep % SLOT_CYCLES;
      late = (sweep / SLOT_CYCLES) % 2 == 1;
      delay = first_delay + sweep * 37;

      // Traffic in flight, from a fresh reset
      if (!load_case("reset_before"))
        return;
      ready_mode = seed_given ? READY_RANDOM : READY_HIGH;
      expect_range(1, expect_count);
      clear_port_statistics();
      fresh_reset();
      start_stream(1, stim_count, PACE_FULL);
      stream_start = cycle;
      waited = 0;
      while ((cycle - stream_start < longint'(delay)
              || (cycle - release_edge_cycle) % longint'(SLOT_CYCLES) != longint'(phase)) && waited < 2000) begin
        step();
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("%s: slot phase %0d not reached", what, phase));
      if (accepted_snapshots < 10)
        fail($sformatf("%s: only %0d snapshots taken before the reset", what, accepted_snapshots));

      // Half of the resets fall after the falling edge instead of before it
      if (late)
        #(period_ns * 0.5);
      phase_seen[int'((cycle - release_edge_cycle) % longint'(SLOT_CYCLES))] = 1'b1;
      $display("NOTE: %s: reset at slot phase %0d, %s the falling edge, %0d snapshots and %0d result packets before it",
               what, int'((cycle - release_edge_cycle) % longint'(SLOT_CYCLES)), late ? "after" : "before",
               accepted_snapshots, result_packets);

      // Reset of the minimum length
      rst_n = 1'b0;
      driver_freeze = 1'b1;
      if (!load_case("reset_after")) begin
        rst_n = 1'b1;
        return;
      end
      expect_range(1, expect_count);
      #(period_ns * RESET_CYCLES);
      rst_n = 1'b1;
      release_watch = 1'b1;
      release_ready_cycle = -1;
      release_first_taken = 1'b0;
      release_cycle = cycle;
      clear_port_statistics();
      driver_freeze = 1'b0;
      start_stream(1, stim_count, PACE_FULL);

      // Traffic after it, checked in full
      wait_stream({what, " reset_after"}, 20000);
      wait_results({what, " reset_after"}, 20000);
      if (release_ready_cycle < 0)
        fail($sformatf("%s: snapshot_ready never rose after the reset", what));
      else if (!release_first_taken)
        fail($sformatf("%s: the header offered at reset release was not taken at the first edge with snapshot_ready high", what));
    end

    for (int position = 0; position < SLOT_CYCLES; position++)
      if (!phase_seen[position])
        fail($sformatf("reset sweep: no reset at slot phase %0d", position));
  endtask

  // Tests
  task automatic test_workload();
    run_case("workload", PACE_FULL, READY_HIGH, 40000);
    check_port_rate("workload", 64, 500, 10.0);
  endtask

  task automatic test_quarter();
    pace_period = 40;
    run_case("quarter", PACE_PERIODIC, READY_HIGH, 20000);
  endtask

  task automatic test_idle();
    run_case("idle", PACE_FULL, READY_HIGH, 5000);
    idle_cycles(2000);
  endtask

  task automatic test_spacing();
    run_spacing_case("spacing6", 1'b0);
    run_spacing_case("spacing8", 1'b0);
    run_spacing_case("spacing16", 1'b0);
    run_spacing_case("spacing1", 1'b1);
  endtask

  task automatic test_backpressure();
    longint twelfth_cycle;
    int     waited;
    bit     slots_full;
    bit     port_backed;
    if (!load_case("backpressure"))
      return;
    ready_mode = READY_LOW;
    expect_range(1, expect_count);
    clear_port_statistics();
    fresh_reset();
    start_stream(1, stim_count, PACE_FULL);

    // Hold until the packet slots must be full and the port has backed up
    twelfth_cycle = -1;
    waited = 0;
    slots_full = 1'b0;
    port_backed = 1'b0;
    while (!(slots_full && port_backed) && waited < 12000) begin
      step();
      waited++;
      if (twelfth_cycle < 0 && accepted_readouts >= 12)
        twelfth_cycle = readout_cycle[11];
      slots_full = twelfth_cycle >= 0 && cycle - twelfth_cycle >= 2500;
      port_backed = ready_low_longest >= 200;
    end
    $display("NOTE: backpressure: result_ready held low for %0d cycles, %0d readouts taken, snapshot_ready low for at most %0d cycles in a row",
             waited, accepted_readouts, ready_low_longest);
    if (!slots_full)
      fail("backpressure: fewer than 12 readouts reached the block while result_ready was low");
    if (!port_backed)
      fail($sformatf("backpressure: snapshot_ready was low for at most %0d cycles in a row, 200 required", ready_low_longest));

    ready_mode = READY_RANDOM;
    wait_stream("backpressure", 20000);
    wait_results("backpressure", 20000);
  endtask

  task automatic test_reset();
    reset_cut(CUT_WAVE);
    reset_cut(CUT_SNAPSHOT);
    reset_cut(CUT_RESULT);
    reset_cut(CUT_CONTINUE);
    reset_sweep();
  endtask

  task automatic test_first_after_reset();
    if (!load_case("reset_after"))
      return;
    ready_mode = READY_HIGH;
    expect_range(1, expect_count);
    clear_port_statistics();
    fresh_reset();
    release_watch = 1'b1;
    release_ready_cycle = -1;
    release_cycle = cycle;
    start_stream(1, stim_count, PACE_FULL);
    wait_stream("first_after_reset", 20000);
    wait_results("first_after_reset", 20000);
    if (release_ready_cycle < 0)
      fail("first_after_reset: snapshot_ready never rose after the reset");
    else if (!release_first_taken)
      fail("first_after_reset: the header offered at reset release was not taken at the first edge with snapshot_ready high");
    else
      $display("NOTE: first_after_reset: snapshot_ready rose %0d cycles after rst_n", release_ready_cycle - release_cycle);
  endtask

  // Counter mode cases
  // Every case starts from its own reset and brings the dropped-packet counter
  // to the top with one-beat drops, one per cycle, so each costs about 65,600
  // cycles. The sequencer drives the port itself with the stream driver frozen.
  localparam longint COUNTER_CASE_CYCLES = 70000;
  localparam int     COUNTER_FULL = 65535;
  localparam int     COUNTER_BEAT_LIMIT = 1000;
  localparam int     COUNTER_RESULT_LIMIT = 2000;
  localparam logic [63:0] DROP_BEAT = {TYPE_READOUT, 4'h0, 8'd96, 48'd0};
  localparam logic [63:0] SNAPSHOT_HEADER = {TYPE_SNAPSHOT, 4'h0, 8'd7, 48'd0};

  function automatic logic [63:0] configuration_beat(input int register, input logic [31:0] value,
                                                     input int range_cell = 0);
    return {TYPE_CONFIGURATION, 4'(register), 8'(range_cell), 16'd0, value};
  endfunction

  function automatic logic [63:0] mode_write(input bit mode, input int exponent);
    return configuration_beat(0, {15'd0, mode, 12'd0, 4'(exponent)});
  endfunction

  function automatic int counter_cases(input int group);
    case (group)
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 2;
      default: return 0;
    endcase
  endfunction

  task automatic counter_offer(input logic first, input logic last, input logic [63:0] data);
    snapshot_valid = 1'b1;
    snapshot_first = first;
    snapshot_last = last;
    snapshot_data = data;
  endtask

  task automatic counter_idle();
    snapshot_valid = 1'b0;
    snapshot_first = 1'b0;
    snapshot_last = 1'b0;
    snapshot_data = '0;
  endtask

  task automatic counter_send(input string what, input logic first, input logic last, input logic [63:0] data);
    int waited = 0;
    counter_offer(first, last, data);
    step();
    while (!beat_taken && waited < COUNTER_BEAT_LIMIT) begin
      step();
      waited++;
    end
    counter_idle();
    if (!beat_taken)
      fail($sformatf("counter %s: beat %h was not taken in %0d cycles", what, data, COUNTER_BEAT_LIMIT));
  endtask

  // Ramp counter, kept in a clocked block because a sequencer step per cycle
  // would double the time of a ramp
  int   counter_left = 0;
  event counter_ramp_done;

  always @(posedge clk) begin
    if (counter_left > 0 && rst_n === 1'b1 && snapshot_valid === 1'b1 && snapshot_ready === 1'b1) begin
      counter_left--;
      if (counter_left == 0)
        -> counter_ramp_done;
    end
  end

  // A stalled ramp ends at the watchdog
  task automatic counter_drops(input string what, input int count);
    $display("NOTE: counter %s: %0d drops from cycle %0d", what, count, cycle);
    counter_left = count;
    counter_offer(1'b1, 1'b1, DROP_BEAT);
    @(counter_ramp_done);
    #(period_ns * 0.3);
    counter_idle();
  endtask

  task automatic counter_reset(input string what);
    $display("NOTE: counter %s: from cycle %0d", what, cycle);
    counter_idle();
    ready_mode = READY_HIGH;
    fresh_reset();
    release_watch = 1'b1;
    release_ready_cycle = -1;
    release_first_taken = 1'b0;
    release_cycle = cycle;
  endtask

  task automatic counter_check_release(input string what);
    if (!release_first_taken)
      fail($sformatf("counter %s: the header offered at reset release was not taken at the first edge with snapshot_ready high",
                     what));
  endtask

  // Readout whose header must carry the expected count
  task automatic counter_readout(input string what, input int range_cell, input int expected,
                                 input logic [31:0] value = '0);
    int waited = 0;
    int packets;
    logic [63:0] request;
    logic [63:0] wanted;
    packets = counter_packets;
    request = {TYPE_READOUT, 4'h0, 8'(range_cell), 16'd0, value};
    wanted = {TYPE_READOUT, 4'h0, 8'(range_cell), 32'd0, 16'(expected)};
    counter_send(what, 1'b1, 1'b1, request);
    while (counter_packets == packets && waited < COUNTER_RESULT_LIMIT) begin
      step();
      waited++;
    end
    if (counter_packets == packets)
      fail($sformatf("counter %s: no result packet for the readout of cell %0d", what, range_cell));
    else if (counter_header[15:0] !== 16'(expected))
      fail($sformatf("counter %s: readout of cell %0d reports %0d dropped packets, expected %0d",
                     what, range_cell, counter_header[15:0], expected));
    else if (counter_header !== wanted)
      fail($sformatf("counter %s: result header %h, expected %h", what, counter_header, wanted));
    else
      $display("NOTE: counter %s: readout of cell %0d reports %0d dropped packets", what, range_cell, expected);
  endtask

  // Mode 0 saturates, and a discarded first beat loads nothing
  task automatic counter_saturate();
    string what = "saturate";
    counter_reset(what);
    counter_send(what, 1'b0, 1'b1, mode_write(1'b1, 6));
    counter_drops(what, COUNTER_FULL + 2);
    counter_readout(what, 0, COUNTER_FULL);
  endtask

  task automatic counter_wrap();
    string what = "wrap";
    counter_reset(what);
    counter_drops(what, 1);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 4));
    counter_drops(what, COUNTER_FULL + 3);
    counter_readout(what, 0, 3);
  endtask

  // The drops just before the write saturate and the one just after wraps
  task automatic counter_mid_write();
    string what = "mode write in traffic";
    counter_reset(what);
    counter_drops(what, COUNTER_FULL + 2);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 8));
    counter_drops(what, 1);
    counter_readout(what, 0, 0);
  endtask

  // Dropped register-0 writes and the other packet kinds, all with value bit 16 set
  task automatic counter_other_writes();
    string what = "writes that keep mode 0";
    counter_reset(what);
    counter_drops(what, COUNTER_FULL);
    counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'h0001_000b));
    counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'h0001_0003));
    counter_send(what, 1'b1, 1'b0, mode_write(1'b1, 6));
    counter_send(what, 1'b0, 1'b1, 64'h0001_0000);
    counter_send(what, 1'b1, 1'b1, configuration_beat(1, 32'h0001_0000));
    counter_send(what, 1'b1, 1'b1, configuration_beat(2, 32'h0001_0000, 5));
    counter_send(what, 1'b1, 1'b1, configuration_beat(3, 32'h0001_0000, 5));
    counter_readout(what, 5, COUNTER_FULL, 32'h0001_0000);
    counter_drops(what, 1);
    counter_readout(what, 5, COUNTER_FULL);
  endtask

  // The cut snapshot is counted under mode 0, the next drop under mode 1
  task automatic counter_cut_write();
    string what = "mode write cuts a snapshot";
    counter_reset(what);
    counter_drops(what, COUNTER_FULL);
    counter_send(what, 1'b1, 1'b0, SNAPSHOT_HEADER);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 10));
    counter_drops(what, 1);
    counter_readout(what, 0, 0);
  endtask

  // A bad one-beat header that cuts an open snapshot counts twice in one cycle.
  // The mode 0 case from 65535 first sets mode 1 and then writes mode 0 with
  // every other value bit set.
  task automatic counter_double(input bit mode, input int start, input int expected);
    string what = $sformatf("double drop at %0d in mode %0d", start, mode);
    counter_reset(what);
    counter_drops(what, 1);
    if (mode) begin
      counter_send(what, 1'b1, 1'b1, mode_write(1'b1, start == COUNTER_FULL ? 4 : 8));
    end else if (start == COUNTER_FULL) begin
      counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 4));
      counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'hfffe_fffa));
    end
    counter_drops(what, start - 1);
    counter_send(what, 1'b1, 1'b0, SNAPSHOT_HEADER);
    counter_send(what, 1'b1, 1'b1, DROP_BEAT);
    counter_readout(what, 0, expected);
  endtask

  task automatic counter_first_beat();
    string what = "mode write first after reset";
    counter_reset(what);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 6));
    counter_check_release(what);
    counter_drops(what, COUNTER_FULL + 1);
    counter_readout(what, 0, 0);
  endtask

  // The reset falls while a drop is offered and the same header waits at
  // release. The last beat taken before it is a mode write, which the port
  // register still holds after the reset.
  task automatic counter_reset_traffic();
    string what = "reset in mode 1";
    counter_reset(what);
    counter_drops(what, 1);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 5));
    counter_drops(what, 1000);
    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 5));
    counter_offer(1'b1, 1'b1, DROP_BEAT);
    rst_n = 1'b0;
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    release_watch = 1'b1;
    release_ready_cycle = -1;
    release_first_taken = 1'b0;
    release_cycle = cycle;
    counter_drops(what, COUNTER_FULL + 1);
    counter_check_release(what);
    counter_readout(what, 0, COUNTER_FULL);
  endtask

  task automatic run_counter_group(input int group);
    check_results_received();
    expect_range(1, 0);
    driver_freeze = 1'b1;
    noise_enable = 1'b0;
    counter_capture = 1'b1;
    case (group)
      1: begin
        counter_saturate();
        counter_wrap();
      end
      2: begin
        counter_mid_write();
        counter_other_writes();
        counter_cut_write();
      end
      3: begin
        counter_double(1'b0, COUNTER_FULL - 1, COUNTER_FULL);
        counter_double(1'b1, COUNTER_FULL - 1, 0);
        counter_double(1'b0, COUNTER_FULL, COUNTER_FULL);
        counter_double(1'b1, COUNTER_FULL, 1);
      end
      4: begin
        counter_first_beat();
        counter_reset_traffic();
      end
      default: fail($sformatf("unknown counter group %0d", group));
    endcase
  endtask

  // End of run
  function automatic void check_results_received();
    if (expect_next <= expect_last)
      fail($sformatf("%0d expected result beats of %s not received", expect_last - expect_next + 1, loaded_case));
  endfunction

  task automatic finish_run();
    int total;
    check_results_received();
    total = error_count + checker_errors;
    $display("NOTE: %s: %0d result beats, %0d mismatches, %0d beyond the expected, %0d protocol errors",
             test_name, result_beats, mismatches, extra_beats, checker_errors);
    if (first_mismatch != "")
      $display("NOTE: first mismatch at %s", first_mismatch);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      seed_given = 1'b1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_directory));
    void'($value$plusargs("counter=%d", counter_group));
    watchdog_cycles = WATCHDOG_CYCLES + longint'(counter_cases(counter_group)) * COUNTER_CASE_CYCLES;
    gap_random = shuffle(32'h9E3779B9 ^ seed);
    ready_random = shuffle(32'h85EBCA6B ^ seed);
    choice_random = shuffle(32'hC2B2AE35 ^ seed);
    noise_random = shuffle(32'h27D4EB2F ^ seed);
    $display("NOTE: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "spacing": test_spacing();
      "readouts": run_case("readouts", PACE_FULL, READY_HIGH, 40000);
      "cells": run_case("cells", PACE_FULL, READY_HIGH, 60000);
      "errors": run_case("errors", PACE_RANDOM, READY_HIGH, 40000);
      "arithmetic": run_case("arithmetic", PACE_FULL, READY_HIGH, 60000);
      "reset": test_reset();
      "backpressure": test_backpressure();
      "first_after_reset": test_first_after_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle_cycles(200);
    if (counter_group != 0)
      run_counter_group(counter_group);
    finish_run();
  end

endmodule
