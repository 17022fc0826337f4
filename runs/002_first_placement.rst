Run 002: first placement of both levels
=======================================

Level: both. Stage reached: detailed placement, with scan flops swapped and
stitched and clock gates in. Engine: 16 micro-rotations (before run 001's
change). Timing: slow corner, ideal clocks, placement wire estimates, 5%
derates, 0.25 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Placed cells
     - 20,349
     - about 13,000 plus 8 macros
   * - Outline or die (um)
     - 790.08 x 926.10
     - 3976.56 x 1988.28
   * - Utilization
     - 57.8% (scan netlist), 59.8% placed
     - 52.1% (synthesized), 53.6% placed
   * - Worst setup slack (ns)
     - +0.201
     - +0.173
   * - Total negative slack (ns)
     - 0
     - 0
   * - Worst hold slack before repair (ns)
     - -0.28 (fast)
     - -0.58 (slow)

Both levels meet the issue's bar of -0.43 ns at placement. The tile's five
worst paths are crossing inputs (``westward_in_data`` into ``u_west_data``):
two cells each, but the input registers were placed about 700 um from their
east-edge pins, with an input buffer driving 0.12 pF. The worst register paths
are CORDIC stages (``u_prerotation.row_q`` to ``u_unit_a.g_stage[0].a_q[19]``,
43 cells, +0.489 ns). The top's worst path is the end of scan chain 19 to
``scan_out[19]``; an earlier RTL had the collector's ``queue_count`` to the
readout buffer's write data as worst, which timing-driven global placement and
a 0.1 ns repair margin closed.

Hold is left to the clock tree stage: the tile's misses are inputs that may
change 0.3 ns before the mean clock arrival (by design of its budgets), and the
top's are the snapshot buffer's data inputs.

Not checked in this run: clock tree, routing, extraction, the fast corner's
setup, and equivalence of the placed netlists.
