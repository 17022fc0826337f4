// Baffin-DOA shared constants and field layouts
package baffin_pkg;

  // CORDIC sizing
  localparam int MICRO_ROTATIONS = 14;
  localparam int WORD_BITS = 20;
  localparam int FRACTION_BITS = 13;
  localparam int GUARD_BITS = 3;

  // Slot schedule
  localparam int SLOT_CYCLES = 10;
  localparam int TAG_LEAD = 6;
  localparam int ROW_DELAY = (MICRO_ROTATIONS <= 16) ? 45 : 55;
  localparam int ENGINE_LATENCY = ROW_DELAY - 3;
  localparam int SPACING_SLOTS = (ROW_DELAY + 15) / SLOT_CYCLES;
  localparam int READOUT_SPACING_SLOTS = 5;

  // Cells and factor memory
  localparam int CELL_COUNT = 96;
  localparam int CELL_BITS = 7;
  localparam int WORDS_PER_CELL = 5;
  localparam int FACTOR_ADDRESS_BITS = 9;

  // Readout buffer
  localparam int PACKET_SLOTS = 12;
  localparam int PACKET_WORDS = 21;
  localparam int SLOT_BITS = 4;

  // Row tag: readout, first, slot, exponent - 4, cell
  localparam int TAG_BITS = 16;
  localparam int TAG_CELL_LSB = 0;
  localparam int TAG_EXPONENT_LSB = 7;
  localparam int TAG_SLOT_LSB = 10;
  localparam int TAG_FIRST_BIT = 14;
  localparam int TAG_READOUT_BIT = 15;

  // Residual: imaginary part above real part
  localparam int RESIDUAL_BITS = 2 * WORD_BITS;

  // Packet types on the snapshot and result ports
  localparam logic [3:0] PACKET_SNAPSHOT = 4'h1;
  localparam logic [3:0] PACKET_CONFIGURATION = 4'h2;
  localparam logic [3:0] PACKET_READOUT = 4'h3;

  // Configuration registers
  localparam logic [3:0] REGISTER_EXPONENT = 4'h0;
  localparam logic [3:0] REGISTER_NOISE = 4'h1;
  localparam logic [3:0] REGISTER_CLEAR = 4'h2;
  localparam logic [3:0] REGISTER_INPUT_SHIFT = 4'h3;

  localparam int RESET_EXPONENT = 6;

  // Westward realignment delay of tile 0 to 3
  function automatic int westward_delay(input int tile);
    case (tile)
      1: return 2;
      3: return 1;
      default: return 0;
    endcase
  endfunction

endpackage
