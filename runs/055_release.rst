Run 055: release 2.3, the design's assertions off in scan test
===============================================================

Release 2.2's RTL stopped a simulation that entered scan test with a
snapshot and a readout in flight: test mode opens every clock gate, so
registers that otherwise load only with their stage's valid load at every
edge, and the design's functional assertions, which only the reset guarded,
fired within a few edges. The interface leaves the functional state free in
scan test and until the reset that must follow it. Commit f9c9b9f turns
every functional assertion of both levels off while ``test_mode`` is 1 and
until the next reset, by a flag in each module that ``test_mode`` sets and
the reset clears. All runs here are of 2026-12-25, on a new machine whose
build folder started empty.

The scan bench
--------------

``tb/baffin_doa_scan_tb.sv`` (commit c94e6c1) enters scan test in 24 rounds,
each after a snapshot of cell 5 and its readout, then resets and checks
readouts against the model. ``make scan-entry`` runs it with four seeds,
four-state and in the Verilator build:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - RTL
     - Verilator build, seeds 1 to 4
     - Four-state, seeds 1 to 4
   * - Release 2.2 (9cf1fcd)
     - every run stops in round 0: ``tile_sequencer`` "write-back during a
       readout" (seeds 1 to 3), ``snapshot_receiver`` ``buffer_bounded``
       (seed 4)
     - the same first errors; the simulator runs on and logs 275 design
       errors in 18 of 24 rounds at seed 1
   * - This RTL (f9c9b9f on)
     - BENCH PASS, 1,092 result beats checked, none from scan entry to the
       reset
     - BENCH PASS

The first error comes 5 to 45 edges after scan entry. Rounds that enter
scan test with the block idle fire nothing on either RTL. Seeds 1 to 10 on
release 2.2 all stopped in round 0. Two probes were made on copies of the
RTL outside the tree, then removed: with the assertions off only while
``test_mode`` is 1, rounds 2, 8 and 20 still fired in the idle cycles
between scan test and the reset; with the noise estimate left out of the
reset, the bench failed on 24 header mismatches. The data check was seen to
fail on an expected word with one bit flipped, in a packet after the reset
(beat 50) and in a complete packet before scan test (beat 320).

``make scan-entry-selftest`` now runs the bench on release 2.2's RTL and
passes only if every run stops on an assertion of the RTL. As an extra
bench of the top's sign-off configuration (seeds 1 and 2) it also runs in
the command's coverage and mutants. A trial of ``design``, ``bench``,
``coverage`` and ``mutants`` with it, on the working tree before release,
gave coverage 99.8% lines and 99.5% branches and 25 of 30 top mutants
caught, with release 2.2's five survivors.

Netlists
--------

Only assertions read the new flags, so synthesis removes them. ``make
netlist-compare`` (commit e583a49) synthesizes release 2.2's RTL with this
tree's script, constraints and tile views and compares byte for byte:

.. code-block:: text

   rot_tile   f1371791b9341bde275dc9d9139e5472  this RTL
   rot_tile   f1371791b9341bde275dc9d9139e5472  9cf1fcd
   baffin_doa 9b376aa0bd068ad5495dfdacc6d2cf3a  this RTL
   baffin_doa 9b376aa0bd068ad5495dfdacc6d2cf3a  9cf1fcd
   PASS: both levels equal 9cf1fcd's

Its self-test against release 2.1 (1b7d6b3) finds the top's netlist
different (bc8f6621f4307fcd81ac28f22cc8104f), as it must, since 2.1 has no
tile clock gates. No layout stage was run again by hand, and no change
stage is needed.

Release run
-----------

Commit 391d889, tagged ``v2.3``, on a fresh clone with an empty ``build/``
(a link to a folder of its own under ``/var/cache``) and an empty home
folder:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Result
   * - ``make signoff``, in a clone under ``/var/cache``
     - 19:34:08 to 20:46:07
     - "signoff: every step passed"
   * - ``make handoff``, in the same clone
     - 20:46:17 to 20:46:28
     - every view already made; a second call exited 0
   * - ``signoff run --release`` for both levels, side by side, from a
       second clone of the same commit beside the project's folder, reading
       the same build folder
     - 20:46:28 to 20:53:32 (tile) and 21:06:24 (top)
     - SIGNOFF FAIL at both levels (the open mutants rows)

The first clone lay outside the project's folder, where the sign-off
command finds no locked limits, so ``lock`` was not applicable in ``make
signoff``. The release checks ran from the second clone, where ``lock``
passed at both levels. The script that ran the steps recorded the date's
exit status instead of each step's, so the statuses above come from the
logs. CI (``.ci/run``, fresh clone, empty home) passed on 391d889 (19:34:28
to 19:52:54, exit 0), beside the release run.

``make signoff`` rebuilt release 2.2's files digest for digest:

.. code-block:: text

   tile final DEF   e9a1b96f107a38c61d019033a211128d
   tile GDS         96435de2fa264da35b6916cd73d69168
   tile views       slow e1d1e8490b2e07e24e08f22281eea7da, fast cbea5e1569e29d1f9862d671cecdb059,
                    LEF 6f757419da9b057aad4efe6e5d074e54
   top routed DEF   8ec95567f0280c5a564040f07d60fb72
   top final DEF    227e9037c17eb6d0fc1576d93fdd88dc
   top GDS          01e4a05659c9574fdaf42f01a71c3407   (filled)

Verdicts (``runs/excerpts/055_*``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 28 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults
   signoff: every step passed
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

The layout figures of run 052 came out the same: sign-off slacks (tile
+0.787 / +0.029 ns, top +0.217 / +0.075 ns), flat timing (+0.186 / +0.033
ns), timing with fill (+0.008 / +0.045 ns, 64 of 64), the clock (flat skew
0.611 ns, 0.628 with fill), power (147.346, 45.982 and 3.067 mW), clock
gating, scan shift (20 chains, 3,784 cycles), the hand-off checks and the
tiles' clock checks. The function figures moved a little:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (top)
     - Run 052
     - Run 055
   * - Coverage, lines / branches, all benches
     - 99.78% / 99.49%
     - 99.79% / 99.76%
   * - Coverage by the design's own bench, which binds at a release
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - The bench's simulation time, 40 s allowed
     - 27.2 s
     - 27.8 s
   * - Mutants caught, all / control
     - 25 of 30 / 20 of 20
     - 25 of 30 / 20 of 20

The extra scan bench raises branch coverage over all benches. In run 055
the command set control mutant 92 aside by its rule and redrew it. The tile's are 24 of
30 with 18 of 20 in control logic in the release check, as in 2.2, and 23
of 30 with 17 of 20 in ``make signoff``, which ran beside CI: the two
mutants that only hold a clock gate open (27 and 113) are set aside only
when the command's analysis ends within its processor time.

The sign-off command's design check was tried again with
``tb/tile_clock_check.sv`` among the bench's files, in a scratch copy of
commit 8a1c802. It still fails ``bench/inside`` on the bind
(``tb/tile_clock_check.sv:250 bind baffin_doa``), so the 'tool:' row stays.

Readout latency
---------------

``make readout-latency`` (commit 171dd41) measured the interface's figures
on this RTL: ``result_valid`` rises with the header 338 to 347 cycles after
the edge that takes a readout in an idle block (20 slot offsets), 397 to 406
right behind an update of the same cell, and back-to-back readouts of cells
0 to 23 give a packet every 50 cycles.

The interface's depth of the input queue was checked with a scratch bench
on this RTL, which is not kept: with ``result_ready`` low, 12 readouts in
the packet slots and a 13th waiting at the head, the port took 307 snapshot
beats (61 snapshots and two beats of the next) or 63 one-beat writes before
``snapshot_ready`` stayed low for 3,000 cycles.

The specification's example of an off-diagonal element larger than its
row's diagonal was computed with the reference model: 5,000 snapshots of
cell 5 at k = 10, channel 1 at (32767, 32767) and channel 0 at (1638, 1638),
settled at R00 = 1.608 and \|R01\| = 31.755.

Not run or not checked
----------------------

The kit's extra DRC rules and the stricter antenna deck were not run again:
the GDS digests are run 054's. Release 2.2's hand-off files were never
recorded by digest, so this run's (``build/handoff/``) are not compared
with them file by file; they come from the same layout. The scan bench
does not judge anything from scan entry to the reset, checks no beat of a
packet cut by scan test after the scan entry, reads only cell 5 after the
reset, keeps ``result_ready`` high, uses only 4-cycle resets given after
``test_mode`` falls, and does not look at ``scan_out``. The four-state
simulator goes on after a design error, so its runs are judged by exit
status and error lines, not by the last line alone.
