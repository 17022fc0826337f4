Run 013: top, flat skew brought within 0.7 ns
=============================================

Level: ``baffin_doa``, flow of commit 1d321fe, judged at the clock-tree stage
with the flow's clock report, then with ``signoff run --only
slack,clocks,electrical,parasitics`` and ``make flat-timing``.

Run 012 left a flat skew of 0.96 ns (section Diagnosis there). Two causes were
fixed:

- The tile taps were balanced to the midpoint of the tile view's clock-tree
  paths, about 1.3 ns at the slow corner, while the tile's own sign-off
  measures 1.72 ns (late derate included). The tree stage now reads the tile's
  insertion from the tile's sign-off report (``clock_arrival_clk_func_*``), so
  a rerun of the tile's sign-off also reruns the top from its tree stage. The
  tile pins need no padding any more, and the common target moved from 3.28 to
  3.39 ns.
- One collector entry group (``g_tile[3].g_entry[2]``, 77 registers) was split
  across the memory row with its clock gate between the halves, and its tree ran
  six levels deep through a channel (4.03 to 4.10 ns flat). Each gate is now
  placed among its registers on the side of the memory row that holds more of
  them.

Moving the reset synchronizer back onto the common target was tried and
dropped: delay cells on ``rst_n`` met removal in scan shift (+0.015 ns) but the
functional recovery bound, which ignores the clock, then missed by 0.046 ns.
The 0.3 ns lead stays, and costs only 0.05 ns of skew because the memories
lead by nearly as much.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (slow, late arrivals)
     - Run 012
     - This run
   * - Flat skew (ns)
     - 0.960
     - 0.628
   * - Earliest, latest flat arrival (ns)
     - 3.19, 4.15
     - 3.30, 3.93
   * - Tiles' registers (ns)
     - 3.95 to 4.15
     - 3.49 to 3.71
   * - Top's own registers (ns)
     - 3.42 to 4.13
     - 3.51 to 3.93
   * - Flat setup, hold WNS (ns)
     - -0.099, -0.063
     - +0.037, +0.072
   * - Flat timing items passed
     - 22 of 26
     - 26 of 26
   * - Sign-off setup, hold (ns)
     - +0.023, +0.039
     - +0.197, +0.034

Margins stay thin: flat setup +0.037 ns on the collector's path to
``memory_write_data``, removal in scan shift +0.034 ns, and sign-off hold
+0.034 ns. The memories' lead over their own registers was not measured in this
run.
