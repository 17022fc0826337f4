Run 040: decks on the counter mode's GDS
========================================

The kit's extra DRC rules, its density rules and the stricter antenna deck
ran outside ``make signoff`` on the working build's changed top (run 038's
third patch, DEF MD5 c450041dd80b5dca7b7713071c61cdf3, the one the release
run must also write), each from its own target:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Deck
     - UTC
     - Result
   * - ``make eco-drc-extra``: the kit's main and extra rules (the top's
       configuration with ``extra_rules = true``, ``--only drc``; tiles and
       SRAMs as black boxes)
     - 15:28 to 16:24
     - 862 rules, 0 markers, GDS equal to the database
   * - ``make eco-antenna-strict``: the stricter antenna deck on the whole
       GDS, tiles and SRAMs included
     - 15:28 to 15:46
     - 31 rules, 0 markers
   * - ``make eco-density``: the kit's density rules (``density = true``)
     - 15:49 to 16:19
     - fails 13 rules: the global minimum densities of Activ, Metal1 to
       Metal5, TopMetal1 and TopMetal2, and the 800 x 800 um window coverage
       of Metal1 to Metal5 (18 to 36 windows each)

The density rules fail because neither release 1.2 nor 1.3 has fill: the
layout flow places filler cells but no Activ, poly or metal fill shapes. The
change cannot mend the Activ rule, since Activ fill is a base layer, which a
metal-only change keeps as released. Metal fill alone would be a metal-only
addition but would leave AFil.g failing, and it was not tried. The miss is
listed in the README and in the integration notes, with fill left to a
later base-layer release or to the chip's own fill.

Excerpts: ``runs/excerpts/040_drc_extra.txt``,
``runs/excerpts/040_antenna_strict.txt`` and ``runs/excerpts/040_density.txt``.
