Run 043: decks on the 125 MHz grade's GDS
=========================================

The kit's extra DRC rules, its density rules and the stricter antenna deck
ran outside ``make signoff`` on the working build's last trial layouts (run
041, trial 7: top DEF MD5 bdcc2bc866f73c04c10c0b2aabf50eeb, tile
e9a1b96f107a38c61d019033a211128d), which the release run rebuilt with the
same digests (run 042). Each ran from its own target:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Deck
     - UTC
     - Result
   * - ``make rot_tile-drc-extra``: the kit's main and extra rules on the
       tile's GDS
     - 22:10 to 22:16
     - 862 rules, 0 markers, GDS equal to the database
   * - ``make baffin_doa-antenna-strict``: the stricter antenna deck on the
       top's whole GDS, tiles and SRAMs included
     - 22:10 to 22:27
     - 31 rules, 0 markers
   * - ``make baffin_doa-drc-extra``: the kit's main and extra rules on the
       top's GDS (tiles and SRAMs as black boxes)
     - 22:38 to 23:32
     - 862 rules, 0 markers, GDS equal to the database
   * - ``make baffin_doa-density``: the kit's density rules
       (``density = true``)
     - 22:28 to 22:56
     - fails 13 rules: the global minimum densities of Activ, Metal1 to
       Metal5, TopMetal1 and TopMetal2, and the 800 x 800 um window coverage
       of Metal1 to Metal5 (18 to 36 windows each)

The first attempt of the top's extra rules (22:11) stopped at once with
``macro.report: there is no file build/rot_tile/signoff/report.json``,
because the tile's sign-off was being run again at the time and the top's
configuration reads the tile's report; it was run again once the report was
written. As in release 1.3 (run 040), the density rules fail because the
layout has no fill: the flow places filler cells but no Activ, poly or metal
fill shapes. Fill is left to a later base-layer release or to the chip's own
fill, and the miss is listed in the README.

Excerpts: ``runs/excerpts/043_drc_extra.txt``,
``runs/excerpts/043_drc_extra_tile.txt``,
``runs/excerpts/043_antenna_strict.txt`` and
``runs/excerpts/043_density.txt``.
