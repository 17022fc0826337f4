Run 020: via resistances in every extraction for timing
=======================================================

Level: both. Before: run 019 (commit eb41ef2). After: commit 3324300, built in
the working tree from the tile's unchanged routed layout; the top was laid out
again by ``make rot_tile-views baffin_doa-final``. The after figures come from
partial runs on that layout: ``signoff run signoff/baffin_doa.toml --only
slack,electrical,clocks,routing,antenna``, ``make flat-timing`` and
``make handoff`` on that run's netlist and parasitics. No whole sign-off of
this layout is recorded here; the release run is.

Cause
-----

Run 019's hand-off check found the top's fast Liberty model about 0.06 ns
early against flat timing on every figure: clock insertion, clock-to-output,
and the snapshot inputs' setup and hold. Flat timing reads the sign-off
command's extraction, and the model the flow's own. The two differed in the
vias. Sign-off's extraction sets each cut layer to the technology LEF's
resistance (22 ohm on Cont, 20 on Via1 to Via4, 4 on TopVia1, 2.2 on
TopVia2). The platform's RC file, which every stage sources for its estimates,
sets the vias to 2 ohm (and TopVia1 and TopVia2 to 0.4 and 0.22), and the
layout database keeps that; every extraction of the flow then took it. On the
top's final layout the flow's extraction gave 2.3% more wire capacitance than
sign-off's, but its clock paths were shorter by the vias' resistance.

As a test, only the hand-off views were written again with the LEF's via
resistances, on run 019's layout and tile views: the fast model then met flat
timing within 0.0124 ns on all 534 figures, and the slow one within 0.0385 ns.

Fix
---

``use_lef_cut_resistances`` (``flow/common/parasitics.tcl``) reads each cut
layer's resistance from the technology LEF and sets it in the database before
every extraction for timing: the top's repair on extracted wires, its final
report, the tile's views and reports, and the hand-off views. The tile's
layout does not change; its views do. The tile's fast view now gives a clock
tree path 0.03 to 0.04 ns longer than before (for one arc, 0.606 to 0.638 ns
at the smallest slew and 0.702 to 0.744 ns at the largest), which the flat
timing of run 019 had already counted.

With the new tile views the top's placement and repair changed, and the
detailed-route stage's fresh global route ended with 4 gcell edges one track
over the reduced capacity, all with free tracks, in the channel between the
second and third factor memories. The stage now allows up to 8 such edges
(commit e532291); the detailed route on it ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before (run 019)
     - After (3324300, partial)
   * - Top setup, hold slack at sign-off (ns)
     - +0.225, +0.080
     - +0.198, +0.049
   * - Worst top hold
     - removal at the reset synchronizer, shift, fast
     - the same
   * - Flat setup, hold WNS (ns)
     - +0.113, +0.068
     - +0.099, +0.072
   * - Flat skew, slow / fast (ns)
     - 0.650 / 0.253
     - 0.610 / 0.235
   * - Flat clock insertion, slow (ns)
     - 2.91 to 3.91
     - 2.96 to 3.93
   * - Top placed cells (hold cells)
     - 23,039 (849)
     - 22,371 (695)
   * - Hand-off check, slow
     - PASS, worst difference 0.053 ns
     - PASS, worst difference 0.043 ns
   * - Hand-off check, fast
     - FAIL, 4 of 534 out, worst 0.062 ns
     - PASS, worst difference 0.014 ns

Top hold at sign-off fell from +0.080 to +0.049 ns. It is the removal of
``rst_n`` at the reset synchronizer in scan shift at the fast corner, whose
margin is read in run 021.
