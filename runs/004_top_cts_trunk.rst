Run 004: top, clock tree, first trunk and branches
==================================================

Level: ``baffin_doa``, commit 13ad159, 14 micro-rotations, tiles then named by their generate block.

Stage reached: ``4_cts`` (placement estimates, slow and fast corners).

The trunk came out as planned: 5 buffers from the west port to the root, 3 to
each half and 2 to each tap, with the four tile pins at 1.78 ns and within
0.017 ns of each other at the slow corner. The branches were padded by their
mean arrival alone, and the top's registers spread from 2.39 to 5.31 ns. Most
of the top's registers sit behind two clock gates (a unit's coarse gate, then a
stage's fine gate), and the tree builder puts a tree of three to six levels
behind each gate with no balancing between them, so the logic branch was
already 0.7 ns later than the tiles' registers before any padding.

::

    tile-to-tile skew at the clk pins 0.017 ns
    branch logic      4547 registers, mean 3.847, from 2.542 to 5.313 ns
    top registers from 2.386 to 5.313 ns, skew 2.927 ns

Fix: the tile pins are delayed to 2.0 ns (inside the 2.1 ns trunk budget), and
each register group (a branch's ungated registers, then the registers behind
each clock gate, outer gates first) is padded in front of its gate to the
tiles' registers. A try with a longer buffer distance in the tree builder made
the spread worse (2.52 to 6.84 ns) and was dropped, as was the builder's own
tree repair, which kept 2.79 ns of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tile pins, slow (ns)
     - 1.76 to 1.78
     - 1.96 to 1.98
   * - Top registers, slow (ns)
     - 2.39 to 5.31
     - 3.18 to 5.90
   * - Top skew, slow / fast (ns)
     - 2.93 / 1.37
     - 2.72 / 1.14
   * - Worst setup / hold slack at placement, flow constraints (ns)
     - -0.78 / +0.10
     - -0.92 / +0.10
   * - Hold buffers
     - 3,089
     - 3,375

Not met: the specification's flat skew of 0.7 ns and latest arrival of
4.6 ns derated. The depth behind the gates is the cause, and only a tree that
balances gated against free branches, or gates placed by their registers,
will close it.
