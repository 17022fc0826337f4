`timescale 1ns / 1ps
// Self-checking testbench of one rotation tile at its own ports
module rot_tile_tb;
  import baffin_pkg::*;

  localparam int CASE_DEPTH = 16384;
  localparam int EPOCH_DEPTH = 32;
  localparam int WAVE_DEPTH = 512;
  localparam int EVENT_DEPTH = 2048;
  localparam int MEMORY_WORDS = 512;
  localparam int CHANNELS = 8;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 80;
  localparam int WRITE_MARGIN = 8;
  localparam int REPORT_LIMIT = 24;
  localparam longint WATCHDOG_CYCLES = 20000;

  // Record kinds of a case file
  localparam logic [3:0] KIND_HEADER = 4'd0;
  localparam logic [3:0] KIND_EPOCH = 4'd1;
  localparam logic [3:0] KIND_WAVE = 4'd2;
  localparam logic [3:0] KIND_EAST_IN = 4'd3;
  localparam logic [3:0] KIND_EAST_OUT = 4'd4;
  localparam logic [3:0] KIND_WEST_IN = 4'd5;
  localparam logic [3:0] KIND_WEST_OUT = 4'd6;
  localparam logic [3:0] KIND_WORD = 4'd7;

  // Memory event kinds
  localparam int EVENT_READ = 0;
  localparam int EVENT_WRITE = 1;
  localparam int EVENT_READOUT = 2;

  // Ports
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic [1:0]                    tile_index = 2'd0;
  logic                          eastward_in_tag_valid = 1'b0;
  logic [TAG_BITS-1:0]           eastward_in_tag = '0;
  logic                          eastward_in_data_valid = 1'b0;
  logic [RESIDUAL_BITS-1:0]      eastward_in_data = '0;
  logic                          eastward_out_tag_valid;
  logic [TAG_BITS-1:0]           eastward_out_tag;
  logic                          eastward_out_data_valid;
  logic [RESIDUAL_BITS-1:0]      eastward_out_data;
  logic                          westward_in_tag_valid;
  logic [TAG_BITS-1:0]           westward_in_tag;
  logic                          westward_in_data_valid;
  logic [RESIDUAL_BITS-1:0]      westward_in_data;
  logic                          westward_out_tag_valid;
  logic [TAG_BITS-1:0]           westward_out_tag;
  logic                          westward_out_data_valid;
  logic [RESIDUAL_BITS-1:0]      westward_out_data;
  logic                          factor_request;
  logic                          factor_write;
  logic                          factor_readout;
  logic [SLOT_BITS-1:0]          factor_slot;
  logic [2:0]                    factor_word;
  logic [FACTOR_ADDRESS_BITS-1:0] factor_address;
  logic [63:0]                   factor_write_data;
  logic [63:0]                   factor_read_data = '0;
  logic                          test_mode = 1'b0;
  logic                          scan_en = 1'b0;
  logic [3:0]                    scan_in = '0;
  logic [3:0]                    scan_out;

  // Westward input from the bench, or from the tile's own eastward output at
  // the east end of the row, as the top wires it
  logic                          west_drive_tag_valid = 1'b0;
  logic [TAG_BITS-1:0]           west_drive_tag = '0;
  logic                          west_drive_data_valid = 1'b0;
  logic [RESIDUAL_BITS-1:0]      west_drive_data = '0;
  logic                          loopback = 1'b0;

  assign westward_in_tag_valid = loopback ? eastward_out_tag_valid : west_drive_tag_valid;
  assign westward_in_tag = loopback ? eastward_out_tag : west_drive_tag;
  assign westward_in_data_valid = loopback ? eastward_out_data_valid : west_drive_data_valid;
  assign westward_in_data = loopback ? eastward_out_data : west_drive_data;

  rot_tile dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .tile_index             (tile_index),
    .eastward_in_tag_valid  (eastward_in_tag_valid),
    .eastward_in_tag        (eastward_in_tag),
    .eastward_in_data_valid (eastward_in_data_valid),
    .eastward_in_data       (eastward_in_data),
    .eastward_out_tag_valid (eastward_out_tag_valid),
    .eastward_out_tag       (eastward_out_tag),
    .eastward_out_data_valid(eastward_out_data_valid),
    .eastward_out_data      (eastward_out_data),
    .westward_in_tag_valid  (westward_in_tag_valid),
    .westward_in_tag        (westward_in_tag),
    .westward_in_data_valid (westward_in_data_valid),
    .westward_in_data       (westward_in_data),
    .westward_out_tag_valid (westward_out_tag_valid),
    .westward_out_tag       (westward_out_tag),
    .westward_out_data_valid(westward_out_data_valid),
    .westward_out_data      (westward_out_data),
    .factor_request         (factor_request),
    .factor_write           (factor_write),
    .factor_readout         (factor_readout),
    .factor_slot            (factor_slot),
    .factor_word            (factor_word),
    .factor_address         (factor_address),
    .factor_write_data      (factor_write_data),
    .factor_read_data       (factor_read_data),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // Run options
  string  case_name = "";
  string  case_directory = "tests/tile_cases";
  real    period_ns = 8.5;
  int     seed = 1;

  // Case
  logic [79:0] case_memory [CASE_DEPTH];
  int     tile = 0;
  int     epoch_count = 0;
  int     epoch_reset [EPOCH_DEPTH];
  int     epoch_length [EPOCH_DEPTH];
  int     epoch_first_wave [EPOCH_DEPTH];
  int     wave_count = 0;
  int     wave_slot [WAVE_DEPTH];
  logic [TAG_BITS-1:0] wave_tag [WAVE_DEPTH];
  logic [RESIDUAL_BITS-1:0] east_in [WAVE_DEPTH][8];
  logic [RESIDUAL_BITS-1:0] east_out [WAVE_DEPTH][8];
  logic [RESIDUAL_BITS-1:0] west_in [WAVE_DEPTH][8];
  logic [RESIDUAL_BITS-1:0] west_out [WAVE_DEPTH][8];
  logic [63:0] wave_word [WAVE_DEPTH][WORDS_PER_CELL];

  // Geometry of the tile under test
  int     east_inputs = 0;
  int     east_outputs = 0;
  int     west_inputs = 0;
  int     west_outputs = 0;
  int     east_words = 0;
  int     west_delay = 0;
  int     west_arrival = 0;

  // Bookkeeping
  int     error_count = 0;
  longint cycle = 0;
  longint checked_accesses = 0;
  longint checked_elements = 0;
  longint checked_tags = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Free values
  int unsigned random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // Tag fields
  function automatic int tag_cell(input logic [TAG_BITS-1:0] value);
    return int'(value[TAG_CELL_LSB +: CELL_BITS]);
  endfunction

  function automatic bit tag_first(input logic [TAG_BITS-1:0] value);
    return value[TAG_FIRST_BIT];
  endfunction

  function automatic bit tag_readout(input logic [TAG_BITS-1:0] value);
    return value[TAG_READOUT_BIT];
  endfunction

  // Start cycle of each row relative to the issue of its wave
  function automatic int row_start(input int row);
    int start = 0;
    for (int r = 1; r <= row; r++)
      start += ROW_DELAY + ((r > 4) ? westward_delay(8 - r) : 0);
    return start;
  endfunction

  // Case loading
  task automatic load_case();
    string path;
    int    count;
    int    wave;
    logic [79:0] entry;
    logic [3:0]  kind;
    int    aux;
    path = {case_directory, "/", case_name, ".hex"};
    for (int i = 0; i < CASE_DEPTH; i++)
      case_memory[i] = '0;
    $readmemh(path, case_memory);
    entry = case_memory[0];
    count = int'(entry[31:0]);
    if (entry[79:76] != KIND_HEADER || count == 0 || count >= CASE_DEPTH) begin
      fail($sformatf("case file %s is missing or has no header", path));
      return;
    end
    tile = int'(entry[65:64]);
    wave = -1;
    for (int i = 1; i <= count; i++) begin
      entry = case_memory[i];
      kind = entry[79:76];
      aux = int'(entry[75:64]);
      case (kind)
        KIND_EPOCH: begin
          epoch_reset[epoch_count] = aux;
          epoch_length[epoch_count] = int'(entry[31:0]);
          epoch_first_wave[epoch_count] = wave_count;
          epoch_count++;
        end
        KIND_WAVE: begin
          wave = wave_count;
          wave_slot[wave] = int'(entry[47:16]);
          wave_tag[wave] = entry[15:0];
          wave_count++;
        end
        KIND_EAST_IN: east_in[wave][aux] = entry[RESIDUAL_BITS-1:0];
        KIND_EAST_OUT: east_out[wave][aux] = entry[RESIDUAL_BITS-1:0];
        KIND_WEST_IN: west_in[wave][aux] = entry[RESIDUAL_BITS-1:0];
        KIND_WEST_OUT: west_out[wave][aux] = entry[RESIDUAL_BITS-1:0];
        KIND_WORD: wave_word[wave][aux] = entry[63:0];
        default: fail($sformatf("record %0d of %s has kind %0d", i, path, kind));
      endcase
    end
    epoch_first_wave[epoch_count] = wave_count;
    if (epoch_count == 0 || epoch_reset[0] < RESET_CYCLES)
      fail($sformatf("case file %s has no epoch, or a short reset", path));

    east_inputs = CHANNELS - tile;
    east_outputs = CHANNELS - 1 - tile;
    west_inputs = tile + 1;
    west_outputs = tile;
    east_words = (tile < 2) ? 4 : 3;
    west_delay = westward_delay(tile);
    west_arrival = row_start(CHANNELS - 1 - tile) - row_start(tile);
  endtask

  // Factor memory and its expected accesses. Each access must match the
  // oldest open event at its address in wave order, so that a row that reads
  // or writes out of turn with an earlier wave of the same cell is caught.
  logic [63:0] memory [MEMORY_WORDS];
  bit          event_open [EVENT_DEPTH];
  int          event_kind [EVENT_DEPTH];
  bit          event_required [EVENT_DEPTH];
  int          event_address [EVENT_DEPTH];
  longint      event_order [EVENT_DEPTH];
  longint      event_from [EVENT_DEPTH];
  longint      event_until [EVENT_DEPTH];
  logic [63:0] event_data [EVENT_DEPTH];
  int          event_slot [EVENT_DEPTH];
  int          event_word [EVENT_DEPTH];
  int          event_next = 0;

  task automatic add_event(input int kind, input bit required, input int address, input longint order,
                           input longint from, input longint deadline, input logic [63:0] data,
                           input int slot, input int word);
    if (event_open[event_next])
      fail("bench: event table full");
    event_open[event_next] = 1'b1;
    event_kind[event_next] = kind;
    event_required[event_next] = required;
    event_address[event_next] = address;
    event_order[event_next] = order;
    event_from[event_next] = from;
    event_until[event_next] = deadline;
    event_data[event_next] = data;
    event_slot[event_next] = slot;
    event_word[event_next] = word;
    event_next = (event_next + 1) % EVENT_DEPTH;
  endtask

  function automatic void clear_events();
    for (int i = 0; i < EVENT_DEPTH; i++)
      event_open[i] = 1'b0;
  endfunction

  // A wave's accesses, entered at its first tag. Words of the westward row
  // open at that row's tag; a readout may read any word from the first tag on.
  task automatic add_wave_events(input int wave, input longint issue);
    int     cell_number = tag_cell(wave_tag[wave]);
    bit     first = tag_first(wave_tag[wave]);
    longint east_tag = issue + row_start(tile);
    longint west_tag = issue + row_start(CHANNELS - 1 - tile);
    longint east_until = east_tag + ROW_DELAY + TAG_LEAD + east_outputs + WRITE_MARGIN;
    longint west_until = west_tag + ROW_DELAY + west_delay + TAG_LEAD + west_outputs + WRITE_MARGIN;
    for (int w = 0; w < WORDS_PER_CELL; w++) begin
      longint order = 4 * (longint'(wave) * WORDS_PER_CELL + w);
      int address = WORDS_PER_CELL * cell_number + w;
      bit east = w < east_words;
      if (tag_readout(wave_tag[wave])) begin
        add_event(EVENT_READOUT, !first, address, order, east_tag, west_until, '0,
                  int'(wave_tag[wave][TAG_SLOT_LSB +: SLOT_BITS]), w);
      end else begin
        add_event(EVENT_READ, !first, address, order, east ? east_tag : west_tag,
                  east ? east_until : west_until, '0, 0, w);
        add_event(EVENT_WRITE, 1'b1, address, order + 1, east ? east_tag : west_tag,
                  east ? east_until : west_until, wave_word[wave][w], 0, w);
      end
    end
  endtask

  function automatic string event_name(input int index);
    string kind = (event_kind[index] == EVENT_READ) ? "read" :
                  (event_kind[index] == EVENT_WRITE) ? "write" : "readout read";
    return $sformatf("%s of cell %0d word %0d (wave %0d)", kind, event_address[index] / WORDS_PER_CELL,
                     event_address[index] % WORDS_PER_CELL, event_order[index] / (4 * WORDS_PER_CELL));
  endfunction

  // One access against the open events at its address
  task automatic match_access(input longint now, input bit write, input bit readout, input int slot,
                              input int word, input int address, input logic [63:0] data);
    int kind = write ? EVENT_WRITE : (readout ? EVENT_READOUT : EVENT_READ);
    string what = $sformatf("%s at address %0d", write ? "write" : (readout ? "readout read" : "read"), address);
    checked_accesses++;
    if (write && readout)
      fail($sformatf("%s with factor_readout high", what));
    forever begin
      int oldest = -1;
      for (int i = 0; i < EVENT_DEPTH; i++)
        if (event_open[i] && event_address[i] == address && (oldest < 0 || event_order[i] < event_order[oldest]))
          oldest = i;
      if (oldest < 0) begin
        fail($sformatf("%s with no row of that cell and word in flight", what));
        return;
      end
      if (now < event_from[oldest]) begin
        fail($sformatf("%s before its row's tag: next is the %s", what, event_name(oldest)));
        return;
      end
      if (event_kind[oldest] == kind) begin
        event_open[oldest] = 1'b0;
        if (write && data !== event_data[oldest])
          fail($sformatf("%s: data %016h, expected %016h for the %s", what, data, event_data[oldest],
                         event_name(oldest)));
        if (readout && (slot != event_slot[oldest] || word != event_word[oldest]))
          fail($sformatf("%s: slot %0d word %0d, expected slot %0d word %0d", what, slot, word,
                         event_slot[oldest], event_word[oldest]));
        return;
      end
      if (event_required[oldest]) begin
        fail($sformatf("%s out of turn: next is the %s", what, event_name(oldest)));
        return;
      end
      event_open[oldest] = 1'b0;
    end
  endtask

  function automatic void expire_events(input longint now);
    for (int i = 0; i < EVENT_DEPTH; i++)
      if (event_open[i] && now > event_until[i]) begin
        if (event_required[i])
          fail($sformatf("missing %s", event_name(i)));
        event_open[i] = 1'b0;
      end
  endfunction

  function automatic int open_events();
    int count = 0;
    for (int i = 0; i < EVENT_DEPTH; i++)
      count += int'(event_open[i]);
    return count;
  endfunction

  // Expected outputs of one cycle
  bit                       expect_east_tag;
  logic [TAG_BITS-1:0]      expect_east_tag_value;
  bit                       expect_east_data;
  logic [RESIDUAL_BITS-1:0] expect_east_data_value;
  bit                       expect_west_tag;
  logic [TAG_BITS-1:0]      expect_west_tag_value;
  bit                       expect_west_data;
  logic [RESIDUAL_BITS-1:0] expect_west_data_value;

  function automatic void clear_expected();
    expect_east_tag = 1'b0;
    expect_east_data = 1'b0;
    expect_west_tag = 1'b0;
    expect_west_data = 1'b0;
  endfunction

  // Stimulus of one cycle
  bit                       drive_east_tag;
  logic [TAG_BITS-1:0]      drive_east_tag_value;
  bit                       drive_east_data;
  logic [RESIDUAL_BITS-1:0] drive_east_data_value;
  bit                       drive_west_tag;
  logic [TAG_BITS-1:0]      drive_west_tag_value;
  bit                       drive_west_data;
  logic [RESIDUAL_BITS-1:0] drive_west_data_value;

  function automatic void clear_drive();
    drive_east_tag = 1'b0;
    drive_east_data = 1'b0;
    drive_west_tag = 1'b0;
    drive_west_data = 1'b0;
  endfunction

  // What one wave drives and expects in cycle rel after the release
  task automatic wave_cycle(input int wave, input longint release_cycle, input longint rel);
    longint issue = SLOT_CYCLES * longint'(wave_slot[wave]);
    longint east_tag = issue + row_start(tile);
    longint west_tag = east_tag + west_arrival;
    longint east_leave = east_tag + ROW_DELAY;
    longint west_leave = west_tag + ROW_DELAY + west_delay;
    bit     update = !tag_readout(wave_tag[wave]);

    if (rel == east_tag) begin
      drive_east_tag = 1'b1;
      drive_east_tag_value = wave_tag[wave];
      add_wave_events(wave, release_cycle + issue);
    end
    if (update && rel >= east_tag + TAG_LEAD && rel < east_tag + TAG_LEAD + east_inputs) begin
      drive_east_data = 1'b1;
      drive_east_data_value = east_in[wave][rel - east_tag - TAG_LEAD];
    end
    if (!loopback && rel == west_tag) begin
      drive_west_tag = 1'b1;
      drive_west_tag_value = wave_tag[wave];
    end
    if (!loopback && update && rel >= west_tag + TAG_LEAD && rel < west_tag + TAG_LEAD + west_inputs) begin
      drive_west_data = 1'b1;
      drive_west_data_value = west_in[wave][rel - west_tag - TAG_LEAD];
    end

    if (rel == east_leave) begin
      if (expect_east_tag)
        fail("bench: two eastward tags in one cycle");
      expect_east_tag = 1'b1;
      expect_east_tag_value = wave_tag[wave];
    end
    if (update && rel >= east_leave + TAG_LEAD && rel < east_leave + TAG_LEAD + east_outputs) begin
      if (expect_east_data)
        fail("bench: two eastward elements in one cycle");
      expect_east_data = 1'b1;
      expect_east_data_value = east_out[wave][rel - east_leave - TAG_LEAD];
    end
    if (rel == west_leave) begin
      if (expect_west_tag)
        fail("bench: two westward tags in one cycle");
      expect_west_tag = 1'b1;
      expect_west_tag_value = wave_tag[wave];
    end
    if (update && rel >= west_leave + TAG_LEAD && rel < west_leave + TAG_LEAD + west_outputs) begin
      if (expect_west_data)
        fail("bench: two westward elements in one cycle");
      expect_west_data = 1'b1;
      expect_west_data_value = west_out[wave][rel - west_leave - TAG_LEAD];
    end
  endtask

  function automatic longint wave_end(input int wave);
    return SLOT_CYCLES * longint'(wave_slot[wave]) + row_start(CHANNELS - 1 - tile) + ROW_DELAY + west_delay
           + TAG_LEAD + CHANNELS + WRITE_MARGIN;
  endfunction

  // Output checks
  task automatic check_idle(input string when);
    if (eastward_out_tag_valid || eastward_out_data_valid)
      fail($sformatf("eastward output valid %s", when));
    if (tile != 0 && (westward_out_tag_valid || westward_out_data_valid))
      fail($sformatf("westward output valid %s", when));
    if (factor_request)
      fail($sformatf("factor_request high %s (address %0d, write %0b)", when, factor_address, factor_write));
  endtask

  task automatic check_outputs();
    if (eastward_out_tag_valid !== expect_east_tag)
      fail($sformatf("eastward_out_tag_valid %0b, expected %0b", eastward_out_tag_valid, expect_east_tag));
    else if (expect_east_tag) begin
      checked_tags++;
      if (eastward_out_tag !== expect_east_tag_value)
        fail($sformatf("eastward_out_tag %04h, expected %04h", eastward_out_tag, expect_east_tag_value));
    end
    if (eastward_out_data_valid !== expect_east_data)
      fail($sformatf("eastward_out_data_valid %0b, expected %0b", eastward_out_data_valid, expect_east_data));
    else if (expect_east_data) begin
      checked_elements++;
      if (eastward_out_data !== expect_east_data_value)
        fail($sformatf("eastward_out_data %010h, expected %010h", eastward_out_data, expect_east_data_value));
    end

    // The westward output of the west end leads nowhere and is left unchecked
    if (tile == 0)
      return;
    if (westward_out_tag_valid !== expect_west_tag)
      fail($sformatf("westward_out_tag_valid %0b, expected %0b", westward_out_tag_valid, expect_west_tag));
    else if (expect_west_tag) begin
      checked_tags++;
      if (westward_out_tag !== expect_west_tag_value)
        fail($sformatf("westward_out_tag %04h, expected %04h", westward_out_tag, expect_west_tag_value));
    end
    if (westward_out_data_valid !== expect_west_data)
      fail($sformatf("westward_out_data_valid %0b, expected %0b", westward_out_data_valid, expect_west_data));
    else if (expect_west_data) begin
      checked_elements++;
      if (westward_out_data !== expect_west_data_value)
        fail($sformatf("westward_out_data %010h, expected %010h", westward_out_data, expect_west_data_value));
    end
  endtask

  // Reads and writes keep to alternate cycles of the frame
  int read_parity = -1;
  int write_parity = -1;

  function automatic void check_parity(input bit write, input longint rel);
    int parity = int'(rel & 1);
    if (write) begin
      if (write_parity < 0)
        write_parity = parity;
      else if (parity != write_parity)
        fail("write on a read cycle");
    end else begin
      if (read_parity < 0)
        read_parity = parity;
      else if (parity != read_parity)
        fail("read on a write cycle");
    end
    if (read_parity >= 0 && read_parity == write_parity)
      fail("reads and writes on the same cycles of the frame");
  endfunction

  // Clock
  always #(period_ns / 2.0) clk = ~clk;

  // Read pipeline of the memory: a word read in cycle c is on the pins in c + 2
  bit          read_pending [2];
  logic [63:0] read_word [2];

  // Main loop: everything happens mid-cycle, at the falling edge, so that the
  // tile's outputs of the cycle are settled and its inputs are set for the
  // edge that ends the cycle.
  task automatic run_case();
    longint reset_start = 0;
    longint release_cycle = 0;
    longint stop = 0;
    int     first_wave = 0;
    int     epoch = 0;

    for (int i = 0; i < MEMORY_WORDS; i++)
      memory[i] = random_word();
    for (int i = 0; i < 2; i++)
      read_pending[i] = 1'b0;
    clear_events();

    while (epoch < epoch_count) begin
      bit last = (epoch == epoch_count - 1);
      release_cycle = reset_start + epoch_reset[epoch];
      first_wave = epoch_first_wave[epoch];
      read_parity = -1;
      write_parity = -1;
      if (last) begin
        stop = release_cycle + DRAIN_CYCLES;
        for (int w = epoch_first_wave[epoch]; w < epoch_first_wave[epoch + 1]; w++)
          if (release_cycle + wave_end(w) + DRAIN_CYCLES > stop)
            stop = release_cycle + wave_end(w) + DRAIN_CYCLES;
      end else begin
        stop = release_cycle + epoch_length[epoch];
      end

      while (cycle < stop) begin
        longint rel = cycle - release_cycle;
        bit in_reset = cycle < release_cycle;
        bit settled = cycle >= reset_start + RESET_CYCLES;
        @(negedge clk);

        // Expected outputs and stimulus
        clear_expected();
        clear_drive();
        if (!in_reset) begin
          while (first_wave < epoch_first_wave[epoch + 1] && wave_end(first_wave) < rel)
            first_wave++;
          for (int w = first_wave; w < epoch_first_wave[epoch + 1]; w++) begin
            if (SLOT_CYCLES * longint'(wave_slot[w]) > rel)
              break;
            wave_cycle(w, release_cycle, rel);
          end
        end

        // Outputs of this cycle
        if (settled && in_reset)
          check_idle("in reset");
        else if (!in_reset) begin
          check_outputs();
          if (factor_request) begin
            check_parity(factor_write, rel);
            match_access(cycle, factor_write, factor_readout, int'(factor_slot), int'(factor_word),
                         int'(factor_address), factor_write_data);
          end
          expire_events(cycle);
        end

        // Memory
        factor_read_data = read_pending[1] ? read_word[1] : random_word();
        read_pending[1] = read_pending[0];
        read_word[1] = read_word[0];
        read_pending[0] = 1'b0;
        if (factor_request && factor_write) begin
          if (int'(factor_address) < MEMORY_WORDS)
            memory[factor_address] = factor_write_data;
        end else if (factor_request) begin
          read_pending[0] = 1'b1;
          read_word[0] = memory[factor_address];
        end

        // Inputs of this cycle
        rst_n = !in_reset;
        scan_in = 4'(next_random());
        if (in_reset) begin
          eastward_in_tag_valid = 1'b0;
          eastward_in_tag = '0;
          eastward_in_data_valid = 1'b0;
          eastward_in_data = '0;
          west_drive_tag_valid = 1'b0;
          west_drive_tag = '0;
          west_drive_data_valid = 1'b0;
          west_drive_data = '0;
        end else begin
          eastward_in_tag_valid = drive_east_tag;
          eastward_in_tag = drive_east_tag ? drive_east_tag_value : TAG_BITS'(next_random());
          eastward_in_data_valid = drive_east_data;
          eastward_in_data = drive_east_data ? drive_east_data_value : {8'(next_random()), next_random()};
          west_drive_tag_valid = drive_west_tag;
          west_drive_tag = drive_west_tag ? drive_west_tag_value : TAG_BITS'(next_random());
          west_drive_data_valid = drive_west_data;
          west_drive_data = drive_west_data ? drive_west_data_value : {8'(next_random()), next_random()};
        end
        cycle++;
      end

      if (last) begin
        expire_events(cycle + ROW_DELAY * CHANNELS);
      end else begin
        if (open_events() > 0 || first_wave < epoch_first_wave[epoch + 1])
          $display("NOTE: reset at cycle %0d cuts %0d open accesses", cycle, open_events());
        clear_events();
      end
      reset_start = cycle;
      epoch++;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "load_tile0";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_directory));
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;

    load_case();
    tile_index = 2'(tile);
    loopback = (tile == 3);
    $display("NOTE: case %s, tile %0d, %0d epochs, %0d waves, seed %0d, period %0.3f ns",
             case_name, tile, epoch_count, wave_count, seed, period_ns);
    if (error_count == 0)
      run_case();

    $display("NOTE: %0d cycles, %0d tags, %0d elements and %0d memory accesses checked",
             cycle, checked_tags, checked_elements, checked_accesses);
    if (checked_accesses == 0 || checked_elements == 0)
      fail("nothing was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("ERROR: %0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR: watchdog: %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
