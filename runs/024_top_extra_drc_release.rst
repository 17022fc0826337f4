Run 024: the kit's extra DRC rules on the release run's top GDS
===============================================================

``make baffin_doa-drc-extra`` (``signoff run`` with ``--only drc`` and
``extra_rules = true``, under its own folder) in the build of release run 022
(commit 80712c1), on that run's own top GDS (MD5
a2fb62db5e355883e4c9d77c6dbbda6a), from 19:41 to 20:29 UTC on 2026-12-23, at
low priority beside the two ``--release`` runs. Excerpt:
``runs/excerpts/024_drc_extra.txt``.

::

    PASS  drc          3 of 3 items passed, 2871 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../signoff/baffin_doa_drc_extra/drc
            note: density was not checked
    figures: drc_violations=0

No rule broke. The same target on the top GDS of the first attempt of run 022
(commit 38970d9, the same final DEF), from 18:53 to 19:41 UTC, gave the same
verdict in 2854 s. Inside the tiles and the SRAMs the deck ran on black boxes,
as in every top-level DRC run. The tile's sign-off leaves the extra rules
out too, being over 10,000 cells; run 025 runs them on the tile. Density was
not checked.
