Run 049: release 2.1 repeated
=============================

Run 047 repeated on the release commit 1b7d6b3, on a machine with none of
the earlier build folders, in a fresh clone with an empty ``build/`` (a
link to a folder of its own under ``/var/cache``) and an empty home folder,
on 2026-12-25, after CI had passed on that machine:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 05:28:37 to 06:20:38
     - 2 (the power check's idle limit of the grade)
   * - ``make handoff``
     - 06:20:38 to 06:20:47
     - 0
   * - ``signoff run --release`` for both levels, side by side
     - 06:20:47 to 06:38:20
     - 1 and 1 (the open mutants rows fail at a release)

Its log lines are in ``runs/excerpts/049_summary.txt``. (The line
``release_both ... 0`` there is the exit status of the shell that started
the two runs; theirs are the ``1 1`` below it.)

Every figure that run 047 records came out the same: the four digests
(tile DEF e9a1b96f107a38c61d019033a211128d and GDS
96435de2fa264da35b6916cd73d69168, top DEF
ae1698223df32dabc577340182ef15f3 and GDS
a81b1e4363932979b75cc6b3279b9d2e), the top's routed DEF
(a3cca1004595f13171cb797d042045cf, release 2.0's), the verdicts at both
levels, the own checks' lines with the same single failure (the grade's
idle limit, 7.537 mW against 7.42), the fill's setback at both levels, the
tile's densities, timing with fill (64 passed, the same table) and the
mutants (tile 24, top 25 of 30). So release 2.1 rebuilds from the
committed files alone to the same layout, and the layout picture in the
README (``make layout-picture``) is drawn from this run's database, which
shows no fill, since the fill lives in the GDS only.
