Run 006: top, global route, channels between the factor memories
================================================================

Level: ``baffin_doa``, commit 13ad159, 14 micro-rotations, tiles then named by their generate block.

Stage reached: ``5_global_route`` and ``5_route``.

The first global route, with capacity cuts of 0.5, 0.65, 0.5, 0.15 and 0.15 on
Metal1 to Metal5, ended with 1,104 gcell edges over the reduced capacity by
3,415 tracks, all of them with free tracks left. With 0.5, 0.5, 0.3, 0.15 and
0.15 it was 848 edges, and the fresh global route at the start of the detailed
route stage then stopped with GRT-0116. The crowded edges lie in the three
40 um channels between the factor memories, at the feed band and at the logic
band (x about 1,170, 1,975 and 2,790 um, y 1,015 to 1,215 um): every wire
between the feed band and the logic band crosses the memories' row there,
because the memories block Metal1 to Metal4.

Fix: the cuts were lowered to 0.4, 0.4, 0.2, 0.1 and 0.1, and the detailed
route stage's global route runs with ``-allow_congestion``. The detailed
router then closed with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.5 / 0.65 / 0.5 / 0.15 / 0.15
     - 0.5 / 0.5 / 0.3 / 0.15 / 0.15
     - 0.4 / 0.4 / 0.2 / 0.1 / 0.1
   * - Edges over reduced capacity (tracks)
     - 1,104 (3,415)
     - 813 to 848 (1,878 to 1,980)
     - 662 to 842 (1,373 to 1,784)
   * - Worst setup slack at global route, flow constraints (ns)
     - -1.12
     - -0.39 to -0.95
     - -0.29 to -0.75
   * - Detailed route
     - not run
     - stopped (GRT-0116)
     - 0 violations

Not met: the rule that the detailed route starts from a global route with no
overflow. The channels need widening (or the logic band's crossings planned)
before that holds.
