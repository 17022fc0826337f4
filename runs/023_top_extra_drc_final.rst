Run 023: the kit's extra DRC rules on the final top layout
==========================================================

``make baffin_doa-drc-extra`` (``signoff run`` with ``--only drc`` and
``extra_rules = true``, under its own folder) on the top's GDS of the clean
build of commit 57f2b62, from 16:46 to 17:31 UTC on 2026-12-23, at low
priority beside other runs. That build's final DEF (MD5 df6b93c5...) is the
one that the release run (run 022) rebuilt; the two GDS files differ only in
their date records, as a record-by-record comparison showed for the working
build's copy. The extra rules were not run again on the release run's own
GDS file.

::

    PASS  drc          3 of 3 items passed, 2704 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../signoff/baffin_doa_drc_extra/drc
            note: black boxes, not checked inside: rot_tile (passed in build/rot_tile/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

No rule broke, so nothing needed fixing. Density was not checked.
