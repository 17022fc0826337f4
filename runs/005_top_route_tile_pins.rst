Run 005: top, detailed route, shorts at the tile pins
=====================================================

Level: ``baffin_doa``, commit 13ad159, 14 micro-rotations, tiles then named by their generate block.

Stage reached: ``5_route``.

The first detailed route stopped with 653 violations and said the layout does
not close: 644 shorts on Metal2, 8 cut spacings on Via3 against VSS and one
short on Metal5. Every Metal2 short was a wire on a tile pin against the tile
itself.

::

    violation type: Short
        srcs: net:_00466_ inst:g_tile\[0\].u_tile
        bbox = (350.3000, 936.7200) - (350.5000, 937.6600) on Layer Metal2
    Violations left: 644 Short on Metal2, 8 Cut Spacing on Via3, 1 Short on Metal5.

Cause: the tile's abstract covers Metal1 to Metal4 with one obstruction each,
from edge to edge and over the pins, so no wire can reach a pin without
touching it. Fix: ``tile_lef.py`` writes a copy of the LEF in which each signal
pin has a lane to the tile's edge, 0.21 um wider than the pin on each side;
the layout and the sign-off configuration read that copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 653
     - 0
   * - Antenna violations after repair
     - not reached
     - 0
