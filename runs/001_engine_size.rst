Run 001: first synthesis of both levels and the engine size
===========================================================

Level: both. Stage reached: synthesis. Inputs: the complete RTL at 16
micro-rotations, tile synthesized at the slow corner with registers kept as
written (``make rot_tile-synth``), top synthesized with the tiles as black boxes
(``make baffin_doa-synth``), and two trial builds of the tile at 14 and 15
micro-rotations from a copy of the RTL with only the package changed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Build
     - Cells
     - Registers
     - Cell area (um2)
   * - Tile, N = 16
     - 18,586
     - 4,400
     - 359,469
   * - Tile, N = 15
     - 17,800
     - 4,371
     - 351,705
   * - Tile, N = 14
     - 17,229
     - 4,280
     - 341,747
   * - Top's own cells
     - 12,351
     - 4,804
     - 308,573

The plan gives 16,000 cells per tile and about 76,000 placed in all. At 16
micro-rotations the four tiles and the top's own cells synthesize to 86,700
cells, and placement adds scan, buffers and ties on top of that. Every stage
of the three CORDIC units costs about 600 cells, so we chose 14 micro-rotations,
the size in the allowed range of 14 to 18 nearest the plan. D and G do not
change, because the engine is padded to the same latency.

The synthesis log also shows where the rest of the excess comes from: the
factor elements that travel beside unit A (a row's words are read 4 cycles
before its first operation) take about 700 registers per tile. That follows
from the plan's schedule and was not changed.

At 14 micro-rotations the first simulation failed bit-exactness in every case
(workload beat 1: expected ``3000101000000000``, got ``3000801000000000``) and
stopped on the tile's own check "write-back during a readout". The write-back
now starts 4 cycles before the row's tag leaves the tile, and it took its cell
from the outgoing tag register, which still held the previous row's. The
write-back now takes its cell from the tag queue at its own tap, placed by the
engine size. After the fix the testbench passes all 11 runs at 14, 16 and 18
micro-rotations (at 18 the spacing run misses 10 cycles per update with 6
cells, as expected with G = 7).
