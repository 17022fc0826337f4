// Cell scheduler and configuration. Slots are ten cycles from the release of
// the synchronized reset, and in the last cycle of a slot the queue head may
// issue as the next slot's update or readout. A configuration packet at the
// head is read from the buffer and applied without taking a slot. The head
// waits, in order, while its cell was issued in the last G-1 slots or while a
// readout finds no free packet slot or follows the last readout too closely.
module cell_scheduler
  import baffin_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic [3:0]  phase,
  output logic        phase_last,

  input  logic        head_valid,
  input  logic [8:0]  head_tag,
  output logic        head_pop,

  output logic        configuration_read,
  input  logic        configuration_read_grant,
  input  logic        configuration_data_valid,
  input  logic [1:0]  configuration_register_read,
  input  logic [19:0] configuration_value_read,

  output logic        issue,
  output logic        issue_readout,
  output logic        issue_first,
  output logic [3:0]  issue_slot,
  output logic [2:0]  issue_exponent,
  output logic [6:0]  issue_cell,
  output logic [2:0]  issue_shift,
  output logic [19:0] issue_noise,

  input  logic        slot_free,

  input  logic        wave_allocate,
  output logic        tiles_awake
);

  localparam int HISTORY = SPACING_SLOTS - 1;

  typedef enum logic [1:0] {
    CONFIGURATION_IDLE,
    CONFIGURATION_WAIT,
    CONFIGURATION_APPLY
  } configuration_state_t;

  // Reset holds open the gates of flops that have a reset, so that the reset
  // also acts at clock edges when a simulation starts in reset with no edge
  logic resetting;

  assign resetting = ~rst_n;

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 4'd0;
      phase_last <= 1'b0;
    end else begin
      phase      <= (phase == 4'(SLOT_CYCLES - 1)) ? 4'd0 : phase + 4'd1;
      phase_last <= phase == 4'(SLOT_CYCLES - 2);
    end
  end

  // Head decode
  logic       head_wave;
  logic       head_configuration;
  logic [6:0] head_cell;

  assign head_cell          = head_tag[6:0];
  assign head_wave          = head_valid && (head_tag[8:7] == PACKET_SNAPSHOT[1:0] || head_tag[8:7] == PACKET_READOUT[1:0]);
  assign head_configuration = head_valid && head_tag[8:7] == PACKET_CONFIGURATION[1:0];

  // Configuration read and apply
  configuration_state_t configuration_state;
  logic [1:0]           configuration_register;
  logic [19:0]          configuration_value;
  logic                 configuration_clk;
  logic                 apply;

  assign configuration_read = head_configuration && configuration_state == CONFIGURATION_IDLE;
  assign apply              = configuration_state == CONFIGURATION_APPLY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configuration_state <= CONFIGURATION_IDLE;
    end else begin
      case (configuration_state)
        CONFIGURATION_IDLE: begin
          if (configuration_read && configuration_read_grant) begin
            configuration_state <= CONFIGURATION_WAIT;
          end
        end
        CONFIGURATION_WAIT: begin
          if (configuration_data_valid) begin
            configuration_state <= CONFIGURATION_APPLY;
          end
        end
        default: begin
          configuration_state <= CONFIGURATION_IDLE;
        end
      endcase
    end
  end

  clock_gate u_configuration_gate (
    .clk      (clk),
    .enable   (configuration_data_valid),
    .test_mode(test_mode),
    .gated_clk(configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    configuration_register <= configuration_register_read;
    configuration_value    <= configuration_value_read;
  end

  // Exponent and noise estimate
  logic [2:0]  exponent;
  logic [19:0] noise;
  logic        register_clk;

  clock_gate u_register_gate (
    .clk      (clk),
    .enable   (apply | resetting),
    .test_mode(test_mode),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 3'(RESET_EXPONENT - 4);
      noise    <= 20'd0;
    end else begin
      if (configuration_register == REGISTER_EXPONENT[1:0]) begin
        exponent <= configuration_value[2:0] - 3'd4;
      end
      if (configuration_register == REGISTER_NOISE[1:0]) begin
        noise <= configuration_value;
      end
    end
  end

  // Per-cell state
  logic [CELL_COUNT-1:0]      initialized;
  logic [CELL_COUNT-1:0][2:0] input_shift;
  logic                       cell_clk;
  logic                       shift_clk;
  logic                       clear_cell;
  logic                       set_shift;
  logic                       head_initialized;
  logic [2:0]                 head_shift;

  assign clear_cell = apply && (configuration_register == REGISTER_CLEAR[1:0] || configuration_register == REGISTER_INPUT_SHIFT[1:0]);
  assign set_shift  = apply && configuration_register == REGISTER_INPUT_SHIFT[1:0];

  always_comb begin
    head_initialized = 1'b0;
    head_shift       = 3'd0;
    for (int i = 0; i < CELL_COUNT; i++) begin
      if (head_cell == 7'(i)) begin
        head_initialized = initialized[i];
        head_shift       = input_shift[i];
      end
    end
  end

  clock_gate u_cell_gate (
    .clk      (clk),
    .enable   (apply | phase_last | resetting),
    .test_mode(test_mode),
    .gated_clk(cell_clk)
  );

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (apply | resetting),
    .test_mode(test_mode),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized <= '0;
    end else begin
      for (int i = 0; i < CELL_COUNT; i++) begin
        if (clear_cell && head_cell == 7'(i)) begin
          initialized[i] <= 1'b0;
        end else if (issue && !issue_readout && head_cell == 7'(i)) begin
          initialized[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_shift <= '0;
    end else begin
      for (int i = 0; i < CELL_COUNT; i++) begin
        if (set_shift && head_cell == 7'(i)) begin
          input_shift[i] <= configuration_value[2:0];
        end
      end
    end
  end

  // Spacing
  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0][6:0] history_cell;
  logic                    spaced;
  logic                    history_clk;

  always_comb begin
    spaced = 1'b1;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_valid[i] && history_cell[i] == head_cell) begin
        spaced = 1'b0;
      end
    end
  end

  clock_gate u_history_gate (
    .clk      (clk),
    .enable   (phase_last | resetting),
    .test_mode(test_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_cell  <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], issue};
      history_cell  <= {history_cell[HISTORY-2:0], head_cell};
    end
  end

  // Packet slots and readout spacing
  logic [3:0] slots_busy;
  logic [3:0] next_slot;
  logic [2:0] readout_gap;
  logic       readout_allowed;

  assign readout_allowed = slots_busy != 4'(PACKET_SLOTS) && readout_gap >= 3'(READOUT_SPACING_SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_busy <= 4'd0;
    end else begin
      slots_busy <= slots_busy + 4'(issue & issue_readout) - 4'(slot_free);
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot   <= 4'd0;
      readout_gap <= 3'(READOUT_SPACING_SLOTS);
    end else begin
      if (issue && issue_readout) begin
        next_slot   <= (next_slot == 4'(PACKET_SLOTS - 1)) ? 4'd0 : next_slot + 4'd1;
        readout_gap <= 3'd1;
      end else if (readout_gap != 3'(READOUT_SPACING_SLOTS)) begin
        readout_gap <= readout_gap + 3'd1;
      end
    end
  end

  // Issue
  assign issue_readout  = head_tag[8:7] == PACKET_READOUT[1:0];
  assign issue          = phase_last && head_wave && spaced && (!issue_readout || readout_allowed);
  assign issue_first    = !head_initialized;
  assign issue_slot     = issue_readout ? next_slot : 4'd0;
  assign issue_exponent = exponent;
  assign issue_cell     = head_cell;
  assign issue_shift    = head_shift;
  assign issue_noise    = noise;

  assign head_pop = issue | apply;

  // Tiles' clocks
  // The tiles' clocks run while a snapshot or readout is queued, from the
  // cycle in which the receiver allocates its tag, and for TILE_DRAIN cycles
  // after each issue. A wave's eight rows take ROW_DELAY cycles each: the last
  // edge that changes a tile register is the issue's edge plus
  // 8 x ROW_DELAY + 5, in the last row's sequence clock in tile 0, after the
  // wave's last write-back, residual and readout word and after every unit
  // clock of the tiles has drained. TILE_DRAIN keeps the count above zero up
  // to the cycle that ends with that edge. The decision is
  // registered only in the slot's cycle SLOT_CYCLES - 2, and two more edges
  // (the enable registers beside the gates and the gates' latches) bring it to
  // the tiles, so their clocks start with the edge that ends a slot's cycle 0
  // and stop after the edge that ends a cycle SLOT_CYCLES - 1: every stop
  // removes whole slots and the tiles' frame phase stays in step. The gates
  // stay open in reset and for TILE_SETTLE cycles after its release.
  localparam int TILE_DRAIN = 8 * ROW_DELAY + 4;
  localparam int TILE_SETTLE = SLOT_CYCLES;
  localparam int DRAIN_BITS = $clog2(TILE_DRAIN + 1);

  logic [6:0]            waves_queued;
  logic [DRAIN_BITS-1:0] drain;
  logic                  wake;
  logic                  wake_clk;
  logic                  awake_clk;

  assign wake = wave_allocate | (waves_queued != 7'd0) | (drain != DRAIN_BITS'(0));

  clock_gate u_wake_gate (
    .clk      (clk),
    .enable   (wave_allocate | issue | (drain != DRAIN_BITS'(0)) | resetting),
    .test_mode(test_mode),
    .gated_clk(wake_clk)
  );

  always_ff @(posedge wake_clk or negedge rst_n) begin
    if (!rst_n) begin
      waves_queued <= 7'd0;
      drain        <= DRAIN_BITS'(TILE_SETTLE);
    end else begin
      waves_queued <= waves_queued + 7'(wave_allocate) - 7'(issue);
      if (issue) begin
        drain <= DRAIN_BITS'(TILE_DRAIN);
      end else if (drain != DRAIN_BITS'(0)) begin
        drain <= drain - DRAIN_BITS'(1);
      end
    end
  end

  clock_gate u_awake_gate (
    .clk      (clk),
    .enable   ((phase == 4'(SLOT_CYCLES - 2)) | resetting),
    .test_mode(test_mode),
    .gated_clk(awake_clk)
  );

  always_ff @(posedge awake_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_awake <= 1'b1;
    end else begin
      tiles_awake <= wake;
    end
  end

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

  // Spacing, checked on the slot clock against the issues themselves
  for (genvar k = 1; k < SPACING_SLOTS; k++) begin : g_spacing_check
    spacing_kept : assert property (@(posedge history_clk) disable iff (checks_off)
      issue |-> !($past(issue, k) && $past(issue_cell, k) == issue_cell));
  end

  for (genvar k = 1; k < READOUT_SPACING_SLOTS; k++) begin : g_readout_spacing_check
    readout_spacing_kept : assert property (@(posedge history_clk) disable iff (checks_off)
      (issue && issue_readout) |-> !$past(issue && issue_readout, k));
  end

  issue_on_boundary    : assert property (@(posedge clk) disable iff (checks_off) issue |-> phase == 4'(SLOT_CYCLES - 1));
  slot_available  : assert property (@(posedge clk) disable iff (checks_off) (issue && issue_readout) |-> slots_busy < 4'(PACKET_SLOTS));
  waves_bounded   : assert property (@(posedge clk) disable iff (checks_off) waves_queued <= 7'd64);
  issue_awake     : assert property (@(posedge clk) disable iff (checks_off) issue |-> tiles_awake);
  slot_accounting : assert property (@(posedge clk) disable iff (checks_off) slot_free |-> slots_busy != 4'd0);

endmodule
