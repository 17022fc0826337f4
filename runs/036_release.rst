Run 036: release 1.2
====================

The release run of commit bb07d5f, tagged ``v1.2``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` at each level, on a fresh
clone with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-24:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 10:33 to 11:13
     - 0
   * - ``make handoff``
     - 11:13
     - 0
   * - ``signoff run --release`` at each level, side by side
     - 11:13 to 11:28
     - 1 and 1 (the open mutants rows fail at a release)

The top's final DEF has MD5 85d6e48731b4e14bbb8d6928d9789df0, the tile's
2b7c4e94ee7cc3be30ab9845539ed215. ``make signoff`` rewrote the pin tables
and the commit after the run holds them and the layout picture.

Verdicts (``runs/excerpts/036_signoff_verdicts.txt``,
``runs/excerpts/036_release_*.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   flat timing: 26 passed, 0 failed
   signoff: every step passed
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24, top 25 of 30), which is pending, and the top's
``levels``, which follows it; ``lock``, ``record`` and ``goals`` passed.
Every own check passed: floorplans (the tile's 28 spare flops counted apart
from the chains), equivalence of both final netlists, four-state reset,
clock gating (97.7%, 97.0%), scan shift through all 24 chains, the spare
groups at both levels and their self-test, flat timing
(``runs/excerpts/036_flat_timing.txt``), power and its split
(``runs/excerpts/036_power.txt``), and the hand-off checks
(``runs/excerpts/036_handoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run 033)
     - Release 1.2
   * - Tile setup / hold, sign-off (ns)
     - +0.769 / +0.009
     - +0.863 / +0.022
   * - Top setup / hold, sign-off (ns)
     - +0.179 / +0.053
     - +0.210 / +0.054
   * - Flat setup / hold (ns)
     - +0.159 / +0.053
     - +0.176 / +0.054
   * - Flat insertion, slow (ns); skew (ns)
     - 2.760 to 3.763; 0.681
     - 2.793 to 3.677; 0.573
   * - Neighbouring-tile skew, worst (ns)
     - 0.179
     - 0.150
   * - Standard-cell power, full / quarter / idle (mW)
     - 138.939 / 43.690 / 7.311
     - 138.310 / 43.019 / 6.778
   * - Placed cells other than spares, tile / top
     - 20,166 / 19,232
     - 20,201 / 19,034
   * - Spare cells, tile / top (share of standard-cell area)
     - none
     - 266 (0.99%) / 285 (1.02%)
   * - Outline, tile; top (um)
     - 790.08 x 876.96; 3900.96 x 1950.48
     - 790.08 x 884.52; 3916.08 x 1958.04

First attempt
-------------

The first release run, on commit a093b72 from 09:21 UTC, built the same DEFs
and failed two checks of the project's own on the spare cells
(``runs/excerpts/036_first_attempt.txt``): the tile's floorplan check found
28 flops on no scan chain, the spare flops, and the hand-off Liberty check
refused the 923 unused spare outputs that have no parasitics, as flat timing
and power had before commit 7c405ad. Commit bb07d5f changed those two checks
only, and the second run above passed every step.
