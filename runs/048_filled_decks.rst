Run 048: decks on the filled 2.1 GDS
=====================================

The kit's extra DRC rules at both levels and the stricter antenna deck on
the top ran outside ``make signoff`` on the working build of the release
commit 1b7d6b3, from 04:16 to 04:32 UTC on 2026-12-25. Its GDS files have
exactly the digests that release run 047 built from a clean checkout (top
a81b1e4363932979b75cc6b3279b9d2e, tile 96435de2fa264da35b6916cd73d69168),
since no stream step writes a time stamp any more, so these decks ran on
the released files themselves.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Deck
     - UTC
     - Result
   * - ``make rot_tile-drc-extra``: the kit's main and extra rules on the
       tile's filled GDS
     - 04:16 to 04:21
     - 862 rules, 0 markers
   * - ``make baffin_doa-antenna-strict``: the stricter antenna deck on the
       top's whole GDS, tiles, SRAMs and fill included
     - 04:16 to 04:27
     - 31 rules, 0 markers
   * - ``make baffin_doa-drc-extra``: the kit's main and extra rules and its
       density rules on the top's filled GDS (tiles and SRAMs as black boxes)
     - 04:16 to 04:32
     - 862 rules and the density rules, 0 markers

The excerpts are ``runs/excerpts/048_drc_extra.txt``,
``runs/excerpts/048_drc_extra_tile.txt`` and
``runs/excerpts/048_antenna_strict.txt``.

The extra rules hold the fill's own width and space (M1Fil.a1 to M5Fil.a1 at
1 um, MFil.b at 0.42 um, TM1Fil.a and TM2Fil.a at 5 um, TM1Fil.b and TM2Fil.b
at 3 um, AFil.a1, AFil.b, GFil.b and GFil.c), which the main rules leave
out; the first tile trial broke two of them (run 045, trial 3). The top's run
took 16 minutes against 54 for release 2.0's layout (run 043), because the
top's rows hold 168,695 fewer filler cells. The tile's run reports that it
checked no density, as its configuration has no density rules. Its
densities come from the kit's density rules run alone in run 047.
