Run 019: whole sign-off from a clean checkout of commit eb41ef2
===============================================================

``make signoff`` on a fresh clone of commit eb41ef2, with an empty ``build/``
(a link to a folder of its own under ``/var/cache``) and an empty home
folder, from 15:14 to 15:47 UTC on 2026-12-23 (34 minutes). The clone lay
outside the project's folder, so the ``lock`` check had no locked copy to
compare and reports N/A at both levels. The verdict lines and the excerpts of
the own checks are in ``runs/excerpts/019_*``.

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 28 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults
   flat timing: 26 passed, 0 failed
   PASS: idle / full load 6.2%, limit 15%
   PASS: quarter / full load 32.3%, limit 40%
   FAIL fast: 4 of 534 figures out of tolerance, 0 missing      (hand-off Liberty check)
   signoff: failed: handoff

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24 of 30, top 25 of 30, 26 needed), which is on the pending
list, and the top's ``levels``, which follows the tile's OPEN. ``record``
passed at both levels. Every own check passed (floorplan checks,
equivalence of three netlists, four-state reset, clock gating, scan shift
through the tile's 4 chains and the top's 20, flat timing, power at three
loads) except the hand-off Liberty check at the fast corner, so
``make signoff`` ended with exit status 2.

The fast Liberty model of the top read its clock insertion, clock-to-output
and snapshot setup and hold about 0.06 ns early against flat timing, and
``snapshot_valid`` fell 0.0014 to 0.0115 ns outside the tolerance. The slow
model passed with differences of up to 0.053 ns. The cause and its fix are in
run 020.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run 019)
     - ``rot_tile``
     - ``baffin_doa``
   * - Setup slack, sign-off (ns)
     - +0.609
     - +0.225
   * - Hold slack, sign-off (ns)
     - +0.047
     - +0.080
   * - Placed cells
     - 21,138
     - 23,039
   * - Flat setup, hold WNS (ns)
     - \-
     - +0.113, +0.068
   * - Flat clock insertion, slow (ns)
     - \-
     - 2.91 to 3.91
   * - Flat skew, slow (ns)
     - \-
     - 0.650
   * - Standard-cell power, full, quarter, idle (mW)
     - \-
     - 148.5, 48.0, 9.2

The tile's routed layout was bit for bit the one of the working build
(same ``12_final.def``), and the top's equalled that of commit 1028d14, whose
partial figures run 016 gave.
