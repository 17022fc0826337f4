Run 016: top, placed cells by kind and the causes of its hold cells
====================================================================

Level: ``baffin_doa``. Before: the flow of commit 91a0cfa, built in a work
tree of its own. After: the flow of commit 1028d14. Both took the same tile.
The tile's views changed between them (commit d4650f1, extracted wires read
back), so the after column also carries that change. Counts come from
``flow/common/cell_kinds.py`` on each ``6_final.def``, slacks from
``signoff run --only slack,electrical,clocks`` and ``make flat-timing`` on the
after layout (partial runs, not a whole sign-off).

The top's hold cells were read by where their chains end. Of 2,442 hold
cells, the chains ended at scan data inputs (``SCD``, 1,058 chains), at the
memories' data inputs (178 chains into ``A_DIN``, 37 to 64 per memory) and at
a few functional inputs. Two causes were fixed:

- Scan chains ran by location in 60 um bands and crossed between clock gates'
  groups on 2,934 of 4,804 hops. At the fast corner 1,062 of those hops needed
  hold cells, against 2 of the 1,861 hops inside one group. The chains are now
  ordered by ``flow/common/scan_order.py``, nearest next flop with a 100 um
  penalty for leaving a group: 302 hops between groups, 119 mm of scan wiring
  against 123 mm.
- Each memory led the registers beside it, and the readout buffer ended
  0.13 ns after the registers that write it. Each memory now also leads the
  earliest register or tile that drives its inputs, by 0.3 ns. A lead of
  1.2 ns removed every hold cell at the factor memories but broke the 0.7 ns
  flat skew that every memory clock pin counts in, so it was not kept.

Two further changes came from the sign-off reads of the after layout. The
buffer memories' capture registers sat up to 250 um from the memory outputs,
and one such net read 65.7 fF against the pin's 64 fF; they are now moved under
their pins, and repair keeps a 15% capacitance margin. The reset synchronizer
sat 650 um from ``rst_n``, and flat timing missed the port's 8.5 ns bound by
0.013 ns; it now sits beside the port, with a lead of 0.42 ns so that removal
in scan shift holds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed cells
     - Before (91a0cfa)
     - After (1028d14)
   * - Logic
     - 11,484
     - 11,541
   * - Scan (chain output buffers)
     - 4
     - 4
   * - Clock tree
     - 3,332
     - 3,554
   * - Hold
     - 2,442
     - 849
   * - Repair
     - 4,697
     - 4,828
   * - Tie
     - 1,256
     - 1,256
   * - Antenna
     - 1,289
     - 1,007
   * - Total
     - 24,504
     - 23,039

The tile's routed layout (unchanged here) places 21,138 cells: 16,736 logic,
4 scan, 1,194 clock tree, 466 hold and 2,738 repair.

On the after layout the sign-off command gave setup +0.225 ns and hold
+0.080 ns with slack, electrical and clocks passing, and flat timing passed
26 of 26 items with a flat skew of 0.650 ns at the slow corner. The tie cells
hold the memories' unused and test pins. The repair cells were not reduced:
most sit on the collector's long paths, and no cause was fixed there.
