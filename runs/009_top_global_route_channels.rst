Run 009: top, global route, channels kept free of cells
=======================================================

Level: ``baffin_doa``, flow of commit 7187d65, 14 micro-rotations.

Stage reached: ``5_global_route`` and ``5_route``.

With the new tree the global route still overflowed: 620 gcell edges over the
reduced capacity after the first route, 522 after the repair. The edges lay
in the three channels between the factor memories (x 1105 to 1150, 1935 to
1980, 2765 to 2810 um), from the feed band up through the memory row. Listing
the cells in those channels found 563 of them, among them 92 of the
collector's ``data_held`` registers, 158 repair buffers and 104 hold buffers.
The placer had pulled them there, halfway between the capture registers below
the memories and the collector above, and every wire between the two bands then
had to squeeze past them.

::

    [INFO GRT-9010] 620 gcell edges exceed the adjusted capacity by 1221 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1944.0, 979.2) (1972.8, 1008.0) um: 127% of what detailed routing can fill

Fix: a hard placement blockage over each channel in the floorplan, so the
channels carry wires only. The global route stage now routes once more from
scratch after its repair, and the detailed route stage runs its own global
route without ``-allow_congestion``. The router accepts an edge over the
reduced capacity while it has free tracks, so both routes are checked in
``route.tcl`` and the stage stops on any such edge. One later run, before
that check, ended both fresh routes with one edge over in the east column of
the middle channel (capacity 15, usage 16, with Metal4 as the free vertical
layer there), so the Metal4 cut went from 0.1 to 0.05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells in the channels
     - 563
     - 0
   * - First global route, overflowing edges
     - 620 (1,221 tracks)
     - 0
   * - After repair, fresh route
     - not run (incremental: 522, 905 tracks)
     - 0
   * - Tightest area
     - 127%
     - 96 to 100%
   * - Detailed route violations
     - 0 (with ``-allow_congestion``)
     - 0 (no overflow)

Left open: the margin is a few tracks. A run with ``group_share`` at 0.99
was stopped by the check on one edge again, and the layout was built at 0.97. The
crossing wires (each memory's read data up to the collector, about 256 nets)
are the real load on the channels. Placing the collector's entry registers in
the feed band, or wider channels, would give lasting room.
