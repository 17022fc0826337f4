Run 008: top, clock tree, gated groups balanced
===============================================

Level: ``baffin_doa``, flow of commit 7187d65, 14 micro-rotations.

Stage reached: ``4_cts``, then ``6_final`` for the extracted figures (slow
corner, late derate).

We read the latency of every clock gate's group on the old tree. The first-level
gates had their clock pin at 3.45 ns, and the groups behind them spread from
3.9 to 4.6 ns. The collector's and the feed's coarse gates drive further gates,
and those inner groups came at 5.2 to 6.0 ns. Three causes stacked up:

- The ungated registers of the logic branch were delayed at the branch head
  (5 buffers, 0.85 ns), which delayed every gate on that branch too.
- An inner gate hung on a leaf of its outer gate's register tree, five levels
  (1.0 ns) behind the outer gate's output.
- Some gates stood far from the registers they clock, so their trees spanned
  both (one collector entry group was 0.4 ns later than any other).

::

    u_collector.u_collector_gate                        regs 254 clk 3.454 gclk 3.626 mean 4.613
    u_collector.g_tile[0].g_entry[2].u_entry_gate       regs  77 clk 4.606 gclk 4.774 mean 5.949
    u_input_queue.g_tag[60].u_entry_gate                regs   9 clk 3.440 gclk 3.625 mean 3.934

Fix in ``cts.tcl``: gates are moved to the middle of their clock pins; a gate
that drives gates gets a branch of its own from the root; wherever a net drives
gates and registers, the registers move behind a buffer of their own and are
delayed there, so no gate is ever delayed. All stages load the extraction
rules, since a tree built on the plain estimate came 0.2 ns early in the logic
band once routed. A first try without the outer branches balanced well, but at
5.0 ns, over the 4.6 ns limit. With the latest group as the target the mean
came to 3.6 to 3.9 ns, which left the reset's recovery 9 ps short in one run
(record 07), so the target is now the time by which 97% of the registers have
their clock, and the few later collector groups keep their time.

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - Before
     - Split groups only
     - Latest group as target
     - Final
   * - Target
     - none
     - 4.93 ns
     - 3.60 ns
     - 3.28 ns
   * - Top registers
     - 3.18 to 5.90 ns
     - 4.89 to 5.14 ns
     - 3.55 to 3.83 ns
     - 3.25 to 3.89 ns, synchronizer 3.12 ns
   * - Tiles' registers
     - 3.19 to 3.23 ns
     - 5.00 to 5.05 ns
     - 3.65 to 3.74 ns
     - 3.37 to 3.39 ns
   * - Tile clk pins, tile-to-tile skew
     - 1.96 to 2.03 ns, 0.04 ns
     - 3.72 to 3.76 ns
     - 2.37 to 2.45 ns, 0.09 ns
     - 2.08 to 2.10 ns, 0.02 ns
   * - Flat skew, latest
     - 2.72 ns, 5.90 ns
     - 0.25 ns, 5.14 ns
     - 0.27 ns, 3.83 ns
     - 0.76 ns, 3.89 ns

The first two columns are at the tree (estimate), the last two extracted.

Left open: the flat skew of 0.76 ns is over the specification's 0.7 ns. The
reset synchronizer is 0.3 ns early on purpose (record 07), and the rest spans
0.64 ns. The readout and snapshot buffers lead the logic band by 0.15 and
0.17 ns, and two factor memories lead their feed band by 0.33 and 0.34 ns,
against 0.2 to 0.3 ns asked. Pad chains are placed in a stack and legalized
afterwards, and the repairs follow, which moves these times after they were
measured.
