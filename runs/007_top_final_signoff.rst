Run 007: top, final layout and first full sign-off
==================================================

Level: ``baffin_doa``, commit 13ad159, 14 micro-rotations, tiles then named by their generate block.

Stage reached: ``6_final`` with the merged GDS, and a full run of
``signoff/baffin_doa.toml`` (23 minutes at ``-j 8``). Verdict: SIGNOFF FAIL.

The layout routed with no router violation, no antenna violation, a clean DRC
(main rules; the extra rules are left out as at a release) and a clean
routing check. It fails on timing, on the clock tree's skew, on a few
electrical limits, and on the tile's level, whose own run has not judged the
tile's current GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, func slow (sign-off)
     - -1.313 / -63.26 ns (137 of 10,948 endpoints)
   * - Setup WNS, func typical / fast
     - +1.181 / +2.258 ns
   * - Hold WNS, func slow / typical / fast
     - +0.187 / +0.080 / +0.013 ns
   * - Setup WNS, shift slow
     - +20.61 ns
   * - Recovery, func slow
     - -0.746 ns (``rst_n`` into the reset synchronizer)
   * - Clock latency (mean) / skew, top registers
     - 4.40 / 2.72 ns
   * - Port register skew, func slow
     - 1.39 ns (limit 0.5)
   * - Tile pins, slow, and tile-to-tile skew
     - 1.99 to 2.03 ns, 0.039 ns
   * - Global route overflow against reduced capacity
     - 842 edges, 1,784 tracks (all with free tracks)
   * - Router violations / antenna violations
     - 0 / 0
   * - DRC markers (main rules)
     - 0
   * - Cell area / utilisation
     - 519,973 um2 / 54.8%
   * - Die
     - 3916.08 x 1958.04 um

Causes and what would mend them:

- Setup at the slow corner and the port skew come from the clock tree. The
  registers behind the clock gates sit at the end of trees three to six
  levels deep behind each gate, from 3.18 to 5.90 ns against 3.27 ns for the
  tiles' registers, and the collector's paths (``queue_count`` to
  ``memory_write_data``) launch late and capture early.
- Recovery on ``rst_n``: its input budget counts from the mean arrival
  (4.40 ns), while the synchronizer's first flop is clocked at about 3.4 ns.
- Electrical: 10 slew and 11 capacitance misses at the slow corner, on hold
  buffers and on a capture register that drives a long wire to the tile
  (``g_tile[2].u_factor_memory.read_data[5]``), and 18 ports with no buffer
  (``result_ready``, ``rst_n``, the scan inputs). A ``repair_design`` after
  the detailed route and ``buffer_ports`` before placement would cover them.
- ``levels`` and ``lvs`` (inside ``rot_tile``): the tile's GDS was written
  again after its own sign-off run, so no run has judged this GDS.
- ``mutants`` (80% caught, 85% needed) and ``record`` belong to the bench and
  to the recorded runs, not to the layout.

Not checked: flat timing across the tile boundary, the extra DRC rules, the
stricter antenna deck of the closing notes, and metal density.
