Run 044: layer densities of release 2.0, before any fill
=========================================================

Before the fill of release 2.1 was designed, we measured every layer that
the kit's density rules judge on release 2.0's GDS at both levels, with
``verify/density/measure_density.py``. It forms each layer as the kit's
density deck does (drawing, filler and mask joined, slits taken out), divides
by the chip area (the layout extent, since neither GDS holds a prBoundary),
and steps 800 x 800 um windows by 400 um from the lower left corner, with the
deck's extra row and column of windows that end on the top and right edges.
Each figure is split by what gives it: logic cells, spare cells, filler
cells, SRAMs, tiles, the level's own signal wires, the supply rails and
straps, fill, and the empty area. Every part is exact, from the flattened
GDS, with cells assigned by their instance names in the GDS.

It ran on 2026-12-25 on copies of release run 042's GDS and DEF (top DEF MD5
bdcc2bc866f73c04c10c0b2aabf50eeb, tile e9a1b96f107a38c61d019033a211128d), in
4 minutes for the top and 19 s for the tile. The whole tables are
``runs/excerpts/044_density_baffin_doa.txt`` and
``runs/excerpts/044_density_rot_tile.txt``, written by the script (only the
folder of the input files is shortened).

Cross-check. The kit's density deck, run alone on the same top GDS with 4
threads (1,122 s), printed all 170 of its figures (7 global, 18 Metal1
windows and 36 for each of Metal2 to Metal5) within 0.0005% of the script's,
which is its print rounding. On the tile its global figures agree too.

Global densities
----------------

Percent of the chip area. The parts may overlap (a wire on a pin), so their
sum can exceed the total.

.. code-block:: text

   baffin_doa (7,667,841 um2)
   layer       limits   total   logic   spare  filler    SRAM   tiles   wires  straps
   Activ        35-55   32.20    2.79    0.03   12.61    3.65   13.54    0.00    0.00
   GatPoly        >15   26.75    0.98    0.01   15.46    2.07    8.23    0.00    0.00
   Metal1       35-60   23.05    2.82    0.03    5.37    3.96   11.33    0.18    5.80
   Metal2       35-60    8.58    0.00    0.00    0.00    3.89    3.25    1.21    0.23
   Metal3       35-60   11.34    0.00    0.00    0.00    4.23    4.81    2.13    0.17
   Metal4       35-60   10.25    0.00    0.00    0.00    4.91    4.33    0.78    1.28
   Metal5       35-60   13.29    0.00    0.00    0.00    0.00    0.00    0.80   12.49
   TopMetal1    25-70   14.15    0.00    0.00    0.00    0.00    0.00    0.00   14.15
   TopMetal2    25-70   10.34    0.00    0.00    0.00    0.00    0.00    0.00   10.34

   rot_tile (699,614 um2)
   layer       limits   total   logic   spare  filler   wires  straps
   Activ        35-55   37.11   28.36    0.31   11.70    0.00    0.00
   GatPoly        >15   22.55   10.03    0.10   12.42    0.00    0.00
   Metal1       35-60   31.04   28.41    0.31    6.61    1.09   11.68
   Metal2       35-60    8.92    0.00    0.00    0.00    8.64    0.28
   Metal3       35-60   13.17    0.00    0.00    0.00   12.97    0.20
   Metal4       35-60   11.87    0.00    0.00    0.00    3.25    8.62

Windows of the top
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 16 18

   * - Layer
     - Least
     - Window (um)
     - Most
     - Window (um)
   * - Activ
     - 29.03%
     - 3116, 1158 to 3916, 1958
     - 36.03%
     - 2800, 0 to 3600, 800
   * - Metal1
     - 15.67%
     - 2400, 1158 to 3200, 1958
     - 30.45%
     - 2000, 400 to 2800, 1200
   * - Metal2
     - 3.46%
     - 2000, 1158 to 2800, 1958
     - 15.23%
     - 2800, 400 to 3600, 1200
   * - Metal3
     - 5.87%
     - 1200, 1158 to 2000, 1958
     - 20.10%
     - 1600, 800 to 2400, 1600
   * - Metal4
     - 2.59%
     - 1200, 1158 to 2000, 1958
     - 19.10%
     - 2800, 400 to 3600, 1200
   * - Metal5
     - 3.58%
     - 1200, 1158 to 2000, 1958
     - 24.99%
     - 2800, 0 to 3600, 800

No maximum is near its limit, and the least windows lie in the logic band,
where the top's own rows are about 7% logic.

What the figures gave the fill
------------------------------

- **Activ.** The logic cells hold 2.79% of the die and the top's filler cells
  12.61%, on about half of the die. A plain filler covers 0.16 to 0.29 of
  its area with Activ, so rows left without cells and filled with Activ
  squares at 0.46 of their area raise the die well above 35% without any
  decap cell. The tiles (37.11%) and the SRAMs (35% of their area) already
  pass alone. The plan's estimate of about 32% with plain fillers is
  confirmed by the measured 32.20%.
- **GatPoly.** 26.75%, almost 60% of it in the top's fillers, so rows left
  without fillers take GatPoly away: the fill pattern gives some back.
- **Metal1 to Metal5.** Only 8.6% to 23% globally and 2.6% to 3.6% in the
  logic band's windows. The tile's own Metal2 to Metal4 (9% to 13%) must come
  to at least 25%, because a window can lie almost wholly over one tile, and
  the top must hold well over 35% in its own area to bring the die there.
- **Top metals.** The grid's straps give 14.15% and 10.34%, so fill between
  them brings both over 25%.

Not measured here: the density after fill, which runs 045 and 047 give.
Note that the kit's deck tests a window's density against the whole
800 x 800 um window even where the window reaches past the chip, and leaves
out of its report the windows that reach past the chip's box, so the tile's
own windows are never judged alone.
