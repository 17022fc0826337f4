Run 051: the tiles' clock gates, from cause to layout
=====================================================

The runs that took release 2.1 to the tiles' clock gates of release 2.2, on
2026-12-25 on one working build, from commit c48e48f (the gates' RTL) to
the layout of commit ccd853f. The release run is run 052.

Cause
-----

``make power-split``, extended to give each tile's share, on release 2.1's
power runs of the layouts of run 047 (the same DEF and GDS digests), with
release 2.1's synthesized top as the reference for the top's logic
(``runs/excerpts/051_power_split_21.txt``). Idle, behind each tile's ``clk``
pin:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Idle (mW)
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
   * - Clock tree ahead of the tile's gates
     - 0.790
     - 0.790
     - 0.790
     - 0.790
   * - Registers (the ungated ones toggle)
     - 0.258
     - 0.258
     - 0.258
     - 0.258
   * - The tile's gates' clock pins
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

The four tiles hold 4.384 of the 7.537 mW, and the top 3.151 mW, so stopping
the tiles' clocks should leave about 3.2 mW before the new cells. The plan's
estimate (about 4.4 mW removed) agrees.

Drain
-----

``make tile-drain-trace`` traced every tile signal of release 2.1's RTL in
the simulator on the idle, first-after-reset and spacing tests at
MICRO_ROTATIONS 14, 16 and 18 (``runs/excerpts/051_drain_trace.txt``):

.. code-block:: text

   MICRO_ROTATIONS 14, idle               longest: 366 edges
   MICRO_ROTATIONS 14, spacing            longest: 367 edges
   MICRO_ROTATIONS 18, idle               longest: 446 edges

The count is the edge at or after a tile's last change, so it includes the
closing of the last row's sequence clock gate, whose latch falls while
``clk`` is low after edge 8 x ROW_DELAY + 5. A simulation of the 2.2 RTL
with every tile signal dumped put the last register change at edge 365
after the issue. The 367 of the spacing test is a reset released inside the
window, after which ``op_half_q`` takes one edge. ``TILE_DRAIN`` is
8 x ROW_DELAY + 4 = 364, and the gates close 370 edges after an isolated
issue.

Tests
-----

On the RTL of c48e48f with the checks of 81e801d:

- ``make tile-clock-compare``: the twelve runs give the same outputs and
  unit clock enables as release 2.1 in every cycle.
- ``make tile-clock-compare-selftest``: the comparison fails on both faulty
  copies. With the drain one slot short all twelve runs differ, first at
  tile 0's second sequence clock enable (idle run: cycle 442). With the
  lead one slot short seven runs differ (quarter run: cycle 58, the first
  tag lost), and five see no difference because their first wave is
  allocated early enough.
- ``make tile-clock-check`` passes the twelve runs, and
  ``make tile-clock-check-selftest`` fails on tile 0's enable held high
  (first in the quarter run at cycle 27). ``make tile-clock-check-faults``
  catches all 15 faults of its list, of which the bench alone catches 5.
- With the bound check listed among the bench's files, the sign-off
  command's ``design`` group failed on its ``bind`` (``bench/inside: 1
  places where the bench reaches inside the design``), and the ``make
  signoff`` of this run stopped at the top's sign-off: ``gatesim`` and
  ``mutants`` could not build the bench (``Can't find definition of
  scope/variable: 'u_tile3'``), because the command flattens both netlists
  and the mutants' RTL, and ``power`` and ``ir`` followed them. The check
  left the bench's files in b36c641 and runs in our own targets:
  ``make tile-clock-check-netlists`` passes the twelve runs on the
  synthesized top and tile and on the routed ones. The plan's wish that the
  mutants read the check is a 'tool:' row in ``signoff/pending``.

Clock trunk
-----------

The gate and its ``buf_4`` add 0.34 ns between the tap and the tile's pin.
Trunk variants were tried at the clock stage on the placed 2.2 top, each
tile pin's arrival estimated at the slow corner (release 2.1: 1.694 to
1.709 ns), with the reset branch on the first root buffer as in 2.1 unless
noted:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Root, half, tap buffers
     - Tile pins (ns)
     - Worst trunk edge (ns)
     - Remark
   * - 5, 3, 2 (release 2.1's)
     - 2.018
     -
     - 0.31 ns late
   * - 5, 2, 0
     - 1.770
     -
     -
   * - 4, 2, 0
     - 1.683
     - 0.202
     - over the 0.2 ns limit
   * - 4, 3, 0
     - 1.768
     -
     -
   * - 3, 3, 0
     - 1.697 to 1.709
     - 0.179
     - layout A
   * - 3, 3, 0, reset branch on its own buffer
     - 1.671 to 1.684
     -
     - layout B
   * - 4, 3, 0, reset branch on its own buffer
     - 1.744 to 1.757
     - 0.179
     - layout C

Routed, with the slow corner's arrivals from the final stage's clock report
and the sign-off command's figures (``--only timing``) where run:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Figure
     - Release 2.1
     - Layout A
     - Layout B
     - Layout C
   * - Tile pins (ns)
     - 1.841 to 1.871
     - 1.822 to 1.849
     - 1.768 to 1.788
     - 1.870 to 1.886
   * - Most pin change against 2.1 (ns)
     -
     - -0.035
     - -0.089
     - +0.035
   * - Reset synchronizer's clock (ns)
     - 3.020
     - 3.104
     - 3.045
     - 3.011
   * - Sign-off mean arrival (ns)
     - 3.263
     - 3.287
     -
     - 3.278
   * - Sign-off setup slack (ns)
     - +0.288
     - +0.174
     -
     - +0.217
   * - ``rst_n`` recovery slack (ns)
     - +0.288
     - +0.197
     -
     - +0.217

Layout A kept the pins but ran the reset branch back from the first root
buffer, now 650 um from the port, and its routed clock came 0.084 ns late:
the synchronizer's release into the result port (+0.174 ns) became the worst
path. Layout B gave the branch a buffer of its own where 2.1's first trunk
buffer stood, which lightened the root and put every pin 0.06 to 0.09 ns
early. Layout C takes one root buffer back and fixes the common target at
release 2.1's 3.300 ns instead of deriving it from the pins. An attempt that
hung the top's root branches behind two extra buffers at the root was
stopped at the clock stage, since it moved the pins and the target. Layout
C is the flow of ccd853f.

The ``rst_n`` recovery slack of layout C is 0.071 ns below release 2.1's:
the mean arrival is 0.015 ns later, and the removal delay cell ahead of the
synchronizer is 0.023 ns slower with 0.033 ns more wire from the port. The
sign-off hold slack is +0.075 ns (2.1: +0.062) and its clock skew 0.514 ns
(2.1: 0.610).
