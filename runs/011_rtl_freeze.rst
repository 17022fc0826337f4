Run 011: RTL freeze and the outline
===================================

The RTL is frozen at commit 804ebbc, its last change (the tiles named
``u_tile0`` to ``u_tile3``). Every layout and sign-off figure from run 003 on
comes from that RTL. From here an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI (lines and branches above
90% at both levels).

The outline that the frozen RTL gives, from the layouts of runs 003 and 010:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size (um)
   * - Top die
     - 3916.08 x 1958.04 (2:1)
   * - Top core
     - 3885.12 x 1927.80, 15.36 and 15.12 inside the die
   * - Tile outline
     - 790.08 x 884.52
   * - Tiles' lower-left corners
     - x 317.76, 1147.68, 1977.60, 2807.52 at y 15.12
   * - Channels between tiles, strips at the ends
     - 39.84, west 302.40 and east 302.88

These sizes stand as outline goals in both sign-off configurations, so that a
later run that moves the outline shows in ``goals``.
