Run 030: recovering cells and power for release 1.1
====================================================

Level: both. Trial layouts in a clone of the repository, each taken from
synthesis to the final GDS, with sign-off's timing group (``signoff run
--only timing``) on each tile and an estimate of power on most of them. The
estimate runs the power harness of ``make power-ratios`` on the flow's own
final netlists and extraction. On the 1.0 layouts it read 149.017, 48.058
and 9.126 mW against sign-off's 148.105, 47.769 and 9.073, so it reads about
0.6% high. Run 028 gave the starting point and where the power goes.

What was tried, in order
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - Change
     - Cells, tile / top / all
     - Result
   * - 1.0
     - Run 028
     - 21,138 / 22,371 / 106,923
     - 148.1 / 9.07 mW
   * - 1
     - Tile clusters of 120 um, shared tie cells (8 pins each), receiver
       gate on valid and ready
     - 20,822 / 21,479 / 104,767
     - tile setup +0.422 ns
   * - 2
     - Transition limits, tile tree aimed at them, buffers ahead of the
       gates made smaller, top delays of delay cells
     - 20,918 / top failed
     - 395 gcell edges over capacity at the SRAM pin row
   * - 3
     - Tie groups only within 6 um at placed pins; synthesis at high effort;
       scan enable trees; top clusters of 120 um; delay cells on every group
     - 20,244 / 21,004 / 101,980
     - top hold buffers 1,035
   * - 4
     - Synthesis at highest effort; tie groups within 12 um; diodes only
       beside nets over 60 um; delay cells only ahead of the gates
     - 20,166 / 19,756 / 100,420
     - 140.0 / 7.44 mW
   * - 5
     - Shared delays at branches and gates
     - 20,166 / 19,611 / 100,275
     -
   * - 6
     - Top: global placement without its repair, or clusters of 200 um
     - top failed
     - 226 and 11 gcell edges over capacity
   * - 7
     - Tile spread 0.25; top spread 0.5, shared delays at gates only
     - 20,166 / 19,960 / 100,624
     - tile hold -0.030 ns; 139.9 / 7.39 mW
   * - 8
     - Tile setup margin 0.35; wider buffers above the scan enable trees;
       diodes beside nets over 120 um
     - 20,067 / 20,078 / 100,346
     -
   * - 9
     - Scan enable's setup left to sign-off in the flow
     - 20,279 / top failed
     - 12 gcell edges over capacity
   * - 10
     - Trial 8 with shared delays at branches again
     - 20,067 / 20,036 / 100,304
     -
   * - 11
     - The logic band's ungated registers on a branch of their own
     - 20,067 / 19,640 / 99,908
     -
   * - 12
     - Trial 11 rebuilt from synthesis, after a comment in the constraints
       changed
     - 20,067 / 19,742 / 100,010
     - 102 cells more from the rebuild alone
   * - 13
     - Top tie groups within 24 um
     - 20,067 / 19,720 / 99,988
     -
   * - 14
     - Any buffer size open to the top's placement repair
     - 20,067 / 19,720 / 99,988
     - the same layout, dropped
   * - 15
     - Trial 13 with top clusters of 160 um (200 um overflowed in trial 6)
     - 20,067 / 19,594 / 99,862
     - 146.6 / 7.23 mW; top setup +0.002 ns, fanout 9 at the root, one pin
       at 1.03 ns
   * - 16
     - Top setup margin 0.45 ns, reset branch from the trunk's first
       buffer, 15% slew margin in repair
     - 20,067 / 19,205 / 99,473
     - top setup +0.087 ns, two pins at 1.045 ns
   * - 17
     - Tile back to trial 4's (setup margin 0.5, scan enable tree of
       buf_2 and buf_4)
     - 20,166 / 19,241 / 99,905
     - 139.9 / 7.45 mW
   * - 18
     - The flow repairs data transitions to 0.9 ns
     - 20,166 / 19,232 / 99,896
     - 139.9 / 7.40 mW; one top net with partial parasitics at sign-off
   * - 19
     - The same at 0.95 ns
     - 20,166 / 19,596 / 100,260
     - top timing passes
   * - 20
     - The same at 0.85 ns
     - 20,166 / 19,228 / 99,892
     - top timing passes (setup +0.160, hold +0.084 ns); kept

The tile of trial 8 saved 99 cells against trial 4's, but its trees behind
the gates took 28.2 mW at full load against 21.8, from the same settings of
the tree builder. The tree's power moves that much with the placement it is
built on, so trial 17 went back to the tile of trial 4, whose full-load
estimate met the target.

Two changes looked right and cost more than they gave. Delay cells on every
register group (trial 3) took the top's clock tree from 2,635 to 1,956 cells,
but a delay cell slows less than a buffer between the slow and fast corners,
so the groups behind them came early at the fast corner against the tiles,
and hold repair added 480 buffers. The groups kept buffers, and only the
chains ahead of every gate (memories and the reset synchronizer) kept delay
cells. Tying placed pins in groups of 8 without a distance limit (trial 2)
ran the tie nets along the SRAMs' pin rows, between the read data pins, and
global routing overflowed there.

The shared delays saved little at first because the logic branch's latest
group was its ungated registers, whose tree spans the whole logic band. Once
those registers had a branch of their own (trial 11), the top's clock tree
fell from 2,271 to 1,872 cells.

Idle power
----------

The idle target of 6.8 mW was not reached in three attempts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Attempt
     - Tiles' clock ahead of the gates
     - Idle, estimate
   * - 1.0 (run 028, sign-off)
     - 3.446 mW
     - 9.073 mW
   * - Tree aimed at the clock limit, buffers ahead made smaller within
       0.1 ns of spread (trial 4)
     - 3.290 mW
     - 7.437 mW
   * - The same at the top within 0.5 ns (trial 7)
     - 3.290 mW
     - 7.392 mW
   * - Tile buffers made smaller within 0.25 ns (trial 7, tile)
     - not estimated
     - tile hold -0.030 ns at sign-off, dropped

The receiver's gate took 0.8 mW off, and the top's clock ahead of its gates
fell from 2.28 to 1.97 mW. What stays is the tiles' trees ahead of their
gates. Each tile's tree reaches 24 gates and 97 ungated control registers
spread over the whole tile, and balances them against the registers behind
the gates. Its 20 ``buf_8`` and 7 ``buf_16`` drive long wires with edges
close to the 0.2 ns clock limit, so they cannot be made smaller, and making
the smaller ones smaller still moved the gates apart by more than the tile's
hold allows. Three restrictions of the tree builder's cells were judged at
the clock tree stage and dropped: ``buf_1`` to ``buf_4`` alone gave a tree
of 30 levels and 3.9 ns of insertion, ``buf_4`` as the tree's own buffer
3.75 ns, and no ``buf_16`` 0.1 ns more insertion and more buffers ahead of
the gates.

Not checked in these trials: sign-off's timing at the top for most of them,
flat timing and the power of every trial. The release run checks the kept
configuration in full.
