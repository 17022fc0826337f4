Run 037: checks outside make signoff on the release 1.2 layout
==============================================================

Release 1.1 ran neither the kit's extra DRC rules nor the port-by-port
comparison of the hand-off SDC files on its release layout. For 1.2 both ran,
with the fast corner's hold into the memories timed once more with colder
cells. Every layout below has the release's final DEFs (top MD5
85d6e48731b4e14bbb8d6928d9789df0, tile 2b7c4e94ee7cc3be30ab9845539ed215):
the two release runs of 1.2 (run 036) and the working build of commit
7c405ad all wrote them, and the commits between change only checks and
documents.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Check
     - Layout, UTC
     - Result
   * - Kit's extra DRC rules, top (the top's configuration with
       ``extra_rules = true``, ``--only drc``; tiles and SRAMs as black
       boxes)
     - first release run's clone (a093b72), 09:38 to 10:25
     - 862 rules, 0 markers, GDS equal to the database
   * - Kit's extra DRC rules, tile (the same with a ``[decks]`` table)
     - same clone, 10:25 to 10:30
     - 862 rules, 0 markers
   * - ``make handoff-sdc-compare``: each hand-off SDC against the
       constraints it was resolved from, port by port on the flat top
     - second release run's clone (bb07d5f), 11:42
     - 4 of 4 files, 351 or 352 port checks each, largest difference 0.0001 ns against a tolerance of 0.0002 ns
   * - ``make flat-timing-cold``: fast corner with every standard cell's
       early delay a further 3% faster
     - working build, 09:21
     - worst hold into the memories +0.026 ns (``A_DIN[60]`` of the
       readout buffer), against +0.064 ns without the 3%

Excerpts: ``runs/excerpts/037_top_drc_extra.txt``,
``runs/excerpts/037_tile_drc_extra.txt``, ``runs/excerpts/037_sdc_compare.txt``
and ``runs/excerpts/037_flat_cold.txt``.

The extra rules ran on the GDS of the first release run, whose later steps
failed on two checks of the project's own (run 036). The second release
run rebuilt the same DEFs from a clean checkout; its GDS files were not
checked again, since a GDS carries the time it was written and cannot be
compared byte for byte. The 3% of the cold run is an allowance we take for
the 15 C between the cells' and the SRAMs' fast views, not a figure of the
kit, which has no standard-cell view at -55 C.

Not run on 1.2: density and metal fill, and the stricter antenna deck
(0 markers on 1.1's top GDS, run 033).
