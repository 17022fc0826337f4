Run 033: release 1.1
====================

The release run of commit 25e04e1, tagged ``v1.1``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` at each level, on a fresh
clone with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-24:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff`` (every level from the checkout to GDS, the sign-off
       command at each level, the project's own checks, the hand-off views)
     - 04:36 to 05:17
     - 0
   * - ``make handoff`` (every view up to date, the checks repeated)
     - 05:17
     - 0
   * - ``signoff run signoff/rot_tile.toml --release`` and
       ``signoff run signoff/baffin_doa.toml --release``, side by side
     - 05:17 to 05:30
     - 1 and 1 (the open mutants rows fail at a release)

``make signoff`` rewrote the pin tables (``doc/views/*_pins.csv``) from the
new outlines, and the commit after the run holds them. The top's final DEF
has MD5 805ea00eabc357cf3a9446bb100fbe1f, the tile's
78b12fe1beb2166f9a695a19216a18e8.

Verdicts of ``make signoff`` (``runs/excerpts/033_signoff_verdicts.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   flat timing: 26 passed, 0 failed
   PASS: idle / full load 5.3%, limit 15%
   PASS: quarter / full load 31.4%, limit 40%
   PASS slow: 534 figures within tolerance
   PASS fast: 534 figures within tolerance
   signoff: every step passed

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24 of 30 caught with 3 more proved equivalent, top 25 of
30 with 2, 26 needed), which is on the pending list, and the top's
``levels``, which follows the tile's OPEN. ``lock``, ``record`` and
``goals`` passed at both levels. Every own check passed: the floorplan checks,
equivalence of both final netlists, four-state reset, clock gating (tile
97.7%, top 97.0%), scan shift through all 24 chains, flat timing
(``runs/excerpts/033_flat_timing.txt``), power at three loads and its split
(``runs/excerpts/033_power.txt``), and the hand-off abstract, Liberty and
SDC checks (``runs/excerpts/033_handoff.txt``).

Verdicts of ``signoff run --release`` (``runs/excerpts/033_release_*.txt``),
which allows nothing open:

.. code-block:: text

   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Against release 1.0
-------------------

Release 1.0's sign-off slacks are given as run 022 read them, on the flow
platform's copy of the Liberty, and in brackets as run 029 read the same
layouts on the kit's own, which release 1.1 uses.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (run 022)
     - Release 1.1 (run 033)
   * - Tile setup, sign-off, slow (ns)
     - +0.609 (+0.546)
     - +0.769
   * - Tile hold, sign-off, worst corner and mode (ns)
     - +0.047 (+0.017)
     - +0.009
   * - Top setup, sign-off, slow (ns)
     - +0.198 (+0.099)
     - +0.179
   * - Top hold, sign-off, worst corner and mode (ns)
     - +0.049 (+0.015)
     - +0.053
   * - Flat setup, hold WNS (ns)
     - +0.099, +0.072
     - +0.159, +0.053
   * - Flat clock insertion, slow; fast (ns)
     - 2.964 to 3.928; 1.218 to 1.608
     - 2.760 to 3.763; 1.133 to 1.512
   * - Flat skew, slow (ns)
     - 0.610
     - 0.681
   * - Skew between neighbouring tiles, worst crossing (ns)
     - 0.09
     - 0.179
   * - Placed cells, tile; top; all levels
     - 21,138; 22,371; 106,923
     - 20,166; 19,232; 99,896
   * - Synthesized cells, tile; top
     - 16,855; 12,305
     - 16,488; 12,050
   * - Standard-cell area, tile; top (um2)
     - 444,161; 480,134
     - 438,588; 452,604
   * - Outline, tile; top (um)
     - 790.08 x 884.52; 3916.08 x 1958.04
     - 790.08 x 876.96; 3900.96 x 1950.48
   * - Standard-cell power, full, quarter, idle (mW)
     - 148.105, 47.769, 9.073
     - 138.939, 43.690, 7.311
   * - Hand-off Liberty against flat timing, largest difference (ns)
     - 0.043 slow, 0.014 fast
     - 0.040 slow, 0.013 fast

The targets of the release:

- Full-load power 138.9 mW against at most 143.6 mW: met (6.2% below 1.0).
- Idle power 7.31 mW against at most 6.8 mW: **missed** (19.4% below 1.0,
  25% asked). Run 030 records the three attempts and the cause.
- Placed cells 99,896 against at most 100,000: met.
- Margins: against release 1.0 read on the same library (run 029), no slack
  falls by more than 0.02 ns; the largest falls are the tile's hold
  (0.008 ns) and flat hold (0.019 ns). Against the figures that run 022
  reported on the older library, the tile's hold falls by 0.038 ns, which
  is the library's own 0.030 ns and 0.008 ns of layout.
- Insertion, flat skew and the skew between neighbouring tiles stay within
  their limits; the flat skew came closest, at 0.681 ns against 0.7.

Also run on this release's top GDS: the stricter antenna deck (the same
deck as run 026, tiles and SRAMs included), 04:48 to 05:04 UTC, 31 rules
and 0 markers. Not run: the kit's extra DRC rules, density and metal fill.
