Baffin-DOA integration notes
============================

Baffin-DOA is delivered as one hard block, ``baffin_doa``, with the four
rotation tiles and six SRAMs inside it. This page is for the team that places
it in the radar SoC. Port behaviour is in the Baffin-DOA interface, and the
design itself in the Baffin-DOA specification.

Views
-----

``make handoff`` rebuilds every level from the checkout and writes the views
into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``baffin_doa.gds``
     - Layout, merged with the tiles', the SRAMs' and the cells' GDS
   * - ``baffin_doa.lef``
     - Abstract for placement and routing at the SoC
   * - ``baffin_doa_slow.lib``, ``baffin_doa_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, each written in a
       session of its own
   * - ``baffin_doa.v``
     - Final netlist, with the tiles as instances of ``rot_tile``
   * - ``baffin_doa_slow.spef``, ``baffin_doa_fast.spef``
     - Parasitics of the top's own nets
   * - ``baffin_doa.sdc``
     - The functional constraints that the block was closed with

None of these are committed; they follow the checkout they were built from.
The tile's pin order, which the SoC floorplan needs when it plans the area
around the block, is committed in ``doc/views/rot_tile_pins.csv`` (generated
by ``make rot_tile-pins``).

Clock and reset
---------------

``clk`` is the only clock: 117.6 MHz in functional use and 25 MHz in scan
shift. It enters on the west edge at the height of the feed band. The block's
own tree gives at most 4.6 ns of insertion to every flop and SRAM clock pin,
so that the block matches its neighbours, and its skew stays within 0.7 ns.

``rst_n`` is active low and may be asserted asynchronously. Its release is
synchronized inside in two stages, so the SoC needs no synchronizer of its own.
It must stay low for at least 4 clock cycles with the clock running. A reset is
needed after scan test before functional use.

Port timing
-----------

The block was closed with these budgets, counted from the mean clock arrival
at its registers:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Delay outside
     - Neighbour
   * - ``snapshot_*``
     - 3.4 ns in and out
     - Range-Doppler engine, adjacent on the west
   * - ``result_*``
     - 4.25 ns in and out
     - Interconnect bridge, distant on the east
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 4.25 ns (10 ns in scan shift)
     - Test controller

Every input was timed with an ``sg13g2_buf_4`` driver and every output with a
20 fF load. The minimum input delay is 0 ns on every port.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``:
chains 4t to 4t+3 run through tile t and chains 16 to 19 through the top's
own flops. In scan shift ``test_mode`` and ``scan_en`` are both 1. The clock
gates then stay open, the reset synchronizer is bypassed, and every SRAM stays
deselected. The SRAMs are not on the chains and are not tested by scan; their
BIST pins are tied inactive.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top's grid runs on Metal5,
TopMetal1 and TopMetal2, and the SoC connects to its TopMetal2 straps. The
static IR-drop limit of 3% per rail is shared: 1.5% inside a tile and 1.5% in
the top, so the SoC grid must bring the supply to the block's TopMetal2 within
its own budget. The block routes signals on Metal1 to Metal5 only, so the SoC
may route over it on TopMetal1 and TopMetal2 where its grid leaves room.

Standard-cell power at full load (one update every 10 cycles), at quarter load
and at idle is given in the README's table of targets, with the run that
measured it.
