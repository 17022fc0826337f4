Baffin-DOA integration notes
============================

Baffin-DOA is delivered as one hard block, ``baffin_doa``, with the four
rotation tiles and six SRAMs inside it. This page is for the team that places
it in the radar SoC. Port behaviour is in the Baffin-DOA interface, and the
design itself in the Baffin-DOA specification. Figures name the run that gave
them; run 033 is the release run of release 1.1 (``make signoff`` and ``make
handoff`` from a clean checkout of the release commit).

Views
-----

``make handoff`` writes the views from the top's final database into
``build/handoff/``. ``make signoff`` runs it as its last step, after both
levels are laid out and signed off; on its own it builds whatever is missing
first. None of the views are committed: they follow the checkout they were
built from.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Content, and how it is made
     - Run
   * - ``baffin_doa.gds``
     - Layout, the top's final GDS merged with the tiles', the SRAMs' and the
       cells' layouts (copied from ``build/baffin_doa/6_final.gds``)
     - 033
   * - ``baffin_doa.lef``
     - Abstract for placement and routing (``flow/baffin_doa/handoff.tcl``
       writes it, ``flow/common/abstract_lanes.py`` opens the pin lanes,
       ``verify/abstract/check_abstract.py`` checks every pin; see below)
     - 033
   * - ``baffin_doa_slow.lib``
     - Timing model at 1.08 V, 125 C, maximum RC (capacitance x 1.12)
     - 033
   * - ``baffin_doa_fast.lib``
     - Timing model at 1.32 V, -40 C, minimum RC (capacitance x 0.88),
       written in a session of its own with only the fast libraries loaded
     - 033
   * - ``baffin_doa.v``
     - Final netlist, with the tiles as instances of ``rot_tile`` and the
       SRAMs as instances of the kit's macros
     - 033
   * - ``baffin_doa_slow.spef``, ``baffin_doa_fast.spef``
     - Parasitics of the top's own nets at the two corners
     - 033
   * - ``baffin_doa_func_slow.sdc``, ``baffin_doa_func_fast.sdc``,
       ``baffin_doa_shift_slow.sdc``, ``baffin_doa_shift_fast.sdc``
     - The constraints of each mode that the block was closed with, less the
       ports' driving cells, one file a corner with the port budgets as
       numbers (see Constraints)
     - 033

The Liberty models are written from the routed top with the tiles' own
timing views, on extraction with the technology LEF's via resistances, and
from constraints without ``set_driving_cell``, so that no arc counts the
clock port's driver. ``make handoff`` then checks each model against flat
timing of both levels' final netlists and the sign-off command's parasitics
(``verify/liberty/port_timing.tcl`` and ``verify/liberty/check_liberty.py``):
the setup and hold of every snapshot input, the clock-to-output of every
result output (20 fF load), and the earliest and latest clock insertion, 534
figures a corner, each within 0.05 ns or 5% of the flat figure, whichever is
larger. The check fails on a damaged model (``tests/test_liberty_check.py``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner
     - Result (run 033)
     - Largest difference, model against flat
   * - slow
     - 534 of 534
     - 0.040 ns, snapshot hold (``snapshot_data[50]``)
   * - fast
     - 534 of 534
     - 0.013 ns, snapshot hold (``snapshot_data[50]``)

Figures whose far end is an SRAM pin rest on the kit's SRAM models, which
have no layout-extracted timing inside: at the fast corner the earliest clock
insertion is an SRAM clock pin, so that figure is an estimate. The tiles'
own figures come from their views (``rot_tile_slow.lib``, ``rot_tile_fast.lib``,
written one corner a session from the routed tile).

Abstract
--------

The layout tool's abstract writer covers each layer in use with one
obstruction over the whole block, its pins included, and none of its options
leaves the pins free. The view build therefore opens, in a scripted step, a
lane from the block's edge to each signal pin on the pin's layer, 0.34 um
beside the pin on each side, and then checks that every signal pin of the
abstract can be reached from the edge on its layer; the check fails on
damaged abstracts (``tests/test_abstract.py``). The tile's abstract, which
the top routes against, is made the same way.

Outline and pins
----------------

The outline is 3900.96 x 1950.48 um (2:1), with the core 15.36 um inside it
on the west and east and 15.12 um on the south and north. All 179 signal pins
lie on the outline, on Metal3 on the west and east edges and on Metal2 on the
south edge; the north edge has none.
``doc/views/baffin_doa_pins.csv`` lists each pin's edge, order, layer and
place; ``flow/common/pin_order.py`` generates it from the routed top
(``make baffin_doa-pins``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Pins
     - Edge
     - Layer
     - Place (um from the lower left corner)
   * - ``clk``, ``rst_n``
     - west
     - Metal3
     - y = 939.54 and 931.56, at the height of the tiles' feed band
   * - ``snapshot_*`` (68)
     - west
     - Metal3
     - y = 1548.12 to 1816.08
   * - ``result_*`` (67)
     - east
     - Metal3
     - y = 1552.32 to 1816.08
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - south
     - Metal2
     - x = 156.0 to 3757.44, in the gaps between the tiles and at the ends

The block routes its signals on Metal1 to Metal5; TopMetal1 and TopMetal2 hold
only its supply grid.

Supplies
--------

One supply, ``VDD`` and ``VSS``. The pins are the block's TopMetal2 straps,
horizontal, 4.0 um wide, from x = 15.36 to 3900.48 um: 25 for ``VDD``, centred
at y = 71.82 + 75.6 k um (k = 0 to 24), and 26 for ``VSS``, at
y = 34.02 + 75.6 k um (k = 0 to 25). Below them the block's TopMetal1 straps
run upright, 2.2 um wide, a pair every 30.24 um, down to the Metal1 rails, and
Metal5 straps every 15.12 um cross the SRAMs' and the tiles' Metal4 supply
pins.

The chip's grid meets the block on TopMetal2 only. Its horizontal TopMetal2
straps continue the block's at the same heights and width, and overlap the
pins along their length; TopMetal1 over the block is the block's, so the
chip's TopMetal1 stops at the outline. The abstract's TopMetal1 and TopMetal2
obstruction covers the whole outline, the straps' ends 15.36 um inside the
west and east edges included, so a chip grid at another pitch cannot reach
the pins from the side: keep the pitch. Static IR drop inside the block, fed
at every strap, is 0.06% at the top and 0.03% in a tile (sign-off ``ir``,
run 033), against 1.5% each; the chip's grid has the rest of the 3% a rail.

Clock
-----

``clk`` is the only clock: 117.6 MHz (8.5 ns) in functional use and 25 MHz in
scan shift. Inside the block it reaches every flop and every SRAM clock pin
2.76 to 3.76 ns after the pin at the slow corner with the late derate, and
1.13 to 1.51 ns at the fast corner (flat timing, run 033), within the 4.6 ns
of the neighbours; the flat skew is 0.68 ns at the slow corner, against
0.7 ns. The Liberty models give the block's clock tree as
``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``. The port
budgets below count from the mean clock arrival at the block's registers,
3.33 ns at the slow corner (sign-off ``clock_latency_ns``, run 033): a chip
tree that brings ``clk`` to the block's pin that much earlier than to its
neighbours' registers lines the block up with them.

Port budgets
------------

The block was closed with these budgets, counted from the mean clock arrival
at its registers, at 8.5 ns in ``func`` and 40 ns in ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Ports
     - Delay outside, max / min
     - Neighbour
   * - ``snapshot_*``
     - 3.4 / 0 ns, in and out
     - Range-Doppler engine, adjacent on the west
   * - ``result_*``
     - 4.25 / 0 ns, in and out
     - Interconnect bridge, distant on the east
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``
     - 4.25 / 0 ns
     - Test and reset controller
   * - Every port in ``shift``
     - 10 / 0 ns
     - Test controller

Every input was timed with an ``sg13g2_buf_4`` driver and every output with a
20 fF load. ``rst_n`` also has an 8.5 ns maximum delay from the port to the
reset synchronizer, and its removal is checked in scan shift only.

Constraints
-----------

The hand-off SDC files hold what the block was closed with in each mode: the
clock, its uncertainty, the derates, the case analysis, the output loads, the
budgets above and the exceptions on ``rst_n``. The ports' driving cells are
left out, as for the timing models. The budgets count from a register's clock
pin inside the block, which the timing model does not have, so each file gives
every budget as a plain number against ``clk``. That pin's arrival differs
between the corners, and each mode therefore has a file for each corner. Every
file also sets ``clk`` propagated, because the numbers include the block's
clock tree, and a timer counts the model's tree (``max_clock_tree_path`` and
``min_clock_tree_path``) only for a propagated clock.

``flow/baffin_doa/handoff_sdc.tcl`` writes the files in openroad, on the final
DEF with the corner's hand-off SPEF, as sign-off times the block. It reads the
mode's constraints with sign-off's own SDC script (``/opt/signoff/sdc.tcl``),
takes the register clock pin that the script chose as the reference pin, and
adds that pin's clock arrival to each input budget and takes it off each
output budget. OpenSTA counts a delay with a reference pin from the pin's late
arrival for ``-max`` and from its early arrival for ``-min``, at inputs and
outputs alike, and gives no credit for clock reconvergence. We found this on a
small netlist of two flops behind a buffered clock with 5% derates, where
delays resolved this way gave the same slack as the reference pin on every
check. The layout tool's own timer reads output delays otherwise
(``tools/README.rst``). ``handoff_sdc.tcl`` stops without writing a file if a
``source`` line, a variable or a call of the script's procedures is left that
it cannot resolve.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Corner
     - Reference pin
     - Late, ``-max``
     - Early, ``-min``
   * - slow
     - ``u_collector.g_tile[1].g_entry[0].data_held[16]$_DFF_P_/CLK``
     - 3.438 ns
     - 3.053 ns
   * - fast
     - ``u_input_queue.g_tag[13].tag_held[8]$_DFF_P_/CLK``
     - 1.389 ns
     - 1.221 ns

Both modes have the same pin and arrivals. A ``snapshot_*`` input at the slow
corner, for example, arrives 3.4 + 3.438 = 6.838 ns after the clock edge at
the latest and 3.053 ns at the earliest, and a ``result_*`` output has an
output delay of 4.25 - 3.438 = 0.812 ns for setup and -3.053 ns for hold. The
arrivals are taken without a driver on ``clk``, as the models are, so the
pin's midpoint at the slow corner (3.25 ns) is below sign-off's mean of
3.33 ns. ``make
handoff-sdc-compare`` times the flat final top port by port with each file and
with the constraints it came from, and on the release 1.0 layout every port's
worst setup and hold slack agreed within 0.1 ps at both corners in both
modes; it was not run on release 1.1.

``make handoff`` reads each file alone in a fresh OpenSTA session, with only
the timing model of its corner and a generated wrapper with the block's ports
(``verify/handoff/check_sdc.tcl``). Any error or warning fails the check, and
so does a missing or empty file or an input or output other than ``clk``
without its delays. ``make handoff-sdc-selftest``, also part of ``make
handoff``, shows that a copy which sources a missing file fails it, and
``tests/test_handoff_sdc.py`` shows each of these faults failing on a small
block. On the release layout (run 033) the check reads these worst port slacks (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``baffin_doa_func_slow.sdc``
     - +0.529
     - +0.447
     - +0.769
     - +0.632
   * - ``baffin_doa_func_fast.sdc``
     - +2.588
     - +0.139
     - +2.875
     - +0.268
   * - ``baffin_doa_shift_slow.sdc``
     - +26.279
     - +0.447
     - +26.519
     - +0.632
   * - ``baffin_doa_shift_fast.sdc``
     - +28.338
     - +0.139
     - +28.625
     - +0.268

The worst input setup is at ``result_ready``, the worst input hold at
``snapshot_data[25]`` and the worst output hold at ``result_data[18]`` in
every file.

Reset and scan
--------------

``rst_n`` is active low and may be asserted asynchronously. Its release is
synchronized inside in two stages, so the SoC needs no synchronizer of its
own. It must stay low for at least 4 clock cycles with the clock running.
``snapshot_ready`` and ``result_valid`` stay low from the fall of ``rst_n``
until the synchronized release.

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``:
chains 4t to 4t+3 run through tile t and chains 16 to 19 through the top's
own flops, 1,070 flops a tile chain. In scan shift ``test_mode`` and
``scan_en`` are both 1; ``test_mode`` is 0 in functional use. The clock gates
then stay open, the reset synchronizer is bypassed, and every SRAM stays
deselected. The SRAMs are not on the chains and are not tested by scan; their
BIST pins are tied inactive. A reset is needed after scan test before
functional use.

Tile pin order
--------------

``doc/views/rot_tile_pins.csv`` gives each tile's pins edge by edge (393
pins: 151 north under the factor memory, 116 east, 116 west and 10 south),
generated by ``flow/common/pin_order.py`` from the routed tile
(``make rot_tile-pins``). It is for planning only: the tiles are inside the
block.

Power
-----

Standard-cell power at the typical corner, from gate-level runs of the
testbench on both levels' final netlists with the sign-off command's
parasitics (``make power-ratios``, run 033); the SRAMs' power is listed
apart:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Cells (mW)
     - Share of full
     - SRAMs (mW)
   * - Full: one update every 10 cycles
     - 138.9
     - 100%
     - 33.8
   * - Quarter: one update every 40 cycles
     - 43.7
     - 31.4%
     - 2.9
   * - Idle: clock running, no packets
     - 7.3
     - 5.3%
     - 0.002

The activity comes from runs without cell delays, so glitch power is left
out.

Not run or not checked
----------------------

- The SRAMs are black boxes in the layout checks (DRC, LVS) and in timing
  beyond their Liberty models; their figures are the kit's.
- The tiles are black boxes in the top's DRC and LVS, which rely on the
  tile's own sign-off.
- The sign-off DRC of both levels leaves out the kit's extra rules, as the
  sign-off command allows for designs of this size. They were run on release
  1.0's GDS files, with 0 markers, at the top (run 024, tiles and SRAMs as
  black boxes) and in the tile (run 025), and were not run on release 1.1.
- A stricter antenna deck, which counts only a diode on a gate's own net,
  ran on the top GDS of release 1.1 with tiles and SRAMs included: 0 markers
  (run 033), as on release 1.0 (run 026).
- Density and metal fill were not run.
- The block was not placed in a chip grid: the supply hook-up above is not
  checked by any DRC, and no chip-level timing was run with these models.
- Equivalence is proven with ``scan_en`` and ``test_mode`` at 0; the scan
  paths are checked by the shift simulation of all 20 chains only.
- The timing models are written in functional mode. With them, the scan shift
  files time the functional paths, and ``rst_n``'s path straight to the flops
  in scan shift, its hold included, is timed only on the block's own layout.
- The models hold the block's clock tree inside their arcs, so a timer cannot
  take the clock latency out of ``rst_n``'s 8.5 ns bound as the flat timing
  does. With the models that bound shows more slack than on the layout.
- Power counts no glitches, and IR drop is static with ideal supplies at the
  TopMetal2 straps.
