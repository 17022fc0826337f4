Baffin-DOA verification
=======================

Baffin-DOA is checked against a bit-exact reference model of the whole block
(``model/baffin_model.py``). The model takes snapshot-port beats in arrival
order and gives the result beats, with no notion of time, so the testbench
checks every result bit and also the timing rules that the model leaves out.
The model's own tests (``tests/test_model.py``) hold it to the mathematics:
R^H R matches the exponentially weighted covariance within a bound derived from
the word lengths, and every drop rule, ordering rule and readout field of the
interface has a test.

Testbench
---------

``tb/baffin_doa_tb.sv`` was written from the interface and the specification
alone. It reads generated cases from ``tests/cases/`` and compares every result
beat. A protocol checker runs in every test: ``snapshot_ready`` and
``result_valid`` are low in reset, no control output is unknown after reset, a
waiting result beat never changes, and result packets are 21 beats long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``workload``
     - 48 cells at full rate; measures ``cycles_per_update`` over 500
       snapshots in steady state (10.0)
   * - ``quarter``, ``idle``
     - The activity of quarter load and idle for power
   * - ``spacing``
     - 6, 8 and 16 cells at 10 cycles per update; one cell at G = 6 slots
   * - ``readouts``
     - Readouts interleaved with a 40-cell stream, a burst over all 96
       cells, and the irregular issue pattern of review case 14
   * - ``cells``
     - Cells of one parity updated, all 96 read, then the other parity: a
       wrong bit in any cell number shows
   * - ``errors``
     - Every drop rule, readouts of empty and cleared cells, the input shift,
       the noise latch in both orders, a new exponent before every snapshot
   * - ``arithmetic``
     - Zero and full-scale inputs in all four quadrants, k = 4 and k = 10 over
       hundreds of updates, saturation at write-back
   * - ``reset`` (twice, once from a random start)
     - Reset alone during a wave, after beat 2 of a snapshot and halfway
       through a result packet, at the minimum length, then a full case
   * - ``backpressure``
     - The result port stalled until all 12 packet slots fill and the input
       queue backs up; nothing lost
   * - ``first_after_reset``
     - A configuration write offered in the first cycle after reset takes
       effect

The RTL carries its own assertions: each factor word reaches the engine
within four edges of its read, every row tag arrives at its frame phase,
reads and writes never collide, a readout never writes, the feed's tag and
samples keep their cycles, the spacing rule holds at issue, and no memory is
selected while ``test_mode`` is 1.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs (above
90% at both levels) and draws mutants. The testbench catches 25 of 30 drawn
mutants at the top and 24 of 30 at the tile, against 26 needed, and the
control mutants pass at both (20 and 18 of 20). The survivors that are left are listed, since
no run within the interface can reach them:

* Lost resets of pipeline valid and control registers. The clock gates open
  while reset is asserted, so each such register takes the reset value of the
  register in front of it at the first clock edge of a reset, and a reset of
  the interface's length (four clocked cycles) always clears it.
* A clock gate's test enable inverted: in functional mode the gate then stays
  open, which changes power only.
* The residual valid between two tiles stuck at 1: the receiving tile takes
  its element timing from the row tag, so the valid only opens its input
  register's gate.
* The collector's round-robin turn that stays on the last tile served: at the
  readout spacing of R = 5 a tile delivers at most one word every other cycle,
  so no queue of four words fills either way.

The tile level draws its own mutants in the tile's RTL and runs them through
the same testbench.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Check
   * - ``make rot_tile-equivalence``
     - The tile's placed netlists against the RTL (scan held off)
   * - ``make baffin_doa-equivalence``
     - The top's synthesized netlist against the RTL, tiles as black boxes
   * - ``make rot_tile-scan-shift``, ``baffin_doa-scan-shift``
     - A pattern through every chain of the stitched netlists; every SRAM's
       ``A_MEN`` low in every shift cycle
   * - ``make four-state``
     - The RTL top and the tile's netlist from X: no control output unknown
       after reset
   * - ``make clock-gating``
     - Share of flops behind a clock gate, at least 90%
   * - ``make power-ratios``
     - Standard-cell power of the workload, quarter and idle runs on the
       final netlists; idle at most 15% and quarter at most 40% of full load
   * - ``make flat-timing``
     - Both levels' final netlists with each copy's parasitics, at slow and
       fast: setup, hold, insertion, flat skew and the skew between
       neighbouring tiles
   * - ``make rot_tile-gate``, ``rot_tile-check``, ``baffin_doa-check``
     - Constraints, placement and supplies on the placed tile; floorplan and
       scan targets of both levels

Each of these was seen to fail on a deliberately damaged input (a cut scan
input, a selected SRAM, a removed reset, a swapped gate, a halved period, a
missing parasitics file, a moved pin, a constraint that matches nothing).
