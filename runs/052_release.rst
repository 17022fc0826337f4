Run 052: release 2.2
====================

The release run of commit 9cf1fcd, tagged ``v2.2``: ``make signoff``, then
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
     - 11:14:35 to 12:19:50
     - 0 (every step passed)
   * - ``make handoff``
     - 12:19:50 to 12:20:00
     - 0 (every view was already made by ``make signoff``)
   * - ``signoff run --release`` for both levels, side by side
     - 12:20:00 to 12:39:52
     - 1 and 1 (the open mutants rows fail at a release)

A first release run on commit d116e45 was stopped at 11:14 during the top's
sign-off, when CI on a later commit showed that two of the faulty copies of
the tiles' gate logic no longer applied to the scheduler's rewritten
``TILE_DRAIN`` line; ``make signoff`` would have failed their self-tests.
Commit 193a268 fixed the copies, and this run started afresh.

``make signoff`` built the tile to release 2.1's DEF and GDS and the top to
the digests of run 051's working build, so the decks of run 054 and the
trial of run 053 ran on the released files:

.. code-block:: text

   tile final DEF   e9a1b96f107a38c61d019033a211128d   (release 2.1's)
   tile GDS         96435de2fa264da35b6916cd73d69168   (release 2.1's)
   top routed DEF   8ec95567f0280c5a564040f07d60fb72
   top final DEF    227e9037c17eb6d0fc1576d93fdd88dc
   top GDS          01e4a05659c9574fdaf42f01a71c3407   (filled)

The tile's views (``rot_tile_slow.lib`` e1d1e8490b2e07e24e08f22281eea7da,
``rot_tile_fast.lib`` cbea5e1569e29d1f9862d671cecdb059, ``rot_tile.lef``
6f757419da9b057aad4efe6e5d074e54) equal those that the working build made
from release 2.1's tile database at the start of run 051. No tile source,
script or constraint differs from ``v2.1``.

Verdicts (``runs/excerpts/052_signoff.txt``, ``runs/excerpts/052_release_*.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   12 of 12 runs equal to the reference, 0 differ, 0 could not be compared
   12 of 12 runs passed, 0 failed on the clock check
   0 of 15 faults missed
   flat timing: 26 passed, 0 failed
   fill timing: 64 passed, 0 failed
   PASS: idle 3.067 mW, limit 7.42 mW
   PASS: idle 3.067 mW, limit 4.50 mW
   eco-base-selftest-top: the base check took the named layout and refused another, as it must
   signoff: every step passed
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24, top 25 of 30), which is pending, and the top's
``levels``, which follows it. The top's ``drc`` group ran the kit's density
rules on the top's complete filled GDS and passed. ``lock``, ``record`` and
``goals`` passed. Every own check passed: the floorplans, equivalence of
both final netlists with the RTL (``tools/excerpts/052_equivalence.txt``),
four-state reset, clock gating (tile 97.7%, top 97.0%, flat 99.3% with the
tiles' ``clk`` gates counted), the tiles' clock gate checks (the comparison
with release 2.1 on the twelve runs and its two faulty copies, the bound
check on the RTL, its faulty copy, its 15 faults and both netlists), scan
shift through all 4 and 20 chains, the spare groups with their self-test,
flat timing, the fill's setback with its self-test, the tile's densities,
timing with fill (``runs/excerpts/052_fill_timing.txt``), power with its
split (``runs/excerpts/052_power.txt``), the hand-off views with their
checks and the abstract compare with release 1.3, and the change stage's
base check on the 2.2 top.

Clock, against release 2.1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure, slow corner
     - Release 2.1
     - Release 2.2
     - Change
   * - ``u_tile0/clk`` (ns, final stage's report)
     - 1.848
     - 1.876
     - +0.028
   * - ``u_tile1/clk``
     - 1.841
     - 1.876
     - +0.035
   * - ``u_tile2/clk``
     - 1.871
     - 1.886
     - +0.015
   * - ``u_tile3/clk``
     - 1.842
     - 1.870
     - +0.028
   * - Reset synchronizer's clock
     - 3.020
     - 3.011
     - -0.009
   * - Mean arrival at the top's registers (sign-off)
     - 3.263
     - 3.278
     - +0.015
   * - ``rst_n`` recovery slack (sign-off)
     - +0.288
     - +0.217
     - -0.071
   * - Flat skew, without and with fill
     - 0.659, 0.683
     - 0.611, 0.628
     - -0.048, -0.055

Power, against release 2.1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load (mW)
     - Release 2.1
     - Release 2.2
     - Limits
   * - Full
     - 147.349
     - 147.346
     - 148.1; 151.4
   * - Quarter
     - 45.943
     - 45.982
     - 46.2; 47.1
   * - Idle
     - 7.537
     - 3.067
     - 4.5; 7.42

In idle the four tiles fall from 4.384 to 0.022 mW, and the top from 3.151
to 3.045 mW. The top's clock ahead of its gates falls from 2.122 to
1.995 mW with the shorter trunk, and its gates and registers gain
0.022 mW with the four new gates and their enable registers.

Thin and not run
----------------

Flat setup with fill is +0.008 ns, on the path from ``scan_in[17]`` to its
chain's first flop, whose fill coupling costs 0.178 ns; the path carries
data only in scan shift. Not run in this run: the kit's extra DRC rules and
the stricter antenna deck (run 054, on the same GDS digest), and test
patterns, which the project does not make.
