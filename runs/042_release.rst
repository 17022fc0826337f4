Run 042: release 2.0
====================

The release run of commit e0e96f1, tagged ``v2.0``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` at both levels, on a fresh
clone with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-24:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 22:49 to 23:33
     - 2 (the power check's idle limit)
   * - ``make handoff``
     - 23:33
     - 0
   * - ``signoff run --release`` for both levels, side by side
     - 23:33 to 23:48
     - 1 and 1 (the open mutants rows fail at a release)

``make signoff`` built both levels with the DEFs of the working build's last
trial layout (run 041, trial 7): top MD5 bdcc2bc866f73c04c10c0b2aabf50eeb,
tile e9a1b96f107a38c61d019033a211128d.

Verdicts (``runs/excerpts/042_signoff.txt``, ``runs/excerpts/042_release_*.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   flat timing: 26 passed, 0 failed
   FAIL: idle 7.537 mW, limit 7.42 mW
   eco-base-selftest-top: the base check took the named layout and refused another, as it must
   signoff: failed: power-ratios
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24, top 25 of 30), which is pending, and the top's
``levels``, which follows it. ``lock``, ``record`` and ``goals`` passed, the
goal of ``period_ns`` at most 8.0 among them. Every own check passed but one:
the floorplans, equivalence of both final netlists with the RTL
(``tools/excerpts/042_equivalence.txt``), four-state reset, clock gating,
scan shift through all 4 and 20 chains, the spare groups with their
self-test (``runs/excerpts/042_spares.txt``), flat timing at 8.0 ns
(``runs/excerpts/042_flat_timing.txt``), the power ratios and the full and
quarter limits with the split (``runs/excerpts/042_power.txt``), the
hand-off checks with the abstract against release 1.3's
(``runs/excerpts/042_handoff.txt``), and the change stage's base check on
the top. The power check failed on the idle limit, by 0.117 mW (1.6%), which
stands in ``signoff/pending`` with its three attempts (run 041).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (run 039, 8.5 ns)
     - Release 2.0 (8.0 ns)
   * - Tile setup / hold, sign-off (ns)
     - +0.863 / +0.022
     - +0.787 / +0.029
   * - Top setup / hold, sign-off (ns)
     - +0.210 / +0.054
     - +0.288 / +0.062
   * - Top hold at the fast corner, func / shift (ns)
     - +0.064 / +0.054
     - +0.062 / +0.063
   * - Flat setup / hold (ns)
     - +0.179 / +0.052
     - +0.273 / +0.062
   * - Flat insertion, slow (ns)
     - 2.772 to 3.677
     - 2.712 to 3.672
   * - Flat skew (ns), neighbouring tiles (ns)
     - 0.573, 0.150
     - 0.659, 0.145
   * - Power, full / quarter / idle (mW)
     - 138.318 / 43.024 / 6.782
     - 147.349 / 45.943 / 7.537
   * - Energy per cycle against 1.3, full / quarter / idle
     -
     - +0.3% / +0.5% / +4.6%
   * - Idle / full, quarter / full
     - 4.9%, 31.1%
     - 5.1%, 31.2%
   * - Flops behind clock gates, tile / top
     - 97.7% / 97.0%
     - 97.7% / 97.0%
   * - Cells from synthesis, tile / top
     - 16,488 / 12,351 (the change's reference)
     - 16,485 / 11,986
   * - Spare reach, tile / top (um)
     - 122.3 / 539.2
     - 135.1 / 515.4
   * - Bench simulation, top (s)
     - 26.0
     - 23.1
   * - Coverage, top, lines / branches
     - 99.77% / 99.47%
     - 99.77% / 99.47%

The plan expected the collector's path into the readout buffer's write data
to lose 0.5 ns and miss by 0.29 ns at the top. It did not bind: with the
reset's bound derived again (run 041, trial 1), timing repair worked on it at
8.0 ns as it had not needed to at 8.5 ns, and the worst setup path of the top
is now the reset's recovery at its synchronizer. No register stage was added,
so no test was added either.

Not run in this run: the kit's extra DRC rules, its density rules and the
stricter antenna deck, which ran on the working build's layout with the same
DEF digests (run 043).
