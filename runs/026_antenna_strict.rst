Run 026: a stricter antenna deck on the release run's top GDS
=============================================================

The sign-off command runs the kit's antenna deck, which counts a gate as
protected when any diode is on its net and passes a net that only a higher
metal joins to a driver. The stricter copy counts only a diode on the gate's
own net. ``make baffin_doa-antenna-strict`` (commit 898209d) writes it at run
time from the kit's deck into the build folder, runs it on the top's final
GDS, tiles and SRAMs included, and counts the markers with
``verify/antenna/antenna_report.py``, which fails on any marker and on a
report it cannot read (KLayout exits 0 even when it cannot write its report).

On the top GDS of release run 022 (a copy with MD5
a2fb62db5e355883e4c9d77c6dbbda6a), the target's deck (byte for byte the one
the target writes) and command ran at 4 threads from 20:26 to 20:40 UTC on
2026-12-23, before the target was committed. The deck read 5,742,725 poly and
12,087,207 Metal1 polygons and 2,022 diodes, and gave **0 markers**. Excerpt:
``runs/excerpts/026_antenna_strict.txt``.

``make antenna-strict-selftest`` runs the same deck and count on a layout
that ``verify/antenna/make_bad_gds.py`` writes: one gate joined by a 200 um
Metal1 wire with no diode. It fails as it must, with 7 markers (one rule for
each metal level counts the wire) and a Metal1 ratio of 923.8 against the
limit of 200.

So the 1,011 antenna cells that the top's flow places (the specification's
count of placed cells) leave no gate unprotected under the stricter count.
The tile's GDS was read as part of the top's; it was not run alone.
