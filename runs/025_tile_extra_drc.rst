Run 025: the kit's extra DRC rules on the release run's tile GDS
================================================================

``make rot_tile-drc-extra`` (commit 898209d: ``signoff run`` with ``--only
drc`` on a copy of the tile's configuration with ``extra_rules = true``,
under its own folder) in the build of release run 022, on that run's tile GDS
(MD5 a6fbaf28bb377875fb14d536d0c804b0, unchanged by the target), from 20:40 to
20:44 UTC on 2026-12-23. Excerpt: ``runs/excerpts/025_tile_drc_extra.txt``.

::

    PASS  drc          3 of 3 items passed, 268 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../signoff/rot_tile_drc_extra/drc
            note: density was not checked
    figures: drc_violations=0

The tile's sign-off leaves the extra rules out, being over 10,000 cells; with
them on, no rule broke. With run 024 the extra rules have now run on every
drawn level of the release layout; the SRAMs stay the kit's. Density was not
checked.
