Run 045: fill trials, and timing with fill
===========================================

Release 2.1 adds a fill stage after routing at both levels
(``flow/common/fill.py`` with ``flow/rot_tile/fill.toml`` and
``flow/baffin_doa/fill.toml``), and the top's final stage leaves its rows
without filler cells where no other cell lies within 10 um. The routing is
release 2.0's: the rebuilt top's routed DEF has release 2.0's digest
(a3cca1004595f13171cb797d042045cf for ``5_route.def``), and the tile's DEF
is release 2.0's (e9a1b96f107a38c61d019033a211128d). The trials ran on
2026-12-25 from 01:50 to 03:35 UTC on the working build, with the commits
from 7289d73 to 53be148. Each trial's fill was judged by the measured
densities (``verify/density/measure_density.py``), by the kit's rules in
sign-off's DRC, and last by the timing with fill.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Fill
     - Result and cause
   * - 1
     - Squares of 4, 2 and 1.5 um at both levels, 1.0 um from signal wires,
       the pattern's origin left to the fill routine
     - Tile Metal2 and Metal3 15% and 18%: via landings over the cells leave
       few gaps 1 um wide on both sides of a wire. Top Metal1 34%, Metal2
       34%, Metal3 33%, TopMetal1 17%, all under their minimum. In the empty
       rows, squares between two rails left 60% of the strip open, and the
       TopMetal1 squares fell on the straps' pitch only by chance.
   * - 2
     - The tile's Metal2 and Metal3 fill follows the open area, cut into
       pieces of at most 5 um, 0.6 um from signal wires; the top's Metal1 to
       Metal3 the same at their own spacings; TopMetal1 started at each open
       polygon's corner
     - Tile Metal2 30%, Metal3 31%. TopMetal1 still 2.5%: the die's margins
       join every gap between straps into one comb-shaped polygon.
   * - 3
     - The open area cut into rectangles before TopMetal1 is placed; the
       tile's fill also kept 0.42 um inside its abstract's obstructions, so
       that a top wire at a lane's edge keeps the spacing
     - TopMetal1 26% of fill. The tile's DRC with the kit's extra rules gave
       347 M2Fil.a1 (width under 1 um), 110 M2Fil.b (space under 0.42 um),
       112 M3Fil.a1 and 55 M3Fil.b markers at necks and corners of the fill
       that follows the open area.
   * - 4
     - Fill shapes that break a width or space rule among themselves are
       dropped (378 on the tile's Metal2)
     - The tile's DRC, extra rules included, and LVS pass. The top's DRC
       (tiles as black boxes) passed the density rules and gave 2 NW.b
       markers: a single filler left out between two kept ones parted two
       NWells by 0.48 um.
   * - 5
     - 1.0 um clear of clock wires on the layers directly above and below,
       the tiles' clock wires included under the top's Metal5
     - Flat skew 0.726 ns with fill against 0.7, all slacks positive. The
       clock nets that gained most were the top's trunk on Metal5, with
       TopMetal1 fill just beyond 1.0 um above it and Metal3 and Metal2 fill
       under it once Metal4 was kept clear.
   * - 6
     - 1.0 um clear of clock wires on every other layer and 3.0 um on the top
       metals; free stretches of a row under 6 um keep their fillers
     - Flat skew 0.683 ns. Top Metal4 fell to 35.3% and TopMetal2 to 24.5%,
       because the top metals' clearance cut their open area into small
       rectangles whose own patterns broke TM2Fil.b between them.
   * - 7
     - Top Metal4 squares of 4 um on a 4.8 um pitch; TopMetal2 on one
       pattern over the die
     - All densities within the rules (table below), timing with fill passes.
       This is the fill of release 2.1.

The figures of trial 7, from the working build's GDS:

.. code-block:: text

   layer       limits   top total   least window   most window   tile alone
   Activ        35-55       38.01          34.79         41.51        37.11
   GatPoly        >15       18.36          13.63         22.21        22.55
   Metal1       35-60       44.11          38.16         49.99        37.68
   Metal2       35-60       40.97          27.94         54.86        27.03
   Metal3       35-60       40.37          28.76         53.82        28.50
   Metal4       35-60       37.71          30.54         44.80        32.09
   Metal5       35-60       40.12          29.55         47.63         0
   TopMetal1    25-70       30.14          21.52         38.68         0
   TopMetal2    25-70       27.44          20.64         34.21         0

The top's rows left 168,695 of 240,718 filler cells out. The top's fill is
98,979 Activ squares with their GatPoly bars and 802,711 metal shapes,
the tile's 55,478 metal shapes. The stage takes 40 s on the tile and about
7 minutes on the top, most of it on Metal1 and Metal2, where the cells'
shapes are flattened.

Does sign-off's extraction read fill?
-------------------------------------

Two experiments on the release 2.0 tile, with ``net1458`` (131 um of Metal2
and 422 um of Metal3):

- A copy of the tile's GDS with 222 Metal2 and Metal3 fill boxes drawn
  1.0 um beside the net, and two sign-off configurations that differ only
  in ``[files] gds``, run with ``--only timing``. The two SPEFs differ only in
  their date line, and ``net1458`` reads 85.609 fF (slow), 76.436 fF
  (typical) and 67.264 fF (fast) in both. The timing group reads the DEF,
  not the GDS.
- The same boxes, trimmed clear of other metal, added to the database as
  fill shapes. The extractor that sign-off runs gave 76.436 fF with and
  without them, in an identical file. The layout tool's own extractor reads
  them (77.844 fF to 79.566 fF), but sign-off does not use it.

So sign-off's slacks never include fill, and the fill is bounded apart.

Timing with fill
----------------

The first estimate took the kit's Magic capacitance figures for fill at the
chosen spacings on every wire's whole length, fill above and below too.
It added 141% to a tile net on average and failed everywhere (tile setup
-1.073 ns, flat hold -0.291 ns). Applied to the fill actually drawn, the
same figures still failed the func-mode scan port paths (-0.774 ns). Their
sidewall term at the least spacing is about twice that of the extraction
rules that sign-off uses for the wires themselves (230 against 117 aF/um on
Metal2 to Metal4), so they are not used.

``make fill-timing`` adds each level's fill to sign-off's own database of
the level as the wires of one grounded net, extracts it with sign-off's
rules, scales the capacitance by 1.12 and 0.88 for the slow and fast corners
as sign-off does, and checks that the plain extraction equals sign-off's SPEF
on every net. The tile gets the top's Metal5 fill over all four of its
placements too. It then times the tile and the flat design in both modes.
Grounded fill couples more than floating fill, so this is an upper
estimate. Trial 5 and trial 7 (``verify/fill/README.rst``):

.. code-block:: text

   level mode corner    setup plain  setup fill  hold plain  hold fill
   rot_tile func slow         0.620       0.627       0.278      0.279
   rot_tile func fast         1.126       1.119       0.028      0.042
   flat func slow             0.273       0.181       0.278      0.279
   flat func fast             2.257       2.252       0.062      0.077
   flat shift slow           22.270      22.066       0.278      0.279
   flat shift fast           26.624      26.566       0.077      0.077

   figure, slow corner        plain   trial 5   trial 7   limit
   flat skew                  0.659     0.726     0.683     0.7
   latest insertion           3.672     3.751     3.701     4.6
   neighbouring tiles         0.145     0.142     0.144     0.2

   fill timing: 64 passed, 0 failed   (trial 7)

The fill adds 7.8% to the tile's net capacitance and 10% to the top's in
trial 5, and 3.2% to each level's clock nets. In trial 5 the latest clock pin
(``u_feed.tag[12]``) gained 79 ps against 12 ps at the earliest
(``u_reset_synchronizer.stages[0]``), all of it on the top's own clock nets,
led by ``clock_delay_group_55_0_out`` (+14 ps, TopMetal1 fill above it) and
``clknet_1_1__f_clock_group_58_out`` (+12 ps, Metal3 under it).

Not checked here: the fill's effect on the hand-off views, which hold none
of it (the integration notes say so), and floating fill, which couples less
than the grounded estimate. The tile's setup in this timing session reads
0.620 ns without fill against sign-off's 0.787 ns, because the layout tool's
timer takes an output's reference pin differently, so its figures are
compared within the session.
