Run 039: release 1.3
====================

The release run of commit 0891b3a, tagged ``v1.3``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` for the tile, the 1.2 top
and the change, on a fresh clone with an empty ``build/`` (a link to a
folder of its own under ``/var/cache``) and an empty home folder, on
2026-12-24:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 16:06 to 17:05
     - 0
   * - ``make handoff``
     - 17:05
     - 0
   * - ``signoff run --release`` for the three configurations, side by side
     - 17:05 to 17:25
     - 1, 1 and 1 (the open mutants rows fail at a release)

``make signoff`` rebuilt release 1.2 with the same DEFs as run 036 (top MD5
85d6e48731b4e14bbb8d6928d9789df0, tile 2b7c4e94ee7cc3be30ab9845539ed215),
left the pin tables as they were, and applied the counter mode to the 1.2
top. The changed top's DEF has MD5 c450041dd80b5dca7b7713071c61cdf3, the same
as the working build's in runs 038 and 040.

Verdicts (``runs/excerpts/039_signoff.txt``, ``runs/excerpts/039_release_*.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   eco-base-selftest: the base check refused another DEF, as it must
   SIGNOFF OPEN eco_counter_mode (not signed off): 30 passed; open: mutants, levels; not applicable: rebuilt, faults
   flat timing: 26 passed, 0 failed
   signoff: every step passed
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL eco_counter_mode (not signed off): 30 passed; failed: mutants, levels; not applicable: rebuilt, faults

Every check of the sign-off command passed for all three configurations
except ``mutants`` (tile 24, top 25, change 25 of 30), which is pending, and
the tops' ``levels``, which follows it. ``lock``, ``record``, ``goals`` and
the change's ``frozen`` passed. Every own check passed: on release 1.2 the
floorplans, equivalence of both final netlists, four-state reset, clock
gating, scan shift and the spare groups with their self-test; on the changed
top equivalence with the patched RTL, scan shift through all 20 chains with
chain 19 at 1,203 flops, the four-state reset run of the changed netlist,
clock gating, the spare check with the used cells
(``runs/excerpts/039_spares.txt``), flat timing
(``runs/excerpts/039_flat_timing.txt``), power and its split
(``runs/excerpts/039_power.txt``), and the hand-off checks
(``runs/excerpts/039_handoff.txt``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run 036)
     - Release 1.3
   * - Top setup / hold, sign-off (ns)
     - +0.210 / +0.054
     - +0.210 / +0.054
   * - Top hold at the fast corner, func / shift (ns)
     - +0.064 / +0.054
     - +0.064 / +0.054
   * - Flat setup / hold (ns)
     - +0.176 / +0.054
     - +0.179 / +0.052
   * - Flat insertion, slow (ns)
     - 2.793 to 3.677
     - 2.772 to 3.677
   * - Flat skew (ns), neighbouring tiles (ns)
     - 0.573, 0.150
     - 0.573, 0.150
   * - Standard-cell power, full / quarter / idle (mW)
     - 138.310 / 43.019 / 6.778
     - 138.318 / 43.024 / 6.782
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not made
     - 0, 0, 0, 0; 41
   * - Spare cells used
     - none
     - 16 of the top's 285, in groups 02 and 06
   * - Bench runs, RTL simulation (s)
     - 12, 12.7
     - 12, 26.0
   * - Mutants caught, change
     - not made
     - 25 of 30, control 100%

The earliest flat clock pin is now ``spare_02_flop_b/CLK``, the unused flop
of group 02, which the change's gate now clocks straight from its output.
Not run in ``make signoff``: the decks on the changed GDS (run 040, on the
working build with the same DEF).
