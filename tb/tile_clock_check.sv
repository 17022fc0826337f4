`timescale 1ns / 1ps
// Tiles' clock gates against the slot rule, from pins the RTL and the netlists share
module tile_clock_check (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        snapshot_valid,
  input logic        snapshot_ready,
  input logic [63:0] snapshot_data,
  input logic        snapshot_first,
  input logic        snapshot_last,
  input logic [3:0]  tile_clk,
  input logic [3:0]  gate_enable,
  input logic [3:0]  gate_test_enable,
  input logic [3:0]  eastward_tag_valid,
  input logic [3:0]  eastward_data_valid,
  input logic [3:0]  westward_tag_valid,
  input logic [3:0]  westward_data_valid
);

  // A netlist comes without the RTL's package, so the schedule of 14
  // micro-rotations (ROW_DELAY 45) is repeated here.
  localparam int SLOT_CYCLES = 10;
  localparam int DECISION_PHASE = SLOT_CYCLES - 2;
  localparam int ROW_DELAY = 45;
  localparam int TILE_DRAIN = 8 * ROW_DELAY + 4;
  localparam int TILE_SETTLE = SLOT_CYCLES;
  localparam int CELL_COUNT = 96;
  localparam int REPORT_LIMIT = 10;

  localparam logic [3:0] TYPE_SNAPSHOT = 4'h1;
  localparam logic [3:0] TYPE_CONFIGURATION = 4'h2;
  localparam logic [3:0] TYPE_READOUT = 4'h3;

  longint cycle = 0;
  int     reports = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void report(input string message);
    reports++;
    if (reports <= REPORT_LIMIT)
      $error("tile_clock_check: cycle %0d: %s", cycle, message);
  endfunction

  // Armed by a functional reset, so nothing before the first one or after
  // scan test is judged
  logic armed = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      armed <= !test_mode;
    else if (test_mode)
      armed <= 1'b0;

  // Synchronized reset, released two edges after rst_n rises
  logic [1:0] release_stages;
  logic       released;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};

  assign released = test_mode ? rst_n : release_stages[1];

  // Port beat, registered where the receiver registers it
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  always_ff @(posedge clk or negedge released)
    if (!released)
      beat_valid <= 1'b0;
    else
      beat_valid <= snapshot_valid & snapshot_ready;

  always_ff @(posedge clk)
    if (snapshot_valid & snapshot_ready) begin
      beat_data  <= snapshot_data;
      beat_first <= snapshot_first;
      beat_last  <= snapshot_last;
    end

  // Header checks of the drop rules
  logic [3:0] header_type;
  logic [3:0] header_register;
  logic       cell_good;
  logic       exponent_good;
  logic       header_good;

  assign header_type     = beat_data[63:60];
  assign header_register = beat_data[59:56];
  assign cell_good       = beat_data[55:48] < 8'(CELL_COUNT);
  assign exponent_good   = beat_data[3:0] >= 4'd4 && beat_data[3:0] <= 4'd10;

  always_comb
    case (header_type)
      TYPE_SNAPSHOT: header_good = cell_good & ~beat_last;
      TYPE_READOUT: header_good = cell_good & beat_last;
      TYPE_CONFIGURATION:
        case (header_register)
          4'h0: header_good = beat_last & exponent_good;
          4'h1: header_good = beat_last;
          4'h2, 4'h3: header_good = beat_last & cell_good;
          default: header_good = 1'b0;
        endcase
      default: header_good = 1'b0;
    endcase

  // Framing. After reset, beats are ignored until the first header (hunt).
  typedef enum logic [1:0] {HUNT, BETWEEN, OPEN, DISCARD} frame_t;

  frame_t     frame;
  logic [2:0] beats;
  logic       wave_allocate;

  assign wave_allocate = beat_valid && (beat_first ? header_good && header_type == TYPE_READOUT
                                                   : frame == OPEN && beats == 3'd4 && beat_last);

  always_ff @(posedge clk or negedge released)
    if (!released) begin
      frame <= HUNT;
      beats <= 3'd0;
    end else if (beat_valid) begin
      if (beat_first) begin
        if (!header_good) begin
          frame <= beat_last ? BETWEEN : DISCARD;
        end else if (header_type == TYPE_SNAPSHOT) begin
          frame <= OPEN;
          beats <= 3'd1;
        end else begin
          frame <= BETWEEN;
        end
      end else begin
        case (frame)
          BETWEEN: frame <= beat_last ? BETWEEN : DISCARD;
          DISCARD: if (beat_last) frame <= BETWEEN;
          OPEN: begin
            if (beats == 3'd4)
              frame <= beat_last ? BETWEEN : DISCARD;
            else if (beat_last)
              frame <= BETWEEN;
            else
              beats <= beats + 3'd1;
          end
          default: ;
        endcase
      end
    end

  // Tile pins, sampled mid-cycle
  logic [3:0] gate_middle;
  logic [3:0] inputs_middle;
  logic       issued;

  always @(negedge clk) begin
    gate_middle   <= gate_enable;
    inputs_middle <= eastward_tag_valid | eastward_data_valid | westward_tag_valid | westward_data_valid;
    issued        <= eastward_tag_valid[0];
  end

  // Slot rule. The issue cycle is the cycle before tile 0's tag, so a wave
  // leaves the queue count and loads the drain one cycle late here. Neither
  // differs from the scheduler's in a decision cycle.
  logic [3:0] phase;
  logic [6:0] waves_queued;
  logic [8:0] drain;
  logic       wake;
  logic       tiles_awake;
  logic       enable_expected;
  logic       edge_expected;

  assign wake = wave_allocate || waves_queued != 7'd0 || drain != 9'd0;

  always_ff @(posedge clk or negedge released)
    if (!released) begin
      phase           <= 4'd0;
      waves_queued    <= 7'd0;
      drain           <= 9'(TILE_SETTLE);
      tiles_awake     <= 1'b1;
      enable_expected <= 1'b1;
    end else begin
      phase        <= (phase == 4'(SLOT_CYCLES - 1)) ? 4'd0 : phase + 4'd1;
      waves_queued <= waves_queued + 7'(wave_allocate) - 7'(issued);
      if (issued)
        drain <= 9'(TILE_DRAIN - 1);
      else if (drain != 9'd0)
        drain <= drain - 9'd1;
      if (phase == 4'(DECISION_PHASE))
        tiles_awake <= wake;
      enable_expected <= tiles_awake;
    end

  always @(posedge clk)
    edge_expected <= enable_expected;

  // The tag falls in the first cycle of a slot and follows an allocation
  always @(posedge clk)
    if (armed && !test_mode && released && issued) begin
      if (phase != 4'd0)
        report($sformatf("tile 0's tag in slot phase %0d", phase));
      if (waves_queued == 7'd0)
        report("tile 0's tag with no snapshot or readout allocated");
    end

  // Per-tile checks, each at the falling edge after the cycle it judges
  logic checking = 1'b0;

  always @(negedge clk)
    checking <= armed && !test_mode;

  for (genvar t = 0; t < 4; t++) begin : g_tile
    int edges = 0;
    int edges_seen = 0;

    always @(posedge tile_clk[t])
      edges <= edges + 1;

    always @(negedge clk) begin
      bit fired;
      fired = edges != edges_seen;
      edges_seen <= edges;
      if (checking && armed && !test_mode) begin
        if (inputs_middle[t] && !fired)
          report($sformatf("tile %0d has an input valid in a cycle whose edge its gate stopped", t));
        if (fired != edge_expected)
          report($sformatf("tile %0d's clock %s an edge that the slot rule %s", t, fired ? "passed" : "stopped",
                           edge_expected ? "opens" : "shuts"));
      end
      if (armed && !test_mode) begin
        if (gate_enable[t] !== enable_expected)
          report($sformatf("tile %0d's gate enable is %b in slot phase %0d, the slot rule gives %b", t,
                           gate_enable[t], phase, enable_expected));
        if (gate_test_enable[t] !== 1'b0)
          report($sformatf("tile %0d's gate test enable is %b in functional mode", t, gate_test_enable[t]));
      end
    end
  end

  always @(negedge clk)
    if (armed && !test_mode && gate_enable != {4{gate_enable[0]}})
      report($sformatf("the four gate enables differ: %b", gate_enable));

endmodule

bind baffin_doa tile_clock_check u_tile_clock_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .test_mode          (test_mode),
  .snapshot_valid     (snapshot_valid),
  .snapshot_ready     (snapshot_ready),
  .snapshot_data      (snapshot_data),
  .snapshot_first     (snapshot_first),
  .snapshot_last      (snapshot_last),
  .tile_clk           ({u_tile3.clk, u_tile2.clk, u_tile1.clk, u_tile0.clk}),
  .gate_enable        ({u_tile3_clock_gate.GATE, u_tile2_clock_gate.GATE, u_tile1_clock_gate.GATE,
                        u_tile0_clock_gate.GATE}),
  .gate_test_enable   ({u_tile3_clock_gate.SCE, u_tile2_clock_gate.SCE, u_tile1_clock_gate.SCE,
                        u_tile0_clock_gate.SCE}),
  .eastward_tag_valid ({u_tile3.eastward_in_tag_valid, u_tile2.eastward_in_tag_valid,
                        u_tile1.eastward_in_tag_valid, u_tile0.eastward_in_tag_valid}),
  .eastward_data_valid({u_tile3.eastward_in_data_valid, u_tile2.eastward_in_data_valid,
                        u_tile1.eastward_in_data_valid, u_tile0.eastward_in_data_valid}),
  .westward_tag_valid ({u_tile3.westward_in_tag_valid, u_tile2.westward_in_tag_valid,
                        u_tile1.westward_in_tag_valid, u_tile0.westward_in_tag_valid}),
  .westward_data_valid({u_tile3.westward_in_data_valid, u_tile2.westward_in_data_valid,
                        u_tile1.westward_in_data_valid, u_tile0.westward_in_data_valid})
);
