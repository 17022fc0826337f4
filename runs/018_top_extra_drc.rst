Run 018: the kit's extra DRC rules on a top GDS
===============================================

``signoff run`` with ``--only drc`` and the extra rules on (``make
baffin_doa-drc-extra`` writes the configuration with ``extra_rules = true``),
under its own folder, in the background. It ran on the top's GDS of the
previous working layout (SHA-256 930e45ca..., the layout judged before this
round of changes), not on the final GDS of the release run, which was not
ready in time.

::

    PASS  drc          3 of 3 items passed, 2308 s
            note: black boxes, not checked inside: rot_tile (passed in build/rot_tile/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

No rule broke, so nothing needed fixing. Open: the same run on the final top
GDS, and density.
