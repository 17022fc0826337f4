// Readout collector and source count. Each readout read of a tile is queued
// with its slot and word number and the word captured two cycles later, until
// the readout buffer's port is free, since collector writes come before the
// result port's reads. Words land at 21 x slot + 1 + 5 x tile + word, as zeros
// when the slot's cell holds no factor, and diagonals are compared with the
// slot's threshold on the way. After the twentieth word the header is written
// and the slot is complete.
module readout_collector
  import baffin_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 phase_last,

  input  logic [3:0]                           factor_request,
  input  logic [3:0]                           factor_write,
  input  logic [3:0]                           factor_readout,
  input  logic [3:0][SLOT_BITS-1:0]            factor_slot,
  input  logic [3:0][2:0]                      factor_word,
  input  logic [3:0][63:0]                     factor_read_data,

  input  logic                                 issue,
  input  logic [SLOT_BITS-1:0]                 issue_slot,
  input  logic [6:0]                           issue_cell,
  input  logic                                 issue_initialized,
  input  logic [19:0]                          issue_noise,
  input  logic [2:0]                           issue_shift,

  input  logic                                 counter_valid,
  input  logic [SLOT_BITS-1:0]                 counter_slot,
  input  logic [15:0]                          counter_value,

  input  logic                                 result_read,
  input  logic [7:0]                           result_read_address,
  output logic                                 result_read_grant,
  output logic [63:0]                          read_data,

  output logic [PACKET_SLOTS-1:0]              complete,
  input  logic                                 complete_clear,
  input  logic [SLOT_BITS-1:0]                 complete_clear_slot
);

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [7:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return 8'(slot) * 8'(PACKET_WORDS);
  endfunction

  function automatic logic diagonal_word(input int tile, input logic [2:0] word);
    return (word == 3'd0) || (word == ((tile < 2) ? 3'd4 : 3'd3));
  endfunction

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Issue and counter staging
  logic                 issue_hold;
  logic [SLOT_BITS-1:0] issue_hold_slot;
  logic [6:0]           issue_hold_cell;
  logic                 issue_hold_initialized;
  logic [19:0]          issue_hold_noise;
  logic [2:0]           issue_hold_shift;
  logic                 issue_stage_clk;
  logic                 counter_hold;
  logic [SLOT_BITS-1:0] counter_hold_slot;
  logic [15:0]          counter_hold_value;
  logic                 counter_stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_hold   <= 1'b0;
      counter_hold <= 1'b0;
    end else begin
      issue_hold   <= issue;
      counter_hold <= counter_valid;
    end
  end

  clock_gate u_issue_stage_gate (
    .clk      (clk),
    .enable   (phase_last),
    .test_mode(test_mode),
    .gated_clk(issue_stage_clk)
  );

  always_ff @(posedge issue_stage_clk) begin
    issue_hold_slot        <= issue_slot;
    issue_hold_cell        <= issue_cell;
    issue_hold_initialized <= issue_initialized;
    issue_hold_noise       <= issue_noise;
    issue_hold_shift       <= issue_shift;
  end

  clock_gate u_counter_stage_gate (
    .clk      (clk),
    .enable   (counter_valid),
    .test_mode(test_mode),
    .gated_clk(counter_stage_clk)
  );

  always_ff @(posedge counter_stage_clk) begin
    counter_hold_slot  <= counter_slot;
    counter_hold_value <= counter_value;
  end

  // Slot state, latched at issue
  logic [PACKET_SLOTS-1:0][6:0]  slot_cell;
  logic [PACKET_SLOTS-1:0]       slot_initialized;
  logic [PACKET_SLOTS-1:0][19:0] slot_noise;
  logic [PACKET_SLOTS-1:0][2:0]  slot_shift;
  logic [PACKET_SLOTS-1:0][15:0] slot_counter;

  for (genvar s = 0; s < PACKET_SLOTS; s++) begin : g_slot
    logic state_clk;
    logic counter_clk;

    clock_gate u_state_gate (
      .clk      (clk),
      .enable   (issue_hold && issue_hold_slot == SLOT_BITS'(s)),
      .test_mode(test_mode),
      .gated_clk(state_clk)
    );

    logic [6:0]  cell_held;
    logic        initialized_held;
    logic [19:0] noise_held;
    logic [2:0]  shift_held;
    logic [15:0] counter_held;

    always_ff @(posedge state_clk) begin
      cell_held        <= issue_hold_cell;
      initialized_held <= issue_hold_initialized;
      noise_held       <= issue_hold_noise;
      shift_held       <= issue_hold_shift;
    end

    assign slot_cell[s]        = cell_held;
    assign slot_initialized[s] = initialized_held;
    assign slot_noise[s]       = noise_held;
    assign slot_shift[s]       = shift_held;
    assign slot_counter[s]     = counter_held;

    clock_gate u_counter_gate (
      .clk      (clk),
      .enable   (counter_hold && counter_hold_slot == SLOT_BITS'(s)),
      .test_mode(test_mode),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      counter_held <= counter_hold_value;
    end
  end

  // Coarse gate, open while a readout is outstanding
  logic [3:0] outstanding;
  logic       collecting;
  logic       collector_clk;
  logic       header_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      collecting  <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(issue_hold) - 4'(header_grant);
      collecting  <= (outstanding + 4'(issue_hold) - 4'(header_grant)) != 4'd0;
    end
  end

  clock_gate u_collector_gate (
    .clk      (clk),
    .enable   (collecting | issue_hold | resetting),
    .test_mode(test_mode),
    .gated_clk(collector_clk)
  );

  // Checks are off in scan test and until the reset that follows it, since
  // test mode opens every clock gate and the functional state is free
  logic scan_seen;
  logic checks_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seen <= 1'b0;
    end else begin
      scan_seen <= scan_seen | test_mode;
    end
  end

  assign checks_off = !rst_n || test_mode || scan_seen;

  // Tile queues
  logic [3:0]                queue_nonempty;
  logic [3:0]                queue_pop;
  logic [3:0][SLOT_BITS-1:0] head_slot;
  logic [3:0][7:0]           head_address;
  logic [3:0]                head_diagonal;
  logic [3:0][63:0]          head_data;

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic                                  take_valid;
    logic [SLOT_BITS-1:0]                  take_slot;
    logic [2:0]                            take_word;
    logic                                  capture_valid;
    logic [SLOT_BITS-1:0]                  capture_slot;
    logic [2:0]                            capture_word;
    logic [QUEUE_DEPTH-1:0]                entry_free;
    logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] entry_slot;
    logic [QUEUE_DEPTH-1:0][7:0]           entry_address;
    logic [QUEUE_DEPTH-1:0]                entry_diagonal;
    logic [QUEUE_DEPTH-1:0][63:0]          entry_data;
    logic [1:0]                            queue_read;
    logic [2:0]                            queue_count;

    // Read data follows the tile's request by two cycles
    always_ff @(posedge collector_clk or negedge rst_n) begin
      if (!rst_n) begin
        take_valid    <= 1'b0;
        take_slot     <= '0;
        take_word     <= '0;
        capture_valid <= 1'b0;
        capture_slot  <= '0;
        capture_word  <= '0;
      end else begin
        take_valid    <= factor_request[t] & factor_readout[t] & ~factor_write[t];
        take_slot     <= factor_slot[t];
        take_word     <= factor_word[t];
        capture_valid <= take_valid;
        capture_slot  <= take_slot;
        capture_word  <= take_word;
      end
    end

    // A cell without a factor reads as zeros
    logic capture_initialized;

    always_comb begin
      capture_initialized = 1'b0;
      for (int s = 0; s < PACKET_SLOTS; s++) begin
        if (capture_slot == SLOT_BITS'(s)) begin
          capture_initialized = slot_initialized[s];
        end
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk      (collector_clk),
        .enable   (capture_valid & entry_free[i]),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      logic [SLOT_BITS-1:0] slot_held;
      logic [7:0]           address_held;
      logic                 diagonal_held;
      logic [63:0]          data_held;

      always_ff @(posedge entry_clk) begin
        slot_held     <= capture_slot;
        address_held  <= slot_base(capture_slot) + 8'd1 + 8'(WORDS_PER_CELL * t) + 8'(capture_word);
        diagonal_held <= diagonal_word(t, capture_word);
        data_held     <= capture_initialized ? factor_read_data[t] : 64'd0;
      end

      assign entry_slot[i]     = slot_held;
      assign entry_address[i]  = address_held;
      assign entry_diagonal[i] = diagonal_held;
      assign entry_data[i]     = data_held;
    end

    always_ff @(posedge collector_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_free  <= QUEUE_DEPTH'(1);
        queue_read  <= 2'd0;
        queue_count <= 3'd0;
      end else begin
        if (capture_valid) begin
          entry_free <= {entry_free[QUEUE_DEPTH-2:0], entry_free[QUEUE_DEPTH-1]};
        end
        if (queue_pop[t]) begin
          queue_read <= queue_read + 2'd1;
        end
        queue_count <= queue_count + 3'(capture_valid) - 3'(queue_pop[t]);
      end
    end

    assign queue_nonempty[t] = queue_count != 3'd0;
    assign head_slot[t]      = entry_slot[queue_read];
    assign head_address[t]   = entry_address[queue_read];
    assign head_diagonal[t]  = entry_diagonal[queue_read];
    assign head_data[t]      = entry_data[queue_read];

    queue_bounded : assert property (@(posedge collector_clk) disable iff (checks_off)
      capture_valid |-> (queue_count < 3'(QUEUE_DEPTH) || queue_pop[t]));
  end

  // Port choice: headers, then tile words in turn, then result reads
  logic [PACKET_SLOTS-1:0][4:0] word_count;
  logic [PACKET_SLOTS-1:0][3:0] source_count;
  logic [PACKET_SLOTS-1:0] header_pending;
  logic [SLOT_BITS-1:0]    header_slot;
  logic                    header_any;
  logic [1:0]              turn;
  logic [1:0]              chosen_tile;
  logic                    tile_grant;

  always_comb begin
    header_slot = '0;
    for (int s = PACKET_SLOTS - 1; s >= 0; s--) begin
      if (header_pending[s]) begin
        header_slot = SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    chosen_tile = turn;
    for (int k = 3; k >= 0; k--) begin
      if (queue_nonempty[2'(turn + 2'(k))]) begin
        chosen_tile = 2'(turn + 2'(k));
      end
    end
  end

  assign header_any        = |header_pending;
  assign header_grant      = header_any;
  assign tile_grant        = !header_any && (|queue_nonempty);
  assign result_read_grant = result_read && !header_any && !(|queue_nonempty);

  always_comb begin
    queue_pop = 4'd0;
    if (tile_grant) begin
      queue_pop[chosen_tile] = 1'b1;
    end
  end

  // Buffer access
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [63:0]          chosen_data;
  logic [63:0]          header_data;
  logic                 memory_request;
  logic                 memory_write;
  logic [7:0]           memory_address;
  logic [63:0]          memory_write_data;
  logic                 write_data_clk;

  assign chosen_slot = head_slot[chosen_tile];
  assign chosen_data = head_data[chosen_tile];

  assign header_data = {PACKET_READOUT, 4'd0, 1'b0, slot_cell[header_slot], source_count[header_slot],
                        1'b0, slot_shift[header_slot], 3'd0, slot_initialized[header_slot], 20'd0,
                        slot_counter[header_slot]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_request <= header_grant | tile_grant | result_read_grant;
      memory_write   <= header_grant | tile_grant;
      memory_address <= header_grant ? slot_base(header_slot)
                      : tile_grant ? head_address[chosen_tile]
                      : result_read_address;
    end
  end

  clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (collecting),
    .test_mode(test_mode),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    memory_write_data <= header_grant ? header_data : chosen_data;
  end

  buffer_memory u_readout_buffer (
    .clk       (clk),
    .test_mode (test_mode),
    .request   (memory_request),
    .write     (memory_write),
    .address   (memory_address),
    .write_data(memory_write_data),
    .read_data (read_data)
  );

  // Word count and source count
  logic                         written;
  logic [SLOT_BITS-1:0]         written_slot;
  logic                         written_diagonal;
  logic [19:0]                  written_diagonal_value;
  logic [26:0]                  threshold;
  logic                         above;

  always_ff @(posedge collector_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn                   <= 2'd0;
      written                <= 1'b0;
      written_slot           <= '0;
      written_diagonal       <= 1'b0;
      written_diagonal_value <= 20'd0;
    end else begin
      written <= tile_grant;
      if (tile_grant) begin
        turn                   <= chosen_tile + 2'd1;
        written_slot           <= chosen_slot;
        written_diagonal       <= head_diagonal[chosen_tile];
        written_diagonal_value <= chosen_data[19:0];
      end
    end
  end

  logic [19:0] written_noise;
  logic [2:0]  written_shift;

  always_comb begin
    written_noise = 20'd0;
    written_shift = 3'd0;
    for (int s = 0; s < PACKET_SLOTS; s++) begin
      if (written_slot == SLOT_BITS'(s)) begin
        written_noise = slot_noise[s];
        written_shift = slot_shift[s];
      end
    end
  end

  assign threshold = 27'(written_noise) << written_shift;
  assign above     = written_diagonal && (27'(written_diagonal_value) > threshold);

  // The comparison takes a cycle of its own before the counts
  logic                 counted;
  logic [SLOT_BITS-1:0] counted_slot;
  logic                 counted_above;

  always_ff @(posedge collector_clk or negedge rst_n) begin
    if (!rst_n) begin
      counted       <= 1'b0;
      counted_slot  <= '0;
      counted_above <= 1'b0;
    end else begin
      counted       <= written;
      counted_slot  <= written_slot;
      counted_above <= above;
    end
  end

  always_ff @(posedge collector_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count     <= '0;
      source_count   <= '0;
      header_pending <= '0;
    end else begin
      for (int s = 0; s < PACKET_SLOTS; s++) begin
        if (issue_hold && issue_hold_slot == SLOT_BITS'(s)) begin
          word_count[s]     <= 5'd0;
          source_count[s]   <= 4'd0;
          header_pending[s] <= 1'b0;
        end else if (counted && counted_slot == SLOT_BITS'(s)) begin
          word_count[s] <= word_count[s] + 5'd1;
          if (counted_above) begin
            source_count[s] <= source_count[s] + 4'd1;
          end
          if (word_count[s] == 5'(PACKET_WORDS - 2)) begin
            header_pending[s] <= 1'b1;
          end
        end else if (header_grant && header_slot == SLOT_BITS'(s)) begin
          header_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int s = 0; s < PACKET_SLOTS; s++) begin
        if (header_grant && header_slot == SLOT_BITS'(s)) begin
          complete[s] <= 1'b1;
        end else if (complete_clear && complete_clear_slot == SLOT_BITS'(s)) begin
          complete[s] <= 1'b0;
        end
      end
    end
  end

  one_access  : assert property (@(posedge clk) disable iff (checks_off) $onehot0({header_grant, tile_grant, result_read_grant}));
  words_bound : assert property (@(posedge clk) disable iff (checks_off) counted |-> word_count[counted_slot] < 5'(PACKET_WORDS - 1));

endmodule
