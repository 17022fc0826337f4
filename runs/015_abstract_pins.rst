Run 015: abstracts whose pins can be reached
============================================

Level: ``rot_tile`` views and the ``baffin_doa`` hand-off views, flow of commit
24753d0. Judged by the new check ``verify/abstract/check_abstract.py`` on each
abstract, and by the top's detailed route against the tile's abstract.

The tile's abstract came from ``write_abstract_lef -bloat_occupied_layers``,
which covers Metal1 to Metal4 with one rectangle each over the whole tile and
0.22 um past its top and bottom edges, pins included. The top routed against a
copy made by ``tile_lef.py`` in the top's flow, with a lane of one spacing
(0.21 um) on each side of every pin, and the hand-off abstract of the top was
written the same way without any lanes, so chip integration would have met
the same shorts.

The check asks, for each signal pin shape, whether a wire of minimum width can
run from outside the block to the pin on the pin's layer. Obstructions are
grown by the layer's spacing to a wide shape at a parallel run under 10 um
(0.24 um on Metal2 to Metal4), other pins by the spacing between narrow shapes
(0.21 um), and both by half the minimum width. On the tile's abstracts it
gave:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Abstract of the routed tile
     - Obstruction rectangles
     - Pin shapes not reachable
   * - ``-bloat_occupied_layers`` (as used)
     - 4
     - 393 of 393
   * - default bloat
     - 3,186
     - 285 of 393
   * - ``-edge_detail 3``
     - 551
     - 285 of 393
   * - ``-bloat_occupied_layers -edge_detail 3``
     - 4
     - 393 of 393
   * - copy with 0.21 um lanes (``tile_lef.py``)
     - 
     - 375 of 393
   * - view build with 0.34 um lanes (this run)
     - 
     - 0 of 393

The writer's shape-based modes merge each pin's own wire into an obstruction
that lies over the pin, so none of its options leaves the pins free. The view
build therefore keeps the whole-layer cover and opens lanes in a scripted step
(``flow/common/abstract_lanes.py``): on the pin's layer, from past the edge to
0.34 um beyond the pin's inner end and 0.34 um wider than the pin on each side
(0.24 um spacing plus half the 0.20 um width). The check runs on every
abstract the views build, and the build stops if a pin cannot be reached.
``tile_lef.py`` is gone: the top's layout and its sign-off read
``build/rot_tile/views/rot_tile.lef`` as written, and ``make handoff`` makes
``baffin_doa.lef`` in the same two steps.

The check was seen to fail on damaged abstracts (``tests/test_abstract.py``):
the written abstract (4 of 4 pins), a rectangle laid over one pin, lanes of
0.21 um, a pin drawn as a polygon, which the check does not read, and a block
without signal pins.

Not done: the lanes are straight and run to the nearest edge, so a pin away
from the edge would stop the build rather than get a lane. Every pin of both
blocks lies on the edge.
