Baffin-DOA specification
========================

Baffin-DOA is the angle coprocessor of a 60 GHz radar SoC. For up to 96 range
cells it keeps the upper-triangular square root R (8 x 8, real diagonal) of each
cell's exponentially weighted spatial covariance, and updates it with every
8-channel complex snapshot by a QR rank-one update built from complex Givens
rotations. The host reads a cell's factor and a source count back on demand.
In release 2.0 the block runs at 125 MHz (8.0 ns) on IHP SG13G2 and takes one
snapshot every 10 cycles. It has the function of release 1.3, and releases 1.2
and 1.3 are the 117.6 MHz (8.5 ns) grade. The port-level behaviour is in the
Baffin-DOA interface; this page fixes the arithmetic, the units, the schedule
and the physical plan.

Structure
---------

The 36 elements of R are folded onto four identical rotation tiles
(``rot_tile``, instances ``u_tile0`` to ``u_tile3``). Tile k owns rows k and 7-k,
nine elements in all. An update travels as a wave of residuals: row 0 in tile
0, rows 1 to 3 eastward through tiles 1 to 3, then rows 4 to 7 westward through
tiles 3 to 0. The top (``baffin_doa``) holds the snapshot receiver and its
256x64 buffer, the cell scheduler and configuration, the snapshot feed into
tile 0, four 512x64 factor memories (one per tile), the readout collector with
its 256x64 buffer, the source-count unit and the result port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Name
     - Meaning
   * - ``clk``
     - The only clock; 8.0 ns in mode ``func`` (8.5 ns in releases 1.2 and
       1.3), 40 ns in mode ``shift``
   * - ``rst_n``
     - Reset, active low; the top synchronizes its release and drives the
       tiles' ``rst_n`` pins with the synchronized reset
   * - ``MICRO_ROTATIONS`` (N)
     - CORDIC micro-rotations per unit, in ``baffin_pkg``; 14 (see Sizing)
   * - D
     - Row delay: cycles between the start of row r and of row r+1
   * - G
     - Spacing in slots between two issues of one cell
   * - R
     - Spacing in slots between two readout issues, 5

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Notes
   * - Snapshot sample, each part
     - Q1.15
     - signed 16 bit
   * - CORDIC word
     - Q7.13
     - signed 20 bit, range -64 to 64
   * - Compensated word
     - Q7.16
     - signed 23 bit, inside the compensation only
   * - Stored diagonal
     - UQ7.13
     - unsigned 20 bit, saturated to 0 to 2^19-1
   * - Stored off-diagonal, each part
     - Q6.10
     - signed 16 bit, range -32 to 32
   * - Noise estimate
     - UQ7.13
     - unsigned 20 bit

The diagonal of a cell fed a constant full-scale input settles at
\|x\| / sqrt(1 - (1-2^-k)^2), about 2^((k-1)/2) \|x\|. At k = 10 and \|x\| = 1.41
(both parts of a channel at full scale) that is 32, and the raw output of the
second CORDIC unit is 1.647 x 32 = 52.7. The CORDIC word therefore keeps 13
fraction bits, so that its range of 64 holds the raw value with margin.

An off-diagonal element can be far larger than the diagonal of its own row. A
weak channel 0 correlated with a strong channel 1 gives \|R01\| about 20 times
R00. At k = 10, with channel 1 at full scale in both parts and channel 0 in
phase at 0.05 of its amplitude, R00 settles near 1.6 and \|R01\| near 31.8
in the reference model. The bound comes from the covariance instead.
R^H R is the covariance C, so \|R_rj\| is at most sqrt(C_jj). That is the
settled diagonal of a channel fed alone, so it has the diagonal's bound of 32
at the same input, and the off-diagonal range of 32 holds every element.

All arithmetic below is on two's complement integers of the stated width. A
result that leaves its width wraps. Inside the operating range (samples
within Q1.15, k from 4 to 10, the input shift chosen so that 2^s times the
largest sample amplitude stays below 1.41) no word wraps; the reference model
checks this in its strict mode, which every generated test runs with.
``>>>`` is an arithmetic shift right, which truncates toward minus infinity.

Sample conversion
-----------------

The snapshot feed turns a sample part p (Q1.15) of a cell with input shift s
into a CORDIC word:

    w = clamp(floor(p x 2^s / 4), -2^19, 2^19 - 1)

Operand stage
-------------

A word read from the factor memory is unpacked into CORDIC words. A diagonal
d becomes d itself (it is at most 2^19 - 1). An off-diagonal part e becomes
e x 8. On the cell's first update (the tag's first bit) every element reads as
zero instead. Forgetting-factor scaling then gives each part r of the element

    r' = r - (r >>> k)

in 20 bits, with k the exponent of the update's tag. Because the shift
truncates, a positive part below 2^k LSBs (0.125 at k = 10) no longer decays.
The lower diagonals of a cell that sees a single source settle near that floor
at k = 10, so a noise estimate below it counts them as sources.

CORDIC units
------------

A unit has N stages, i = 0 to N-1. Stage i takes (a, b) and a direction bit
and gives, in 20 bits,

* direction 1: a' = a + (b >>> i), b' = b - (a >>> i)
* direction 0: a' = a - (b >>> i), b' = b + (a >>> i)

In vectoring, the direction of stage i is 1 when the b that enters stage i is
zero or positive, and the stage stores it. In rotation, the stage uses the
direction that it stored for the same row's boundary operation. Unit C, idle
at the boundary, rotates with the directions that unit B stored.

Unit A works on the residual x (real part a, imaginary part b). For the
boundary operation of a row it first applies the quadrant pre-rotation: when
the real part is negative, both parts are negated (in 20 bits) and the row's
pre-rotation bit is set. It then vectors. The internal operations of the row
are first negated (in 20 bits) when that bit is set, then rotated.

Unit B and unit C follow unit A. For the boundary operation, unit B vectors
(a, b) = (r', \|x\|), with r' the scaled diagonal and \|x\| the compensated
magnitude from unit A, and unit C is idle. For an internal operation unit B
rotates (real part of r', real part of unit A's compensated output) and unit C
rotates (imaginary part of r', imaginary part of unit A's compensated output).

Units A and B keep one set of stored directions for each of the two rows in
flight in a tile (the A-block row and the B-block row).

Gain compensation
-----------------

The CORDIC gain K = 1.6467602 is removed by a shift-add constant multiply. A
word v (20 bit) is extended to u = v x 8 (23 bit) and

    c(v) = (u >>> 1) + (u >>> 3) - (u >>> 6) - (u >>> 9) - (u >>> 13) - (u >>> 14) + (u >>> 16)

in 23 bits. The constant 0.6072529 is 1/K within 2e-6. The compensated word
goes on as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output
     - Conversion
   * - Unit A, to units B and C
     - c >>> 3 (20 bit)
   * - Unit B (boundary), new diagonal
     - clamp((c + 4) >>> 3, 0, 2^19 - 1)
   * - Units B and C (internal), new element part
     - clamp((c + 32) >>> 6, -2^15, 2^15 - 1)
   * - Units B and C (internal), residual part to the next row
     - c >>> 3 (20 bit)

The rounding adds are done one bit wider than c so that they cannot wrap.
The residual that a row sends on has the elements after its diagonal; the
boundary operation's own b output is dropped.

Data flow of one update
-----------------------

For row r (0 to 7), with residual x (x_r to x_7) from row r-1 (the snapshot for
row 0):

#. Boundary: x_r through unit A (pre-rotation, vectoring) gives \|x_r\|; unit B
   vectors (r'_rr, \|x_r\|) and gives the new diagonal.
#. Internal j = r+1 to 7: x_j through unit A gives x_j rotated by the boundary's
   phase; units B and C rotate it against r'_rj and give the new r_rj and the
   residual for row r+1.

The residual of a row leaves the true residual times a common phase factor.
Row r+1 removes that phase with its own boundary, so R is unchanged by it.

Schedule
--------

One slot is 10 cycles. Each tile's factor memory holds five 64-bit words per
cell at address 5 x cell + w, and is read and written on alternate cycles, so a
slot holds exactly five reads and five writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Tile
     - A-block row
     - B-block row
     - Words A + B
     - Cycles of A-block, B-block
   * - 0
     - 0 (8 elements)
     - 7 (1 element)
     - 4 + 1
     - 8 (8 operations), 2 (1 operation, 1 idle)
   * - 1
     - 1 (7)
     - 6 (2)
     - 4 + 1
     - 8 (7, 1 idle), 2 (2)
   * - 2
     - 2 (6)
     - 5 (3)
     - 3 + 2
     - 6 (6), 4 (3, 1 idle)
   * - 3
     - 3 (5)
     - 4 (4)
     - 3 + 2
     - 6 (5, 1 idle), 4 (4)

Operations enter the engine one per cycle, boundary element first. Row r+1
starts D cycles after row r, with D = 1 + L + 2: one cycle of element offset,
the engine latency L, and the two registers of a crossing. The engine is
padded so that D = 5 (mod 10). Then row k starts 5k cycles (mod 10) after row
0, which puts tiles 0 and 2 and tiles 1 and 3 on the same frame phase. For the
westward rows to land in each tile's B-block, residuals arriving from the east
are delayed inside the tile by 0, 2, 0 and 1 cycles in tiles 0 to 3
(``tile_index``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - N
     - L
     - D
     - G
     - Remark
   * - 14
     - 42
     - 45
     - 6
     - the chosen size
   * - 15
     - 42
     - 45
     - 6
     -
   * - 16
     - 42
     - 45
     - 6
     - the size of the plan
   * - 17
     - 52
     - 55
     - 7
     -
   * - 18
     - 52
     - 55
     - 7
     -

A row's read-to-write-back time is about D + 6 cycles (first read 4 cycles
before the first operation, last element's write-back on the write cycle after
its result), so two issues of one cell must be G = (D + 15) / 10 slots apart,
rounded down: 60 cycles at D = 45, against 51 needed by row 0 of tile 0.

Tile ports and timing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock; synchronized reset
   * - ``tile_index``
     - in
     - 2
     - Tile position 0 to 3, tied at the top
   * - ``eastward_in_tag_valid``, ``eastward_in_tag``
     - in
     - 1, 16
     - Row tag from the west
   * - ``eastward_in_data_valid``, ``eastward_in_data``
     - in
     - 1, 40
     - Residual element from the west
   * - ``eastward_out_*``
     - out
     -
     - The same, to the east
   * - ``westward_in_*``
     - in
     -
     - The same, from the east
   * - ``westward_out_*``
     - out
     -
     - The same, to the west
   * - ``factor_request``
     - out
     - 1
     - Memory access in this cycle
   * - ``factor_write``
     - out
     - 1
     - The access is a write
   * - ``factor_readout``
     - out
     - 1
     - The access is a readout read
   * - ``factor_slot``, ``factor_word``
     - out
     - 4, 3
     - Packet slot and word number of a readout read
   * - ``factor_address``
     - out
     - 9
     - Word address, 5 x cell + word
   * - ``factor_write_data``
     - out
     - 64
     - Word to write
   * - ``factor_read_data``
     - in
     - 64
     - Word read, from the capture register at the memory
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Scan test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains

The residual data carries the real part in bits 19:0 and the imaginary part in
bits 39:20. The tag carries:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - cell
   * - 9:7
     - forgetting exponent minus 4
   * - 13:10
     - packet slot of a readout
   * - 14
     - first: the cell holds no factor (an update reads zeros; a readout
       returns zeros)
   * - 15
     - readout: read the row's words instead of updating them

Timing at the tile's pins, with cycle numbers common to the top and the tiles
(every crossing is registered on both sides, so a pin holds a register's
output):

* A row's tag is on its input pins in cycle c, with ``tag_valid`` high for that
  cycle alone. The row's elements follow in cycles c + 6 onwards, the diagonal
  element first, one per cycle, with ``data_valid`` high. A readout wave has a
  tag and no elements.
* The tile drives the next row's tag on ``eastward_out`` in cycle c + D for its
  A-block row, and on ``westward_out`` in cycle c + D + w for its B-block row,
  with w its westward delay. The residual elements follow from 6 cycles after
  the tag.
* Tile 3's ``eastward_out`` is wired to its own ``westward_in``. Tile 0's
  ``westward_out`` is left open.
* The snapshot feed drives the tag of an issued wave on tile 0's
  ``eastward_in`` in a cycle c with c mod 10 = 0, counted from the first cycle in
  which the synchronized reset is released, and the eight samples as
  elements 0 to 7 in cycles c + 6 to c + 13.
* A memory access driven on the ``factor_*`` pins in cycle c reaches the
  memory at the edge that ends cycle c. Its read word is on
  ``factor_read_data`` in cycle c + 2. The tile issues a row's reads so that
  each word reaches the engine's first stage within four edges of the edge
  that read it.

A readout wave makes the tile read all five of its words for the cell, with
``factor_readout`` high, its slot from the tag and the word number 0 to 4, and
write none. The top copies each word two cycles later into the readout buffer.

Clock gating
------------

Every pipeline stage's registers sit behind a fine clock gate enabled by the
stage's valid bit. Each datapath unit (each CORDIC unit, the operand stage,
the compensation and write-back stages, the snapshot feed and the readout
collector) also sits behind a coarse gate, open only while an operation is in
flight in the unit. At least 90% of all flops sit behind a gate, which is what
keeps idle power under 15% and quarter-load power under 40% of full-load
standard-cell power. The gates are ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with the test enable on ``test_mode``. An enable comes
from a register through at most two gates, because the gate's own clock
insertion comes off its setup time. From release 2.2 a gate at each tile's
``clk`` pin also stops the whole tile between waves (Tiles' clock gates), so
every flop of the tiles sits behind a gate of the top as well as its own.

Two of the receiver's gates are outside that rule. The port registers' gate
is the one whose enable comes from a port. It opens on ``snapshot_valid`` and
``snapshot_ready`` together, so the registers load only an accepted beat and
stay still while the host drives changing data on an idle port.
``snapshot_valid`` arrives 3.4 ns after the mean clock arrival, and the gate
sees the clock about 1 ns before the registers do, which still leaves its
setup check with several ns of slack.

The counter-mode flop sits alone behind a gate of its own (``u_mode_gate``),
which opens only for a good register-0 write. Its enable is decoded from the
beat registers through the header checks (type, register, length and
exponent range), so it passes more than two gates. Its path is timed against
the gate's setup like any other path.

Tiles' clock gates
------------------

From release 2.2 each tile's ``clk`` pin is driven through a clock gate of
its own at the tile's tap (``u_tile0_clock_gate`` to ``u_tile3_clock_gate``,
the kit's ``sg13g2_slgcp_1`` instantiated in the top without the
``clock_gate`` wrapper, so that its pins carry the same names in the RTL and
in every netlist), followed in the layout by a clock buffer at least as
strong as the ``buf_4`` that drove ``clk`` in the tile's own sign-off. The
tiles, their sources, netlist and layout are release 2.1's: only their clock
stops.

Enable
~~~~~~

All four gates take one decision in every cycle, because each wave passes
through all four tiles and the residuals cross between neighbours in both
directions. The scheduler computes, in every cycle,

``wake = wave_allocate | (waves_queued != 0) | (drain != 0)``

- ``wave_allocate`` is the receiver's allocation of a snapshot's or a
  readout's tag (the framing cycle of a good readout, or of a good snapshot's
  last beat). Configuration packets never reach a tile and do not count.
- ``waves_queued`` counts the snapshots and readouts whose tag is allocated and
  that have not issued: it rises at the edge after ``wave_allocate`` and falls
  at the edge that ends the issue cycle. It covers a wave that waits at the
  head for its spacing or for a free packet slot.
- ``drain`` is loaded with ``TILE_DRAIN`` at the edge that ends each issue
  cycle and counts down by one in each cycle to zero.

The scheduler registers ``wake`` into ``tiles_awake`` only at the edge that
ends a slot's cycle 8 (``phase`` = SLOT_CYCLES - 2). Each gate has an enable
register of its own placed beside it, which loads ``tiles_awake`` at every
edge, so the wire from the scheduler is a full-cycle path between registers,
and the gate's latch takes the register's value while ``clk`` is low. A
decision taken in cycle 8 therefore reaches the tiles with the edge that ends
the next cycle 0 and holds for exactly the ten edges up to the one that ends
the following cycle 9.

Whole slots
~~~~~~~~~~~

The tile sequencer's frame-phase check counts every edge of the tile's clock
in ``phase_q`` (kept by synthesis), and the tags arrive at fixed frame phases.
Because the gates change only at one slot phase, every run of the tiles'
clock starts with an edge that ends a cycle 0 and every stop removes a whole
number of slots (a multiple of 10 edges), so ``phase_q`` stays in step with
the scheduler's ``phase`` through any stop. A stop costs at most the nine
cycles up to the next decision.

Lead
~~~~

The issue itself comes too late. It is combinational in a slot's cycle 9, the
feed puts the tag on tile 0's ``eastward_in_tag_valid`` in the next cycle 0,
and tile 0 captures it at the edge that ends that cycle 0. A decision needs
three edges to reach a gated edge (``tiles_awake``, the enable register, the
gate's latch), so a decision in the issue cycle would first pass the edge that
ends cycle 1 of the next slot, one edge after the tag. The queue's head is no
earlier: ``head_valid`` can rise in the issue cycle.

The lead therefore comes from the receiver. A wave's tag is allocated at
least four cycles before its issue: the write queue takes the word at the
edge after the allocation, the buffer's grant comes in the next cycle, the tag
is written one cycle later, and the head loads from the tag count after that.
The issue falls in a cycle 9. An allocation in cycle 0 to 5 of a slot can
issue in that slot's cycle 9, and the decision in the same slot's cycle 8 sees
it (``wave_allocate`` in that cycle, ``waves_queued`` after it), so the first
edge that the gates pass is the one that ends the next cycle 0, which is the
edge that captures the tag. An allocation in cycle 9 issues a slot later at
the earliest, and the next slot's decision opens the gates for its capture
edge in the same way. In all these cases there is no spare edge, so a lead
one slot shorter loses the first tag. An allocation in cycle 6, 7 or 8 is
seen by that slot's decision (in cycle 8 through ``wave_allocate`` itself),
but cannot issue before the next slot, so the gates open a slot early. The
first factor word and every residual follow the tag within the drain.

Drain
~~~~~

A wave's eight rows take ROW_DELAY cycles each (Schedule). Counted from the
edge that ends the issue cycle (edge 0, at which tile 0's tag valid rises),
the last edge at which any tile register changes is edge 8 x ROW_DELAY + 5,
and the gate of the last row's sequence clock, in tile 0's B-block row,
closes before the next edge. That comes after the row's last write-back, its
residuals and any readout word, and after every other unit clock of the four
tiles has drained (run 051 traced every tile signal of release 2.1's RTL for
MICRO_ROTATIONS 14, 16 and 18 with ``make tile-drain-trace``, whose count
includes the edge of that gate's closing, one more). The reset of a tile also
needs one edge after its release, for ``op_half_q``.

``TILE_DRAIN`` = 8 x ROW_DELAY + 4 keeps ``drain`` above zero in every cycle
up to the one that ends with that last edge, so every decision that covers
it sees the tiles awake. The decisions after an issue come in cycles I + 9,
I + 19 and so on, because issues fall in cycle 9, and the last one that
covers edge 8 x ROW_DELAY + 5 opens the gates through the end of its slot.
Every value from 8 x ROW_DELAY - 1 to 8 x ROW_DELAY + 8 gives the same gating,
and ten cycles less loses the last slot.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - MICRO_ROTATIONS
     - ROW_DELAY
     - Last edge that changes a tile register
     - TILE_DRAIN
     - Last clocked edge after an isolated issue
     - Clocked edges for one isolated wave
   * - 14
     - 45
     - 365
     - 364
     - 370
     - 370 to 380
   * - 15
     - 45
     - 365
     - 364
     - 370
     - 370 to 380
   * - 16
     - 45
     - 365
     - 364
     - 370
     - 370 to 380
   * - 17
     - 55
     - 445
     - 444
     - 450
     - 450 to 460
   * - 18
     - 55
     - 445
     - 444
     - 450
     - 450 to 460

The last column counts from the first clocked edge, which comes one to two
slots before the issue, to the last one.

Reset and test
~~~~~~~~~~~~~~

``tiles_awake`` and the four enable registers are set by the synchronized
reset, so the gates are open while the reset is asserted, as every gate of
the top is (``| resetting``), and a simulation that starts in reset with no
``rst_n`` edge still gives the tiles their reset edges. ``drain`` is loaded
with ``TILE_SETTLE`` = SLOT_CYCLES by the reset, so the gates stay open for
two slots after the release while the tiles' registers settle. The scheduler's
``phase`` and every tile's ``phase_q`` leave the reset together. In test mode
the gate's test enable, on ``test_mode``, keeps it open in shift and capture.

Example: a snapshot after a long idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has been idle for many slots: the tiles' clocks are stopped. The
host offers a snapshot's five beats on consecutive cycles, and the first is
accepted at the edge that ends cycle 2 of slot s. Cycles are named slot.phase.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - s.2 to s.6
     - The five beats are accepted at the port, one at each edge.
   * - s.3 to s.7
     - Each beat is framed in the cycle after its edge. The last beat is framed
       in s.7: ``wave_allocate`` is 1 and its word and tag enter the write
       queue.
   * - s.8
     - ``waves_queued`` is 1, so ``wake`` is 1 in the slot's decision cycle;
       ``tiles_awake`` rises at the edge that ends s.8.
   * - s.9
     - The enable registers rise at the edge that ends s.9. No issue yet: the
       tag is not at the queue's head.
   * - (s+1).0
     - The gates' latches open while ``clk`` is low, and the edge that ends
       (s+1).0 is the tiles' first. Their ``phase_q`` has held 0 since the
       last edge before the stop, which ended a cycle 9, and steps on with
       the scheduler's ``phase``.
   * - (s+1).9
     - The snapshot issues; ``drain`` is loaded with 364 at the edge that ends
       it and ``waves_queued`` returns to 0.
   * - (s+2).0
     - The feed drives the tag on tile 0's ``eastward_in_tag_valid``; tile 0
       captures it at the edge that ends this cycle, ten edges after its
       clock restarted.
   * - (s+37).8
     - ``drain`` reads 6: the gates stay open through (s+38).9.
   * - (s+38).4
     - Edge 365 after the issue, the last at which a tile register changes.
   * - (s+38).8
     - ``drain`` reads 0 and no wave is queued: ``tiles_awake`` falls.
   * - (s+38).9
     - The enable registers fall; the edge that ends this cycle is the tiles'
       last.
   * - (s+39).0 on
     - The tiles' clocks are stopped until the next wave's decision.


Sizing
------

The number of micro-rotations sets most of the tile's size. We synthesized the
complete tile at the slow corner with scan-ready registers kept as written:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - N
     - Cells
     - Registers
     - Cell area (um2)
   * - 14
     - 17,229
     - 4,280
     - 341,747
   * - 15
     - 17,800
     - 4,371
     - 351,705
   * - 16
     - 18,586
     - 4,400
     - 359,469

Each stage of the three units costs about 600 cells. The plan's 16,000 cells
per tile lies below the whole range, so we build the engine with 14
micro-rotations, the nearest. D and G stay at 45 and 6, because the engine is
padded to the same latency. The angle steps of the last stage (2^-13 rad) stay
at the word's own resolution. About 1,500 cells of the tile are the factor
elements that travel beside unit A, because a row's words are read 4 cycles
before its first operation.

Placed cells
~~~~~~~~~~~~

The final layouts of release 1.2 place these cells, counted by kind by
``flow/common/cell_kinds.py`` from each level's final DEF and its synthesis
netlist, beside the design's totals in release 1.1 (run 033). Logic is every
cell that synthesis wrote, at whatever size repair left it. The other kinds
are the cells that the layout steps added. The kit's cells need no tap cells,
and fill cells are not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Kind
     - ``rot_tile``
     - Four tiles
     - ``baffin_doa`` own
     - Design
     - Design, 1.1
   * - Logic
     - 16,224
     - 64,896
     - 11,372
     - 76,268
     - 76,337
   * - Spare cell groups
     - 266
     - 1,064
     - 285
     - 1,349
     - 0
   * - Scan (chain output buffers)
     - 1
     - 4
     - 4
     - 8
     - 7
   * - Clock tree
     - 878
     - 3,512
     - 1,606
     - 5,118
     - 5,282
   * - Hold (and the reset synchronizer's delay at the top)
     - 483
     - 1,932
     - 318
     - 2,250
     - 2,516
   * - Repair (setup, slew, capacitance, fanout, ports)
     - 2,163
     - 8,652
     - 4,021
     - 12,673
     - 12,302
   * - Tie (reset pins of registers without reset, SRAM pins)
     - 452
     - 1,808
     - 1,403
     - 3,211
     - 3,211
   * - Antenna
     - 0
     - 0
     - 310
     - 310
     - 237
   * - Tap
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 20,467
     - 81,868
     - 19,319
     - 101,187
     - 99,892
   * - Total other than spares
     - 20,201
     - 80,804
     - 19,034
     - 99,838
     - 99,892

Synthesis wrote 77,949 cells (16,488 a tile and 11,997 at the top, the
sign-off command's count; the top's synthesis follows the tile's timing
views), 3% over the plan's 76,000. Of those, 76,268 are still placed under
their own names. Without the spares, release 1.2 places 58 cells fewer than
release 1.1 (99,896): the tile 35 more (setup repair at 0.65 ns, run 035) and the top
198 fewer (no size-1 repair buffers). Against release 1.0 the layout adds
about 4,900 cells fewer. The tie cells now take groups of up to 8 pins, where
release 1.0 buffered one tie-high net a tile into a tree of 629 cells and
gave each SRAM pin a tie of its own. The scan enable has a tree of groups of
8 by place, the top's clock delays are shared by the groups behind one gate,
and diodes stand only beside the tile nets long enough to need one.

Tile port budgets
-----------------

The tile is closed against these budgets outside its pins, counted from the
mean clock arrival at its registers, with the functional clock at 8.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 10 32

   * - Ports
     - Dir
     - Max (ns)
     - Min (ns)
     - Set by
   * - ``eastward_in_*``, ``westward_in_*``
     - in
     - 4.0
     - -0.3
     - Half the period
   * - ``eastward_out_*``, ``westward_out_*``
     - out
     - 6.3
     - 0.3
     - The period less 1.7 ns
   * - ``factor_readout``, ``factor_slot``, ``factor_word``
     - out
     - 6.3
     - 0.3
     - The period less 1.7 ns
   * - ``factor_request``, ``factor_write``, ``factor_address``,
       ``factor_write_data``
     - out
     - 2.0
     - -0.3
     - The factor memory
   * - ``factor_read_data``
     - in
     - 2.0
     - -0.3
     - The capture register at the memory
   * - ``rst_n``
     - in
     - 3.4
     - -0.3
     - The wire along the four tiles
   * - ``tile_index``
     - in
     - 0.5
     - 0.0
     - Tied at the top
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 4.0
     - -0.3
     - Half the period
   * - ``scan_out``
     - out
     - 4.0
     - 0.3
     - Half the period
   * - Every input in ``shift``
     - in
     - 10.0
     - -0.3
     - A quarter of the 40 ns period
   * - Every output in ``shift``
     - out
     - 10.0
     - 0.3
     - A quarter of the 40 ns period

Every crossing between tiles is registered on both sides, so the launching
tile spends only clock-to-output and one buffer before its pin, and the
capturing tile only the wire from its pin to the register and the register's
setup. The launching tile keeps 1.7 ns from its clock to the pin, which is an
output delay of 8.0 - 1.7 = 6.3 ns. The capturing tile needs more, because it
must also pad its own hold. An input may change 0.3 ns before the mean clock
arrival, which covers the clock skew between two tiles, and a delay cell that
holds that at the fast corner is about 2.6 times slower at the slow one. The
capturing tile therefore gets half the period after its pin, an input delay of
4.0 ns. The channel between two tiles is under 40 um and has the remaining
8.0 - 1.7 - 4.0 = 2.3 ns (2.55 ns at 8.5 ns). Because the capturing end pads
the hold, the launching end's output delay has a minimum of 0.3 ns, which lets
an output change as early as 0.3 ns before the mean clock arrival. The readout
fields go to the registers of the top's collector and are budgeted like
crossings.

A factor access reaches the memory at the edge that ends its cycle. The
memory's clock leads the tile's registers by up to 0.3 ns, its setup at the
slow corner is at most 0.6 ns for ``A_MEN`` and ``A_WEN`` (address and data
have negative setup), and the top gates the select once on the way. With
0.8 ns for the wire and margin, the access outputs get an output delay of
2.0 ns. None of these terms follows our clock, so the budget stays at 2.0 ns
at 8.0 ns. After the 0.25 ns of setup uncertainty it leaves the tile
8.0 - 0.25 - 2.0 = 5.75 ns from its clock to the pin (6.25 ns at 8.5 ns). The
tile holds these outputs until 0.3 ns after the mean clock arrival. The
memory's hold (0.41 ns at the fast corner, up to 1.05 ns at the slow one) less
the lead is padded by the top in the feed band, where the memory's own tables
are known.
The read word comes from the capture register at the memory. About 0.6 ns of
clock-to-output, 0.9 ns of wire and buffering and 0.5 ns of margin give an
input delay of 2.0 ns, which also stays in ns and leaves the tile 5.75 ns after
its pin.

The synchronized ``rst_n`` runs along all four tiles, so it gets 3.4 ns
outside. ``tile_index`` is tied at the top and gets 0.5 ns. The scan ports are
idle in functional mode and get half the period, and in scan shift every port
gets a quarter of the 40 ns period.

From 8.5 to 8.0 ns the budgets that are fractions of the period (crossings,
readout fields and scan ports) followed the clock, while those set by the
memory and by wires stayed in ns.

Corners
-------

Each mode is signed off at three corners of the kit's views, the slow and
fast ones with the extraction's maximum and minimum RC:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Standard cells
     - SRAMs
     - Wires
   * - Slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - Maximum RC
   * - Typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - Nominal
   * - Fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - Minimum RC

The kit characterises its fast standard cells at -40 C and its fast SRAMs at
-55 C, and ships neither at the other's temperature, so the fast corner pairs
the two. At 1.32 V the cells are faster the colder they are, which is why the
fast views are the cold ones. This matters for hold at the memories' pins:

- Into a memory (address, data, enables), the launch registers, the logic and
  the memory's clock tree are timed at -40 C, and the memory's hold
  requirement at -55 C. In a chip at -55 C the standard cells would be a
  little faster than the views say, so data would reach the memory pins a
  little earlier, and the hold slack there is slightly optimistic. The kit
  has no view to measure this, so we time the fast corner once more with
  every standard cell's early delay a further 3% faster (``make
  flat-timing-cold``): the worst hold into the memories then falls from
  0.064 to 0.026 ns (run 037), and stays positive.
- Out of a memory (read data into the capture registers), the clock-to-output
  time comes from the -55 C view. It is no longer than at -40 C, so the hold
  check at the capture registers errs on the safe side.

Transition limits
-----------------

The kit's Liberty characterises every cell for input transitions up to
2.51 ns, with delay table points at 0.64, 1.26 and 2.51 ns and setup and hold
table points at 0.52, 1.26 and 2.51 ns. Release 1.0 set no limit of its own,
so only that bound held, and the worst flat path of run 021 had a data net
with a 1.86 ns transition. Each level's SDC sets two limits in both modes:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Nets
     - Limit
     - What sets it
   * - Data
     - 1.0 ns
     - Table range and the error of a transition that is estimated wrong
   * - Clock
     - 0.2 ns
     - Sign-off's 150 ps at register clock pins at the typical corner

For data we take the lower of two bounds. First, a lookup should stay below
the 1.26 ns table point, and sign-off reads the slow corner's wire
capacitance 1.12 times the flow's estimate, so the flow may leave at most
about 1.1 ns. Second, a cell's delay grows by 0.30 to 0.36 ns for each ns of
input transition between 0.64 and 1.26 ns at the slow corner (``nand2_1``,
``nand4_1``, ``a21oi_1``), and the transition of a long net is as uncertain
as its capacitance, which differs by about 11% between the flow's estimate
and sign-off. At 1.0 ns that error moves the next stage by about 0.035 ns,
below the 0.05 ns hold uncertainty; at the 1.86 ns of run 021 it was 0.07 ns.
A limit of 1.0 ns is also 12.5% of the 8.0 ns period.

A clock buffer's output transition is 1.54 times longer at the slow corner
than at the typical one (``buf_2`` to ``buf_16``), so sign-off's 150 ps at
typical corresponds to 0.23 ns at slow. The clock limit of 0.2 ns keeps the
slow corner, which binds, inside it with room for the extraction. The tree
builder takes the limit as its aim, which also sets how large its buffers
are (see Power).

Timed at the slow corner on their sign-off parasitics, the 1.0 layouts broke
the limits on 155 nets at the top, a few of them clock nets of the top's
ungated register group, and on 13 nets in the tile.

The trees are sized on estimated wires, and the farthest loads of a clock net
can end over 0.2 ns once the wires are routed and extracted. Each level's
routed database therefore goes through a clock slew repair: the wires are
extracted and scaled as sign-off scales the slow corner (capacitance times
1.12), the driver of every clock net with a load over 0.19 ns becomes one
size stronger, only the changed cells are legalized, and their nets are
routed again, until no clock net is over. The flow's extraction reads the
clock slews a little above sign-off's (0.213 against 0.206 ns on the same
tile net, run 056), so 0.19 ns there leaves room. The sign-off command's
electrical check does not report the SDC's limit on clock paths, so ``make
slew-check`` checks both limits at each level, in both modes and at all
corners on sign-off's parasitics, and ``make fill-slew-check`` at the slow
corner with the fill. Releases 2.0 to 2.3 break the clock limit at 14 pins
of the tile's clock tree (up to 0.2063 ns), and releases 2.2 and 2.3 also at 4 of
the top's (up to 0.2012 ns) (run 056).

Floorplan
---------

The die is a 2:1 rectangle with a margin of 15.12 um (four rows) round the
core. The core is sized so that the top's synthesized cells, its spare cells
and the outlines of the four tiles and six memories fill 52% of it. Each
tile's outline is 58% full with its synthesized scan netlist and its spare
cells, and is 790.08 um wide, 5.6 um wider
than the 512x64 memory, so that every factor pin sits exactly under its memory
pin with the memory centred above the tile. The tile's height follows from its
area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region, south to north
     - Content
   * - Tile row
     - Tiles 0 to 3, west to east, 39.84 um apart, with strips of equal width
       at both ends for the snapshot feed (west) and tile 3's loop (east)
   * - Feed band, 83.16 um
     - Memory wrappers, capture registers (within 50 um of the memory's
       pins) and hold delay cells
   * - Memory row
     - The four factor memories, R0, each centred over its tile with its pins
       facing down
   * - Logic band
     - Scheduler, configuration, collector, source count, result port
   * - North edge
     - Snapshot buffer (north-west) and readout buffer (north-east), R0, pins
       facing down into the logic band

The snapshot port and ``clk`` enter on the west edge (``clk`` at the height of
the feed band), the result port leaves on the east edge near the readout
buffer, and the test ports sit on the south edge. Tiles route Metal1 to Metal4
and carry their supply on Metal4 straps. The top routes Metal1 to Metal5; its
grid uses Metal5, TopMetal1 and TopMetal2, with Metal5 straps crossing the
tiles' and memories' Metal4 supply pins. The static IR-drop limit of 3% per
rail is shared as 1.5% inside a tile and 1.5% at the top.

The layout's own figures (die, core, macro positions, utilization) are
recorded with each run under runs/.

Clocking
--------

The clock enters on the west edge at the height of the feed band. A placed
trunk runs to a root at the die's centre, then splits in two and in four, to a
tap at each tile column. Each tap drives its tile's clock gate beside the
tile's ``clk`` pin, and a ``buf_4`` beside the pin drives the pin from the gate
(Tiles' clock gates), so the four tiles see equal trunk delay and the
tile-to-tile skew at the residual crossings stays within 0.2 ns. The gate and
its buffer add about 0.34 ns at the slow corner, which the trunk gives up:
since release 2.2 it has four buffers to the root, three to each half and
none at the taps, against five, three and two before. The shorter trunk's
routed wires add less to the clock stage's estimate than release 2.1's, so
each tile's pin comes 0.04 to 0.05 ns later than release 2.1's at the clock
stage (1.74 to 1.76 ns) and close to its routed arrival of 1.84 to 1.87 ns
(run 051). The top's register groups keep release 2.1's common target of
3.300 ns, and the reset synchronizer's branch starts at a buffer of its own
where release 2.1's first trunk buffer stood. A trunk of three root buffers
with the same halves put the routed pins 0.06 to 0.09 ns early, and one of
four root buffers and two half buffers left the root's last edge at 0.202 ns
against the 0.2 ns limit (run 051). A pin that still comes early at the clock
stage is delayed ahead of its gate. Every other sink of the top hangs on a branch
delayed to match the tile's internal insertion, which is read from the tile's
Liberty view: the feed band's registers at each tap, each memory 0.2 to 0.3 ns
earlier than its registers, and the logic band and buffers from the root.

The delays are built from the root down. Each branch, and then each clock gate
below it, first gets the delay that its latest register group still lacks,
so that the groups behind one gate share it, and each group then keeps only
a trim of its own. These chains are of ``buf_2``. The chains of the memory
branches and of the reset synchronizer run ahead of every gate, so they take
delay cells (``dlygate4sd3_1``, ``dlygate4sd1_1``) for the coarse steps and
end on a buffer. A delay cell costs about a fifth of the power of the
buffers it replaces, but it slows less than a buffer between the slow and
fast corners, so on the register groups it would bring them early against
the tiles at the fast corner. The reset synchronizer's branch starts at the
trunk's first buffer beside the port, and the logic band's ungated registers
have a branch of their own.

Inside the tile the tree builder aims at the clock transition limit, with
clusters of up to 8 sinks within 120 um. Behind the tree, each buffer ahead
of the gates takes the smallest size that keeps its edge within the limit,
on estimated wires, while the gates and ungated registers behind it move
together within 0.1 ns. The routed tile's clock slew repair (see Transition
limits) then strengthens any driver whose net ends over 0.19 ns.

The insertion budget is stated before the 5% late derate: 2.1 ns from the
clock port to a tile's ``clk`` pin and 2.0 ns inside the tile, which is
4.31 ns derated against the limit of 4.6 ns. The flat skew limit over all flops
and memory clock pins is 0.7 ns.

The top's port budgets count from the same mean clock arrival at its
registers: 3.4 ns outside on the snapshot port, and 4.25 ns on the result port
and every other functional port (the Baffin-DOA integration notes, Port
budgets, give the neighbours). They stay in ns in release 2.0, because the
neighbours' clock-to-output and wire delays do not shrink with our clock. At
8.0 ns the block's own share of each port path is therefore 0.5 ns smaller
than at 8.5 ns.

In functional mode ``rst_n`` reaches only the two-stage reset synchronizer.
Like any asynchronous input, its path is bounded by a maximum delay with no
clock latency, and it has no hold or removal check against the pin, because
the synchronizer retimes the release. The bound counts from the registers'
mean clock arrival (about 3.5 ns at the slow corner) and must hold the 4.25 ns
budget outside, the removal delay cell ahead of the synchronizer (about
0.27 ns) and the synchronizer's recovery time (about 0.23 ns). That is about
8.3 ns however short the wire is. None of these terms follows the clock, so
the bound stays at release 1.0's 8.5 ns, which is also the specification's
limit for it. A bound of one period, 8.0 ns, would fail by about 0.29 ns on a
path that is a single delay cell.

Power
-----

Standard-cell power is measured at the typical corner on the final netlists
and extracted parasitics of both levels, with the activity of three
testbench runs: full load (one update every 10 cycles), quarter load (one
every 40) and idle. The verification plan's power check describes the
windows. The six SRAMs are reported apart and are not counted.

Power is simulated at the functional clock of the grade, 8.0 ns for release
2.0. At an equal energy per update, power scales with the clock, so release
1.3's 138.3, 43.0 and 6.78 mW at full load, quarter load and idle (run 039)
become about 147.0, 45.7 and 7.21 mW at 8.0 ns, 8.5/8.0 times as much.
Release 2.0 may spend at most 3% more energy per update than release 1.3 at
each load, which gives the specification's limits of 151.4, 47.1 and 7.42 mW.
Idle power must stay at most 15% and quarter-load power at most 40% of
full-load power, and at least 90% of the flops must sit behind a clock gate.
The release 1.0 and 1.1 figures below were simulated at 8.5 ns.

The table splits release 1.0 by kind of cell at each level (run 028, which
rebuilt the 1.0 layouts, by ``make power-split``). The four tiles are added
together. A clock buffer is ahead of the gates when no clock gate lies
between it and ``clk``, and behind them otherwise. Cell counts are those of
the power report, so logic here leaves out the registers and the clock
gates.

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 11 11 10

   * - Level
     - Kind
     - Cells
     - Full load (mW)
     - Quarter load (mW)
     - Idle (mW)
   * - Top
     - Clock trunk, taps and branch heads, ahead of the gates
     - 53
     - 0.854
     - 0.854
     - 0.854
   * - Top
     - Clock delay chains ahead of the gates
     - 156
     - 0.488
     - 0.488
     - 0.488
   * - Top
     - Leaf trees and group buffers ahead of the gates
     - 129
     - 0.940
     - 0.940
     - 0.940
   * - Top
     - Clock delay chains behind clock gates
     - 898
     - 0.181
     - 0.069
     - 0.029
   * - Top
     - Leaf trees and group buffers behind clock gates
     - 2,135
     - 1.465
     - 0.605
     - 0.289
   * - Top
     - Clock gates
     - 136
     - 0.258
     - 0.225
     - 0.214
   * - Top
     - Registers
     - 4,810
     - 3.885
     - 1.948
     - 1.193
   * - Top
     - Logic
     - 6,535
     - 0.613
     - 0.259
     - 0.122
   * - Top
     - Repair buffers
     - 4,556
     - 1.397
     - 0.612
     - 0.328
   * - Top
     - Hold buffers
     - 695
     - 0.187
     - 0.047
     - 0.001
   * - Top
     - Tie, antenna and fill cells
     - 2,267
     - 0.000
     - 0.000
     - 0.000
   * - Top
     - Scan chain output buffers
     - 1
     - 0.000
     - 0.000
     - 0.000
   * - Four tiles
     - Clock tree ahead of the gates
     - 304
     - 3.446
     - 3.446
     - 3.446
   * - Four tiles
     - Clock tree behind clock gates
     - 4,472
     - 29.266
     - 9.593
     - 0.002
   * - Four tiles
     - Clock gates
     - 448
     - 2.106
     - 1.024
     - 0.170
   * - Four tiles
     - Registers
     - 17,120
     - 78.459
     - 21.572
     - 0.988
   * - Four tiles
     - Logic
     - 49,376
     - 20.840
     - 5.177
     - 0.006
   * - Four tiles
     - Repair buffers
     - 10,952
     - 2.810
     - 0.686
     - 0.001
   * - Four tiles
     - Hold buffers
     - 1,864
     - 0.902
     - 0.219
     - 0.001
   * - Four tiles
     - Tie, antenna and fill cells
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - Four tiles
     - Scan chain output buffers
     - 16
     - 0.009
     - 0.002
     - 0.000
   * - All
     - Standard cells
     -
     - 148.105
     - 47.769
     - 9.073

At full load nine tenths of the power is in the tiles, and their registers
alone take 78 mW. The registers' own clock pins are most of that, which the
layout cannot change. The trees behind the tiles' clock gates take another
29 mW, the tiles' logic 21 mW, and every kind of buffer that repair adds
(repair, hold and the top's delay chains) less than 6 mW in all.

Idle power is set by what toggles with every gate shut:

* The tiles' trees ahead of their gates (3.45 mW). Each tile has 76 such
  buffers, 29 of them ``buf_8`` and ``buf_16``, for 24 gates and 97 ungated
  control registers spread over the whole tile.
* The top's clock ahead of its gates (2.28 mW). The trunk and branch heads
  take 0.85 mW, the leaf trees of the logic branch and of the ungated group
  0.94 mW, and the delay chains of the memories, the reset synchronizer and
  the ungated group 0.49 mW.
* The receiver's port registers (0.80 mW). Their gate opens on
  ``snapshot_ready`` alone, so in idle they load the port's changing data in
  every cycle, and the hold delay cells behind the snapshot inputs toggle
  with it (0.3 mW of the top's repair).
* The registers outside every gate (0.99 mW in the tiles, 0.39 mW at the
  top) and the gates' own clock pins (0.38 mW).

The delay chains behind the top's gates, which are a quarter of the top's
cells, take only 0.03 mW in idle and 0.18 mW at full load. The 25% cut in
idle power of release 1.1 therefore has to come from the trees ahead of the
gates and from the receiver's port registers.

Release 1.1 (run 033) splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 46 10 11 11 10

   * - Level
     - Kind
     - Cells
     - Full load (mW)
     - Quarter load (mW)
     - Idle (mW)
   * - Top
     - Clock trunk, taps and branch heads, ahead of the gates
     - 54
     - 0.835
     - 0.835
     - 0.835
   * - Top
     - Clock delay chains ahead of the gates
     - 100
     - 0.370
     - 0.370
     - 0.370
   * - Top
     - Leaf trees and group buffers ahead of the gates
     - 77
     - 0.723
     - 0.723
     - 0.723
   * - Top
     - Clock delay chains behind clock gates
     - 299
     - 0.030
     - 0.009
     - 0.003
   * - Top
     - Leaf trees and group buffers behind clock gates
     - 1,141
     - 1.268
     - 0.363
     - 0.063
   * - Top
     - Clock gates
     - 136
     - 0.255
     - 0.219
     - 0.207
   * - Top
     - Registers
     - 4,810
     - 3.788
     - 1.333
     - 0.514
   * - Top
     - Logic
     - 6,464
     - 0.638
     - 0.166
     - 0.008
   * - Top
     - Repair buffers
     - 4,024
     - 1.757
     - 0.567
     - 0.172
   * - Top
     - Hold buffers
     - 453
     - 0.119
     - 0.030
     - 0.000
   * - Top
     - Tie, antenna and fill cells
     - 1,671
     - 0.000
     - 0.000
     - 0.000
   * - Top
     - Scan chain output buffers
     - 3
     - 0.000
     - 0.000
     - 0.000
   * - Four tiles
     - Clock tree ahead of the gates
     - 476
     - 3.265
     - 3.265
     - 3.265
   * - Four tiles
     - Clock tree behind clock gates
     - 3,136
     - 21.428
     - 7.309
     - 0.001
   * - Four tiles
     - Clock gates
     - 448
     - 2.028
     - 1.000
     - 0.168
   * - Four tiles
     - Registers
     - 17,120
     - 78.093
     - 21.460
     - 0.973
   * - Four tiles
     - Logic
     - 47,360
     - 19.926
     - 4.958
     - 0.006
   * - Four tiles
     - Repair buffers
     - 8,248
     - 3.372
     - 0.831
     - 0.001
   * - Four tiles
     - Hold buffers
     - 2,064
     - 1.043
     - 0.251
     - 0.001
   * - Four tiles
     - Tie, antenna and fill cells
     - 1,808
     - 0.000
     - 0.000
     - 0.000
   * - Four tiles
     - Scan chain output buffers
     - 4
     - 0.002
     - 0.000
     - 0.000
   * - All
     - Standard cells
     -
     - 138.939
     - 43.690
     - 7.311

Full load fell from 148.1 to 138.9 mW, 6.2%: the tiles' trees behind their
gates by 7.8 mW, with the tree builder aimed at the 0.2 ns clock limit, and
the top's delay chains and repair buffers with the cells they lost. Idle fell
from 9.07 to 7.31 mW, 19%, short of the 25% target. The receiver's port
registers gave 0.68 mW, the top's clock ahead of its gates 0.35 mW. The tiles'
trees ahead of their gates fell only from 3.45 to 3.27 mW: each reaches 24
gates and 97 ungated control registers across the whole tile, its large
buffers drive long wires near the clock limit, and making the others
smaller moved the gates apart by more than the tile's hold allows (run 030).

Release 2.1's idle power of 7.537 mW (run 047) splits as follows behind each
tile's ``clk`` pin, which is what the tiles' clock gates of release 2.2 stop
(run 051, ``make power-split``, from run 047's layouts):

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Idle, behind each ``clk`` pin (mW)
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
   * - Clock tree ahead of the tile's gates
     - 0.790
     - 0.790
     - 0.790
     - 0.790
   * - Registers, in idle the ungated ones
     - 0.258
     - 0.258
     - 0.258
     - 0.258
   * - The tile's clock gates (their clock pins)
     - 0.045
     - 0.045
     - 0.045
     - 0.045
   * - Logic and buffers
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - Whole tile
     - 1.096
     - 1.096
     - 1.096
     - 1.096

The four tiles take 4.384 mW of the 7.537 mW, and the top 3.151 mW, of which
2.12 mW is its clock ahead of its gates. The plan's estimate of about 4.4 mW
removed agrees. With the tiles' clocks stopped, idle is the top's share plus
the new gates, their buffers and enable registers, and the trunk that still
runs up to the gates.

Release 2.2 measures 147.346, 45.982 and 3.067 mW at full load, quarter
load and idle (run 052), against release 2.1's 147.349, 45.943 and
7.537 mW. In idle the four tiles take 0.022 mW and the top 3.045 mW: its
clock ahead of its gates is 1.995 mW, with a shorter trunk and longer delay
chains than release 2.1's, and its four new gates, enable registers and
``buf_4`` add about 0.03 mW. Release 2.2 may add at most 0.5% to release
2.1 at full and quarter load (148.1 and 46.2 mW) and must stay at most
4.5 mW idle, beside the grade's limits.

Spare cells
-----------

Once the base layers of a level are on a chip's masks, a late change to its
function has to be made in the metal and via layers alone, from cells that are
already placed. Both levels therefore carry groups of unused cells for such
a change, placed by the layout flow beside the logic that a change is likely
to touch.

What a change will touch
~~~~~~~~~~~~~~~~~~~~~~~~

At the top, a late change is most likely in the control logic that follows
the interface rules: the receiver's packet decode, drop rules and dropped
packet counter (``u_receiver``), the configuration registers and the
scheduler (``u_scheduler``), the collector and its source count
(``u_collector``) and the result port (``u_result_port``). In each tile it is
the element sequencer (``u_sequencer``) and the write-back control
(``u_write_back``). The CORDIC datapath, the gain compensation and the delay
lines are regular and verified against the bit-exact model, so we do not
expect to change them in metal, and they get no groups of their own.

Such fixes are small: a changed decode term, an extra qualifying gate on an
enable, a counter bit, a register to delay a flag by a cycle, or a buffer to
split a net that an added load makes too slow. One group covers one such
fix of a few gates and up to two registers.

A group
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Cells
     - Kit cell
     - Use
   * - 2 inverters
     - ``sg13g2_inv_2``
     - Inversion, or a small buffer
   * - 2 NAND2, 2 NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - Any two-input function, with the inverters
   * - 1 AND-OR-invert
     - ``sg13g2_a21oi_1``
     - A qualified set or clear term
   * - 1 mux
     - ``sg13g2_mux2_1``
     - A select, or a hold loop for a register
   * - 1 XOR
     - ``sg13g2_xor2_1``
     - A compare or a counter bit
   * - 2 buffers
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - A split of a heavy net, or a long wire
   * - 2 flip-flops
     - ``sg13g2_sdfrbpq_1``
     - Registers, with reset and scan pins
   * - 1 clock gate
     - ``sg13g2_slgcp_1``
     - Clocks the two flip-flops
   * - 4 tie-low, 1 tie-high
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - Hold every input of the group

A group has 19 cells and 312.1 um2 of cell area. The flip-flops and the
clock gate are the scan-ready versions used everywhere else in the design,
so a used spare behaves like any other register of its level.

Count and place
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 18 20 20

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Units' cells
     - Reach (um)
   * - ``rot_tile``
     - 14
     - 266
     - 4,369
     - 497
     - at most 140 (135.1)
   * - ``baffin_doa``
     - 15
     - 285
     - 4,681
     - 3,621
     - at most 560 (515.4)

The flow finds the units' cells by their instance names after global
placement, splits them into as many clusters as the level has groups
(k-means, started from the cell nearest their mean), and places each group in
the least crowded 20 um square within 40 um of its cluster's centre, for the
legalizer to settle. At the top the groups stay in the logic band: two that
followed the collector into the feed band sat at the mouth of the channel
that the clock trunk shares with the tiles' nets, and crowded it (run 035).
The units' cells outside the band still count, at the band's nearest point,
so that the groups lean toward the collector's entry registers below the
memory row. Release 1.2 searched 60 um and left those registers out, which
on the 8.0 ns layouts gave a reach of up to 148 um in the tile and 589 um at
the top (run 041).
The reach is the largest distance (Manhattan, between cell centres) from a
cell of those units to the centre of the nearest complete group; the table
gives the limit and, in brackets, release 2.0's figure. In a tile the
control logic spans the upper half of the tile, and 14 groups bring every
cell within about 120 um of a group. At the top the units span the logic
band, about 3,900 by 650 um, where the groups stand about 250 um apart; the
farthest cells are the collector's entry registers in the feed band under the
factor memories, which a group in the logic band reaches across the memory
row at up to 540 um. A route of that length through the group's
``sg13g2_buf_8`` costs a few tenths of a nanosecond at the slow corner, which
a fix in those registers' readout path has to allow for.

``flow/common/spares.spec`` holds the mix, the counts, the units and the reach
limits above, and both the flow and the spare-cell check read it.
``verify/spares/check_spares.py`` counts each final layout's groups and their
cells against it, computes the reach, and fails if a group is incomplete or
missing or the reach is over its limit.

Ties and clocks
~~~~~~~~~~~~~~~

Every input of a spare cell is tied. The group's four tie-low cells hold at
most 8 pins each, the kit's fanout limit, and its tie-high cell holds the
flip-flops' resets. The flip-flops are clocked by the group's own clock gate,
whose clock, enable and test enable are tied low. A spare flip-flop on a
running clock would cost clock power in every cycle, so until a group is
used nothing in it switches, and the clock tree does not reach it.

An ECO that uses a flip-flop connects the group gate's clock pin to the
nearest leaf net of the running clock, its enable to the group's tie-high net
(or to an enable of the new logic), and the flip-flop's D and, where the
function needs one, its reset to the level's reset net. The leaf net takes one
clock pin more (about 5 fF), which moves the arrival at its registers by a
few picoseconds.

The spare flip-flop then sits one gate below the leaf, about 0.2 ns behind
the leaf's own registers, and on a late leaf it becomes the latest clock pin.
On the filled layout the nearest leaf put it 5 ps beyond the skew
limit with fill (run 046), and a leaf 45 um away whose registers arrive
0.077 ns earlier kept the release's skew (run 050). An ECO therefore takes
the nearest leaf among those that keep the flat skew with fill, which
``make eco-fill-timing`` shows.

The spare cells and their nets carry dont_touch from the moment they are
placed, which keeps them from repair, buffer removal, resizing and hold
buffering. Filler goes only into the sites left free around them.

Scan
~~~~

The spare flip-flops are on no scan chain, and their scan enable and scan
input are tied low. An unused spare flip-flop gets no clock in any mode. A
used one is clocked through its group's gate in shift as in capture, so it
loads its functional D on every shift cycle and is neither loaded nor
observed by the chains; automatic test pattern generation treats it as a
non-scan register. Where a change needs its register tested, the ECO can
also splice it into the nearest chain (its SCE on ``scan_en``, its SCD on the
chain's previous flip-flop, and the next flip-flop's SCD on its Q), which
changes the chain's length and order, so the test patterns must be generated
again.

Cost
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``rot_tile``
     - ``baffin_doa`` own
     - Design
   * - Cells
     - 266
     - 285
     - 1,349
   * - Area (um2)
     - 4,369
     - 4,681
     - 22,159
   * - Share of the level's placed standard-cell area
     - 0.99%
     - 1.02%
     -
   * - Leakage at the typical corner (uW)
     - 0.058
     - 0.062
     - 0.294
   * - Clock power, full, quarter and idle load (mW)
     - 0
     - 0
     - 0

Release 1.3 used the spares once, for the counter mode (value bit 16 of
configuration register 0, see the Baffin-DOA interface, Counter mode), made as
a metal-only change of release 1.2's top. It took 16 cells of the top's
groups 02 and 06: one flop and its group's gate, a buffer on the flop's scan
output, five inverters and two-input gates for the enable and the saturation
terms, and eight cells that correct bit 15 of the counter and of the
readout's count, which synthesis had made sticky. That is more than one
group's logic, which shows why the groups beside the receiver lie within a
few hundred micrometres of each other. The other 13 groups were left
untouched (integration notes, Release 1.3).

From release 2.0 the counter mode is ordinary RTL in the receiver
(``u_receiver``), with its flop behind its own clock gate (``u_mode_gate``),
and it is synthesized, placed and tested with the rest of the top. The spare
groups of both levels are placed unused again.

Fill
----

From release 2.1 both levels are filled, so that the kit's density rules pass
on the top's complete GDS, tiles and memories in it. The block is a hard
macro that the chip's own fill does not enter. Fill is drawn after routing,
in the GDS alone, as shapes on the kit's filler datatype (22) in each level's
own top cell. The layout database and its DEF hold no fill, so the router,
the extraction and the hand-off views never see it (see Timing with fill
below). The stage is ``flow/common/fill.py``, with its settings in
``flow/rot_tile/fill.toml`` and ``flow/baffin_doa/fill.toml``.

The rules are those of the kit's density deck:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Layer
     - Whole die
     - Any 800 x 800 um window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
   * - TopMetal1, TopMetal2
     - 25% to 70%
     -

What each level fills
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Layer
     - ``rot_tile``
     - ``baffin_doa``
   * - Activ, GatPoly
     - none: the rows are full of cells
     - in the rows left without cells and in the channels, 1.2 um clear of
       every cell
   * - Metal1 to Metal4
     - inside the outline, under the abstract's obstructions only, so never
       in a lane to a signal pin
     - outside the tiles and memories
   * - Metal5
     - none (the top's layer)
     - everywhere, over the tiles and memories too
   * - TopMetal1, TopMetal2
     - none
     - everywhere between the grid's straps

The top's rows take no filler cell where no other cell lies within 10 um
(``fill_zone_clearance``), which leaves 168,859 of its 240,718 filler cells
out. A plain filler holds Activ on 0.16 (fill_1) to 0.29 (fill_8) of its
area, while the Activ fill pattern holds 0.46 and leaks nothing. No decap
cell is used: the Activ comes from fill shapes, the sign-off IR drop passes
without them, and each decap_8 would leak about 0.79 nW.

Shapes
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Layer
     - Pattern
     - Kit rules kept
   * - Activ
     - 3.4 x 3.4 um squares on a 5.0 um pitch
     - width 1 to 5 um, space 0.42 um; 0.42 um from Activ, 1.1 um from
       Cont and GatPoly, 1.0 um from NWell
   * - GatPoly
     - a 3.4 x 0.7 um bar in the channel above each Activ square, 0.45 um
       from the squares, so that no GatPoly crosses Activ fill
     - width 0.7 to 5 um, space 0.8 um; 1.1 um from Activ, GatPoly, Cont,
       pSD and NWell
   * - Metal1 to Metal4 (tile)
     - Metal1 and Metal4: 4 x 2 (Metal1) or 4 x 4 um squares on a 5.2 um
       pitch, then 2 and 1.5 um squares in what is left; Metal2 and Metal3:
       the open area itself, cut into pieces of at most 5 x 5 um, 0.6 um
       apart
     - width 1 to 5 um, space 0.42 um, 0.42 um from metal
   * - Metal1 to Metal3 (top)
     - the open area cut into pieces of at most 5 x 5 um, 0.8 um (Metal1)
       or 1.0 um apart
     - as above
   * - Metal4, Metal5 (top)
     - 4 x 4 um (Metal4) or 3.6 x 3.6 um (Metal5) squares on a 5.2 um
       pitch, then 2 um squares
     - as above
   * - TopMetal1, TopMetal2
     - 6 x 6 um squares on a 9.1 um pitch, a column in each gap between
       two straps
     - width 5 to 10 um, space 3 um, 3 um from metal

Fill shapes that would break a width or space rule among themselves are left
out, and the stage reports how many.

Spacing from the wires
~~~~~~~~~~~~~~~~~~~~~~

Fill is floating metal, so it adds capacitance to the wires beside, above and
below it. The kit's extraction figures put the coupling of a Metal2 wire to
metal beside it at about 230 aF/um at the least spacing (0.21 um), 47 aF/um
at 1.0 um and 23 aF/um at 2.0 um. We keep fill 1.0 um from signal wires and
from the metal inside cells, where it couples a fifth of what a neighbouring
wire does, and 2.0 um from clock nets, a tenth. On every other layer no
fill comes within 1.0 um of a clock wire's outline, and the thick top metals
keep 3.0 um, because a plate over or under a wire adds more than anything
beside it (about 100 aF/um). The top's fill keeps the same clearance from
the tiles' clock wires. Supply
rails and straps switch nothing, so fill comes to 0.5 um of them, which lets
a 2.3 um strip of Metal1 fill run between two rails of an empty row.

The tile's Metal2 and Metal3 are the exception. Their via landings over the
cells leave few gaps of 1 um on each side of a wire, and at 1.0 um the
tile's Metal2 only reached 16%, below the 25% that a window mostly over a
tile must hold. Fill there comes to 0.6 um of signal wires (about 70 aF/um
on Metal2), and the timing with fill covers it.

Setback
~~~~~~~

Each level's fill stays back from its own outline by the kit's fill-to-metal
spacing, because the level above routes up to the outline at its least
spacing and cannot see the fill: 0.42 um on Metal1 to Metal5, 3.0 um on
TopMetal1 and TopMetal2, and 1.1 um on Activ and GatPoly. A top wire at
0.21 um outside a tile's edge then still keeps 0.63 um from the tile's fill.
The tile's fill also keeps 0.42 um from the edges of the lanes that its
abstract leaves to each signal pin, since a top wire in a lane may run at the
lane's edge. ``make fill-check`` checks the setback on both levels and fails
on a fill shape moved to the tile's edge.

Densities
~~~~~~~~~

The figures after fill, measured with ``verify/density/measure_density.py``
as the kit's deck forms each layer (runs 045 and 047), in percent. The tile's
are its own GDS alone, where it leaves Metal5 and the top metals to the top
and its Metal2 to Metal4 stay below 35%. They are judged within the top's
windows, in which every tile lies with the top's denser fill around it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Top, whole die
     - Top, least window
     - Top, most window
     - Tile alone
     - Before fill (top)
   * - Activ
     - 38.01
     - 34.79
     - 41.51
     - 37.11
     - 32.20
   * - GatPoly
     - 18.36
     - 13.63
     - 22.21
     - 22.55
     - 26.75
   * - Metal1
     - 44.11
     - 38.16
     - 49.99
     - 37.68
     - 23.05
   * - Metal2
     - 40.97
     - 27.94
     - 54.86
     - 27.03
     - 8.58
   * - Metal3
     - 40.37
     - 28.76
     - 53.82
     - 28.50
     - 11.34
   * - Metal4
     - 37.71
     - 30.54
     - 44.80
     - 32.09
     - 10.25
   * - Metal5
     - 40.12
     - 29.55
     - 47.63
     - 0
     - 13.29
   * - TopMetal1
     - 30.14
     - 21.52
     - 38.68
     - 0
     - 14.15
   * - TopMetal2
     - 27.44
     - 20.64
     - 34.21
     - 0
     - 10.34

GatPoly falls with fill, because the plain fillers that the empty rows give
up held more GatPoly than the bars that replace them. It has a global rule
only. The top metals have no window rule either, so their least windows are
given for information.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off extracts the layout database, which holds no fill, so its slacks
are those of the wires alone. We checked this. A tile GDS with fill boxes
drawn 1.0 um beside ``net1458`` gave the same SPEF in sign-off's timing
group as the plain GDS (85.609 fF at the slow corner in both), and the
extractor that sign-off uses ignores fill shapes even in the database (run
045).

``make fill-timing`` therefore adds each level's fill back into its database
as the wires of one grounded net, extracts it with sign-off's rules and
corner scaling, and times the tile alone and the top flat with both tiles'
and top's parasitics, in both modes at the slow and fast corners. The tile is
extracted with the top's Metal5 fill over all four of its placements above
its Metal4, so the fill of neither level is left out. Grounded fill couples
more than floating fill, so the figures are an upper estimate. On release
2.1 the fill adds 7.8% to the tile's net capacitance and 10% to the top's, and
3.2% to the clock nets of each. The check fails on a negative slack or a
clock figure over its limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Without fill
     - With fill
     - Limit
   * - Flat setup, func, slow
     - +0.273
     - +0.181
     - 0
   * - Flat hold, func, fast
     - +0.062
     - +0.077
     - 0
   * - Flat hold, shift, fast
     - +0.077
     - +0.077
     - 0
   * - Tile hold, fast
     - +0.028
     - +0.042
     - 0
   * - Flat skew, slow
     - 0.659
     - 0.683
     - 0.7
   * - Latest insertion, slow
     - 3.672
     - 3.701
     - 4.6
   * - Neighbouring tiles, slow
     - 0.145
     - 0.144
     - 0.2

Hold improves, since the fill slows the data more than the clock. The flat
skew is the tightest figure. With the clearance over and under clock wires
on the next layer only, it read 0.726 ns, which is why every layer keeps off
clock wires and the top metals keep 3 um. The tile's setup in this session
reads 0.620 ns without fill against sign-off's 0.787 ns, because the layout
tool's timer takes an output's reference pin differently, so the tile's
setup with fill is compared with the same session's plain figure.
