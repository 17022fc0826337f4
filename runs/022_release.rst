Run 022: release 1.0
====================

The release run of commit 80712c1, tagged ``v1.0``: ``make signoff``, then
``make handoff``, then ``signoff run --release`` at each level, on a fresh
clone with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-23:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff`` (every level from the checkout to GDS, the sign-off
       command at each level, the project's own checks, the hand-off views)
     - 19:04 to 19:41
     - 0
   * - ``make handoff`` (every view up to date; the Liberty check repeated)
     - 19:41
     - 0
   * - ``signoff run signoff/rot_tile.toml --release``
     - 19:41 to 19:50
     - 1
   * - ``signoff run signoff/baffin_doa.toml --release``
     - 19:50 to 20:05
     - 1

The checkout stayed clean: ``git status`` listed nothing after the run, so
the pin tables that ``make signoff`` writes (``doc/views/*_pins.csv``) came
out as committed. The top's final DEF has MD5 df6b93c5f09552e5678d93c5ccb78f26,
the one that runs 020, 021 and 023 read; the tile's is
828ad70995d3944281b94376570b8958.

Verdicts of ``make signoff`` (``runs/excerpts/022_signoff_verdicts.txt``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   flat timing: 26 passed, 0 failed
   PASS: idle / full load 6.1%, limit 15%
   PASS: quarter / full load 32.3%, limit 40%
   PASS slow: 534 figures within tolerance
   PASS fast: 534 figures within tolerance
   signoff: every step passed

Every check of the sign-off command passed at both levels except
``mutants`` (tile 24 of 30 caught with 3 more proved equivalent, top 25 of
30, 26 needed), which is on the pending list, and the top's ``levels``,
which follows the tile's OPEN. ``lock`` and ``record`` passed at both levels.
Every own check passed: the floorplan checks of both levels, equivalence of
the tile's and the top's final netlists, four-state reset, clock gating
(tile 97.7%, top 97.0%), scan shift through the tile's 4 chains and the top's
20, flat timing (``runs/excerpts/022_flat_timing.txt``), power at three loads
(``runs/excerpts/022_power.txt``) and the hand-off abstract and Liberty
checks (``runs/excerpts/022_handoff.txt``).

Verdicts of ``signoff run --release`` (``runs/excerpts/022_release_*.txt``),
which allows nothing open and does not count the tile's extra bench:

.. code-block:: text

   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

At the release the tile's mutants figure is the same, 24 of 30 and 18 of 20
in control logic, by the design's own bench alone: the extra bench of the
tile at its own ports caught no mutant that the top's bench did not.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (run 022)
     - ``rot_tile``
     - ``baffin_doa``
   * - Setup slack, sign-off, slow (ns)
     - +0.609
     - +0.198
   * - Hold slack, sign-off, worst corner and mode (ns)
     - +0.047
     - +0.049
   * - Placed cells
     - 21,138
     - 22,371
   * - Standard-cell area (um2)
     - 444,161
     - 480,134
   * - Wire length (um)
     - 852,204
     - 1,972,671
   * - Static IR drop
     - 0.06%
     - 0.06%
   * - Lines, branches covered
     - 99.4%, 98.7%
     - 99.8%, 99.5%
   * - Mutants caught, all / control
     - 24 of 30 / 18 of 20
     - 25 of 30 / 20 of 20
   * - Flat setup, hold WNS (ns)
     - \-
     - +0.099, +0.072
   * - Flat clock insertion, slow; fast (ns)
     - \-
     - 2.964 to 3.928; 1.218 to 1.608
   * - Flat skew, slow (ns)
     - \-
     - 0.610
   * - Standard-cell power, full, quarter, idle (mW)
     - \-
     - 148.1, 47.8, 9.07
   * - Hand-off Liberty against flat timing, largest difference (ns)
     - \-
     - 0.043 slow, 0.014 fast

The first attempt
-----------------

The release run was first started on commit 38970d9, in the same way, from
18:13 UTC. ``make signoff`` ended with every step passed, and the top's
layout came out the same (same DEF checksum), but the tile's ``mutants``
check gave 23 of 30 and 17 of 20, one fewer than its pending row states,
with two more survivors: mutant 27 (a clock gate's test enable held at 1 at
unit A's gate) and mutant 113 (unit B's gate held busy). Both only hold a
clock gate open. The command's analysis of mutant 27
(``mutants/proofs/spread27.log``) runs under a limit of 10 s of processor
time and ended at it without an answer; a CI run at 4 threads shared the
machine with the tile's sign-off at 8. On the same build, the tile's
``--release`` run (4 jobs, 18:53 to 19:02) and a ``--only mutants`` run of a
copy of the tile's configuration with ``patience = 3`` both gave 24 of 30 with
3 mutants proved equivalent, and 18 of 20. The excerpts are in
``runs/excerpts/022_attempt_tile_mutants.txt``.

So the tile's figure depended on the machine's load. Commit 80712c1 gives the
tile's sign-off ``patience = 3``, as the top has, and commit 3cf4120 gives the
file lists that are rewritten only when they change a temporary name of
each make process: the extra DRC target, started beside ``make handoff`` in
the same build folder, had failed at once on the tile's RTL list. The
attempt's top ``--release`` run was stopped when the release commit moved,
and the release run above was started on 80712c1. The extra DRC rules ran on
the attempt's top GDS, from 18:53 to 19:41 UTC, with 0 markers (run 024).

After the run, ``make layout-picture`` in the release build wrote
``doc/images/baffin_doa.png`` byte for byte as committed.
