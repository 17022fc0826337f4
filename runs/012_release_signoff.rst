Run 012: release sign-off from a clean checkout
===============================================

``make signoff`` on a fresh clone of commit 9b6458f with an empty ``build/``
and an empty home folder: every level rebuilt from the checkout to GDS, the
sign-off command at the tile and then at the top, then the project's own
checks and the views for integration. It took 27.5 minutes at 8 to 12 threads.
The verdict lines are
in ``runs/excerpts/012_signoff_verdicts.txt``.

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels
   signoff: failed: flat-timing

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Tile
     - Top
   * - Setup slack, func slow (ns)
     - +0.609
     - +0.023
   * - Hold slack, worst mode and corner (ns)
     - +0.047
     - +0.039
   * - Clock latency, mean (ns)
     - 1.72
     - 3.34
   * - Port-register skew (ns)
     - 0.094
     - 0.281
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Placed cells, cell area (um2)
     - 21,138, 444,161
     - 23,693, 493,582
   * - Power in the workload (mW)
     - 29.4
     - 145.6
   * - Static IR drop
     - 0.06%
     - 0.06%
   * - Mutants caught (all, control)
     - 24 of 30, 18 of 20
     - 25 of 30, 20 of 20

The top's ``levels`` is open because the tile's own run is OPEN, not PASS.
Both figure sets lie within 2% of ``runs/signoff.csv``, so ``record`` passes
at both levels; the checkout's RTL, scripts and outline reproduce the runs
that wrote that file.

Own checks: equivalence of the tile's placed netlists and the top's netlist
(all EQUIVALENT), the four-state reset run (no X on control outputs), the
clock-gating share (tile 97.7%, top 97.0%), scan shift through all 4 tile
chains and all 20 top chains with every SRAM deselected in every shift cycle,
and power at three loads pass:

.. code-block:: text

   load       test           cycles  updates  activity  cells mW  internal switching   leakage  SRAM mW
   workload   workload    2000-6000      400     99.5%   148.481   103.285    45.167    0.0291   33.782
   quarter    quarter     1000-3800       70     99.5%    47.061    32.596    14.436    0.0293    2.860
   idle       idle         600-2600        0     99.5%     8.131     5.354     2.748    0.0292    0.002
   PASS: idle / full load 5.5%, limit 15%
   PASS: quarter / full load 31.7%, limit 40%

The flat timing check fails 4 of its 26 items
(``runs/excerpts/012_flat_timing.txt``):

.. code-block:: text

   FAIL  slow: setup WNS / TNS (ns)    -0.099 / -0.466  >= 0
   FAIL  slow: hold WNS / TNS (ns)     -0.063 / -0.635  >= 0
   FAIL  slow: flat skew (ns)                   0.960  <= 0.7
   FAIL  fast: hold WNS / TNS (ns)     -0.062 / -2.188  >= 0

Diagnosis. The setup and hold misses are port paths (``rst_n`` recovery and
``result_data`` hold) and one collector path. The flat run takes the port
budgets from the mean arrival over every flop, the tiles' included (4.00 ns),
where the top's sign-off counts its own registers (3.34 ns), so the port paths
move by 0.66 ns against budgets that hold at sign-off. The collector path reads
0.11 ns worse in its data path flat than at the top's sign-off on the same
parasitics; that difference is not explained yet. The skew is real: late
arrivals at the slow corner run from 3.19 ns (factor memory 1, which leads by
design) and 3.23 ns (the reset synchronizer's branch, 0.3 ns early to meet
removal in scan shift) to 4.15 ns in the tiles. The top's own registers spread
from 3.42 to 4.13 ns, and the tiles' registers sit at 3.95 to 4.15 ns, about
0.4 ns later than the top's tree stage expected: it balanced the tile taps to
the midpoint of the tile view's clock-tree paths, while the tile's own
sign-off measures 1.72 ns inside the tile. The fix is in the top's clock tree
(take the tile's measured insertion, and move the reset synchronizer back onto
the common target with its removal met by delay on ``rst_n``); it was not
attempted in this session.

Not run: the kit's extra DRC rules at the top (left out above 10,000 cells, as
at a release), the stricter antenna deck, and density.
