Run 027: the release flow repeated on a later commit
=====================================================

``make signoff`` and then ``make handoff`` on a fresh clone of commit
a091a37, with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder, on 2026-12-23, on a machine
started anew, with the tool versions of ``tools/README.rst``. The commits
from 80712c1 (release 1.0, run 022) to a091a37 add checks, records and
documents and change no design, constraint or layout step; this run asks
whether the layout and every verdict rebuild from the committed files.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff`` (every level from the checkout to GDS, the sign-off
       command at each level, the project's own checks, the hand-off views)
     - 21:55 to 22:35
     - 0
   * - ``make handoff`` (every view up to date; the Liberty check repeated)
     - 22:35
     - 0

Result, against run 022 (``runs/excerpts/027_signoff_verdicts.txt``):

- The final DEFs are byte for byte those of run 022: MD5
  df6b93c5f09552e5678d93c5ccb78f26 at the top and
  828ad70995d3944281b94376570b8958 in the tile.
- The GDS files have other checksums (top b84819f2e2dfbdab7376079f924a8883,
  tile a935e7d59bfd76bfeb0c20478c535860). Their library header carries the
  time of writing (22:05:31 and 21:55:40 UTC in this run). Run 022's GDS
  files were not kept, so their contents were not compared.
- The verdicts are the same: SIGNOFF OPEN at both levels, ``rot_tile`` with
  28 checks passed and ``mutants`` open at 24 of 30 (3 proved equivalent),
  18 of 20 in control logic; ``baffin_doa`` with 29 passed and ``mutants``
  (25 of 30) and ``levels`` open. Each check's verdict line and item count
  matches run 022's, and so do the survivors; only the seconds differ.
  ``record`` passed at both levels, so the figures in ``runs/signoff.csv``
  were met again.
- The project's own checks gave the same lines: flat timing 26 of 26 (setup
  +0.099 ns, hold +0.072 ns), power 148.105, 47.769 and 9.073 mW (6.1% and
  32.3%), the Liberty check 534 of 534 at each corner, and both abstracts'
  pins reachable.
- ``git status`` listed nothing after the run.

No ``--release`` run was made in this run; run 022's stand.
