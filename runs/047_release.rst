Run 047: release 2.1
====================

The release run of commit 1b7d6b3, tagged ``v2.1``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` at both levels, on a fresh
clone with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-25:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 03:58:57 to 04:52:52
     - 2 (the power check's idle limit of the grade)
   * - ``make handoff``
     - 04:52:52 to 04:52:58
     - 0 (every view was already made by ``make signoff``)
   * - ``signoff run --release`` for both levels, side by side
     - 04:52:58 to 05:06:36
     - 1 and 1 (the open mutants rows fail at a release)

``make signoff`` routed both levels to the same databases as release 2.0:
the top's routed DEF (``5_route.def``) is 2.0's, and the tile's final DEF is
2.0's, e9a1b96f107a38c61d019033a211128d. The fill stage then changed the
top's final DEF, whose rows keep fewer filler cells:

.. code-block:: text

   tile final DEF   e9a1b96f107a38c61d019033a211128d   (release 2.0's)
   tile GDS         96435de2fa264da35b6916cd73d69168   (filled)
   top final DEF    ae1698223df32dabc577340182ef15f3   (filled rows)
   top GDS          a81b1e4363932979b75cc6b3279b9d2e   (filled)

The working build of the same commit gave the same four digests, since no
stream step writes a time stamp, so the decks of run 048 ran on the
released files.

Verdicts (``runs/excerpts/047_signoff.txt``, ``runs/excerpts/047_release_*.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   PASS setback: 55478 fill shapes in rot_tile keep their setbacks
   PASS setback: 1000669 fill shapes in baffin_doa keep their setbacks
   fill timing: 64 passed, 0 failed
   flat timing: 26 passed, 0 failed
   FAIL: idle 7.537 mW, limit 7.42 mW
   PASS: idle 7.537 mW, limit 7.61 mW
   eco-base-selftest-top: the base check took the named layout and refused another, as it must
   signoff: failed: power-ratios
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24, top 25 of 30), which is pending, and the top's
``levels``, which follows it. The top's ``drc`` group ran the kit's density
rules on the top's complete filled GDS, tiles and SRAMs in it, and passed
(``[decks] density = true``); ``drc``, ``lvs``, ``antenna`` and ``ir``
passed on the filled GDS at both levels. ``lock``, ``record`` and ``goals``
passed, the goal of ``period_ns`` at most 8.0 among them.

Every own check passed but one: the floorplans, equivalence of both final
netlists with the RTL (``tools/excerpts/047_equivalence.txt``), four-state
reset, clock gating, scan shift through all 4 and 20 chains, the spare
groups with their self-test, flat timing at 8.0 ns
(``runs/excerpts/047_flat_timing.txt``), the fill's setback at both levels
with its self-test, the tile's own densities, timing with fill
(``runs/excerpts/047_fill_timing.txt``), the power ratios, the full and
quarter limits and 2.1's three ceilings, with the split and its self-test
(``runs/excerpts/047_power.txt``), the hand-off checks with the abstract
against release 1.3's, and the change stage's base check on the top. The
power check failed on the grade's idle limit, by 0.117 mW (1.6%), as in
2.0; the idle figure is within 2.1's ceiling of 7.61 mW. The miss stands in
``signoff/pending`` with its three attempts (run 041).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0 (run 042)
     - Release 2.1
   * - Tile setup / hold, sign-off (ns)
     - +0.787 / +0.029
     - +0.787 / +0.029
   * - Top setup / hold, sign-off (ns)
     - +0.288 / +0.062
     - +0.288 / +0.062
   * - Top hold at the fast corner, func / shift (ns)
     - +0.062 / +0.063
     - +0.062 / +0.063
   * - Flat setup / hold (ns)
     - +0.273 / +0.062
     - +0.273 / +0.062
   * - Flat setup / hold with fill, upper estimate (ns)
     - no fill
     - +0.181 / +0.077
   * - Tile setup / hold with fill, layout tool's timer (ns)
     - no fill
     - +0.627 / +0.042 (plain +0.620 / +0.028)
   * - Flat insertion, slow (ns)
     - 2.712 to 3.672
     - 2.712 to 3.672; 3.701 latest with fill
   * - Flat skew (ns), neighbouring tiles (ns)
     - 0.659, 0.145
     - 0.659, 0.145; with fill 0.683, 0.144
   * - Power, full / quarter / idle (mW)
     - 147.349 / 45.943 / 7.537
     - 147.349 / 45.943 / 7.537
   * - Idle / full, quarter / full
     - 5.1%, 31.2%
     - 5.1%, 31.2%
   * - Static IR drop, tile / top
     - 0.04% / 0.06%
     - 0.04% / 0.06%
   * - Fill shapes, tile / top
     - none
     - 55,478 / 1,000,669
   * - Filler cells left out of the top's rows
     - none
     - 168,695 of 240,718
   * - Decap cells
     - none
     - none
   * - Kit's density rules on the top's complete GDS
     - fail, 13 rules (run 043)
     - pass

The sign-off figures, the power and the IR drop are release 2.0's, as they
must be: sign-off reads the DEF and its own extraction of it, and neither
holds fill (run 045). The layout tool's timer reads the tile's setup as
+0.620 ns against sign-off's +0.787 ns, since it takes the tile's clock
from another reference pin; ``make fill-timing`` compares its plain
extraction with sign-off's SPEF on every net before it adds the fill.

The tile's own densities, from the kit's density rules run alone on its GDS
(``make rot_tile-density``): Activ 37.11%, GatPoly 22.55%, Metal1 37.68%,
Metal2 27.03%, Metal3 28.50%, Metal4 32.09%, and no Metal5, TopMetal1 or
TopMetal2. The rules that these break (M2.j to M5.j, TM1.c, TM2.c) are
judged in the top's windows, where they pass. The top's densities by layer
and window are those of run 045's trial 7, the fill that this commit
builds.

Not run in this run: the kit's extra DRC rules and the stricter antenna
deck, which ran on the working build's GDS with the same digests (run 048),
and the metal-only change trial on the filled top (run 046).
