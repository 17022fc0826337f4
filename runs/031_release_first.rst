Run 031: first release run of 1.1, stopped on the flat skew
=============================================================

Level: both. ``make signoff`` on a clean checkout of commit b97d4ac, with an
empty ``build/`` and an empty home folder, 03:16 to 03:56 UTC, then ``make
handoff`` (exit 0). The ``signoff run --release`` runs were stopped before
they ended, once the two misses below were read, and none of their verdicts
is used.

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 28 passed; failed: record; open: mutants, levels; not applicable: frozen, rebuilt, faults
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 140.3, recorded as 27.115 (within 0.542)
   FAIL  slow: flat skew (ns)                                                         0.741  <= 0.7
   flat timing: 25 passed, 1 failed
   PASS: idle / full load 5.3%, limit 15%
   PASS: quarter / full load 31.4%, limit 40%
   signoff: failed: baffin_doa-signoff flat-timing

Two misses:

- **Flat skew 0.741 ns** against the 0.7 ns limit at the slow corner. The
  earliest clock pin was the reset synchronizer (3.024 ns, late arrival), the
  latest the collector's write data registers under the readout buffer
  (3.764 ns). The synchronizer is clocked ahead of the registers by
  ``reset_lead``, 0.42 ns since release 1.0, for the removal check in scan
  shift, which had 0.10 ns of slack at the fast corner. Commit 8bedc24 sets
  the lead to 0.30 ns, which puts the synchronizer 0.10 ns later in the
  flow's own timing.
- **The top's recorded power figure.** The recording run of commit b97d4ac
  ran the sign-off command with ``--only``, and its power check then read
  27.1 mW for the top against 140.3 mW in this whole run. The same commit
  records the whole run's figure.

Every other figure of this run is that of the recording run: tile setup
+0.769 ns and hold +0.009 ns, top setup +0.160 ns and hold +0.084 ns, flat
setup +0.152 ns and hold +0.206 ns at the slow corner, 99,892 placed cells,
and standard-cell power 138.945, 43.689 and 7.308 mW at full load, quarter
load and idle. The hand-off Liberty check passed 534 of 534 figures at both
corners, and every hand-off SDC file read clean.
