Baffin-DOA integration notes
============================

Baffin-DOA is delivered as one hard block, ``baffin_doa``, with the four
rotation tiles and six SRAMs inside it. It comes in two speed grades with the
same outline and pins: releases 2.0 to 2.4 run at 125 MHz (8.0 ns), and
releases 1.2 and 1.3 at 117.6 MHz (8.5 ns). This page is for the team that places it in the
radar SoC. Port behaviour is in the Baffin-DOA interface, and the design itself
in the Baffin-DOA specification. Figures name the run that gave them. Run 036
is the release run of release 1.2 (``make signoff`` and ``make handoff`` from a
clean checkout of the release commit), and apart from release 2.0's power the
measured figures on this page are of the 8.5 ns grade.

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
     - 036
   * - ``baffin_doa.lef``
     - Abstract for placement and routing (``flow/baffin_doa/handoff.tcl``
       writes it, ``flow/common/abstract_lanes.py`` opens the pin lanes,
       ``verify/abstract/check_abstract.py`` checks every pin; see below)
     - 036
   * - ``baffin_doa_slow.lib``
     - Timing model at 1.08 V, 125 C, maximum RC (capacitance x 1.12)
     - 036
   * - ``baffin_doa_fast.lib``
     - Timing model at 1.32 V, -40 C, minimum RC (capacitance x 0.88),
       written in a session of its own with only the fast libraries loaded
     - 036
   * - ``baffin_doa.v``
     - Final netlist, with the tiles as instances of ``rot_tile`` and the
       SRAMs as instances of the kit's macros
     - 036
   * - ``baffin_doa_slow.spef``, ``baffin_doa_fast.spef``
     - Parasitics of the top's own nets at the two corners
     - 036
   * - ``baffin_doa_func_slow.sdc``, ``baffin_doa_func_fast.sdc``,
       ``baffin_doa_shift_slow.sdc``, ``baffin_doa_shift_fast.sdc``
     - The constraints of each mode that the block was closed with, less the
       ports' driving cells, one file a corner with the port budgets as
       numbers (see Constraints)
     - 036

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
     - Result (run 036)
     - Largest difference, model against flat
   * - slow
     - 534 of 534
     - 0.036 ns, latest clock insertion
   * - fast
     - 534 of 534
     - 0.012 ns, snapshot hold (``snapshot_data[7]``)

The fast corner pairs the kit's standard cells at 1.32 V and -40 C with its
SRAMs at 1.32 V and -55 C, the only fast views the kit ships of each. Hold
into the memories is therefore timed with the cells a little slower than at
-55 C, which flatters it: with every cell's early delay a further 3% faster,
the worst hold into a memory input falls from 0.064 to 0.026 ns (``make
flat-timing-cold``, run 037). Out of the memories the -55 C clock-to-output
errs on the safe side. The Baffin-DOA specification's Corners section gives
the reasoning.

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

The outline is 3916.08 x 1958.04 um (2:1), with the core 15.36 um inside it
on the west, 15.60 um on the east and 15.12 um on the south and north. All 179 signal pins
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
at every strap, is 0.06% at the top and 0.04% in a tile (sign-off ``ir``,
run 036), against 1.5% each; the chip's grid has the rest of the 3% a rail.

Clock
-----

``clk`` is the only clock. In functional use it runs at 125 MHz (8.0 ns) in
release 2.0 and at 117.6 MHz (8.5 ns) in releases 1.2 and 1.3, and in scan
shift at 25 MHz (40 ns) in both grades. Both grades keep the block's clock
insertion within the neighbours' 4.6 ns and the flat skew within the
specification's 0.7 ns. In release 1.2 the clock reaches every flop and every
SRAM clock pin 2.79 to 3.68 ns after the pin at the slow corner with the late
derate, and 1.17 to 1.50 ns at the fast corner, with a flat skew of 0.57 ns at
the slow corner (flat timing, run 036). The Liberty models give the block's
clock tree as ``max_clock_tree_path`` and ``min_clock_tree_path`` on ``clk``.
The port budgets below count from the mean clock arrival at the block's
registers, which sign-off reports as ``clock_latency_ns`` (3.33 ns at the slow
corner in run 036). A chip tree that brings ``clk`` to the block's pin that
much earlier than to its neighbours' registers lines the block up with them.

Port budgets
------------

The block is closed with these budgets, counted from the mean clock arrival
at its registers. In ``func`` release 2.0 is closed at 8.0 ns and releases 1.2
and 1.3 at 8.5 ns, and ``shift`` runs at 40 ns in both grades. The budgets are
the same in ns for both grades, because the neighbours' clock-to-output and
wire delays do not shrink with our clock. At 8.0 ns the block's own share of
each port path is therefore 0.5 ns smaller than at 8.5 ns.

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

Every input is timed with an ``sg13g2_buf_4`` driver and every output with a
20 fF load. ``rst_n`` also has an 8.5 ns maximum delay from the port to the
reset synchronizer in both grades, and its removal is checked in scan shift
only. The bound stays at 8.5 ns with the faster clock because none of its
terms follows the clock (the Baffin-DOA specification, Clocking).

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
block. On release 1.2's layout (run 036) the check reads these worst port slacks (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``baffin_doa_func_slow.sdc``
     - +0.504
     - +0.457
     - +1.043
     - +0.523
   * - ``baffin_doa_func_fast.sdc``
     - +2.594
     - +0.134
     - +2.918
     - +0.207
   * - ``baffin_doa_shift_slow.sdc``
     - +26.254
     - +0.457
     - +26.793
     - +0.523
   * - ``baffin_doa_shift_fast.sdc``
     - +28.344
     - +0.134
     - +28.668
     - +0.207

The worst input setup is at ``result_ready``, the worst input hold at
``snapshot_data[31]``, the worst output setup at ``scan_out[16]`` and the
worst output hold at ``result_data[49]`` in every file.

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

Release 1.2's standard-cell power at 8.5 ns and the typical corner, from
gate-level runs of the testbench on both levels' final netlists with the
sign-off command's parasitics (``make power-ratios``, run 036). The SRAMs'
power is listed apart:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Cells (mW)
     - Share of full
     - SRAMs (mW)
   * - Full: one update every 10 cycles
     - 138.3
     - 100%
     - 33.8
   * - Quarter: one update every 40 cycles
     - 43.0
     - 31.1%
     - 2.9
   * - Idle: clock running, no packets
     - 6.8
     - 4.9%
     - 0.002

The unused spare cells draw no switching power, since nothing in them
toggles, and 0.3 uW of leakage in all.

The activity comes from runs without cell delays, so glitch power is left
out.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry spare cells, so that a late fix can be
made in the metal layers alone, with every cell left where it is. Release 1.3
used 16 of the top's spare cells for the counter mode, and in release 2.0,
which has the mode in its RTL, every group is unused again. Each level holds
groups named ``spare_GG_NAME`` (``GG`` = 00, 01, and so on), spread over the
units that a late change is most likely to touch. The tile carries 14 groups
and the top 15 (``flow/common/spares.spec``). Their centres in the release 1.2
layouts (``make rot_tile-spares`` and ``make baffin_doa-spares``
print them), in um from each level's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Groups 00 to 14 (13 in the tile)
   * - ``rot_tile``, around the element sequencer and the write-back control
     - (364, 671), (45, 711), (505, 351), (778, 689), (664, 831), (45, 833),
       (266, 771), (425, 470), (779, 850), (305, 670), (525, 833), (683, 771),
       (485, 712), (364, 832)
   * - ``baffin_doa``, in the logic band, around the receiver, scheduler,
       collector and result port
     - (1804, 1551), (3745, 1732), (285, 1653), (3106, 1768), (1045, 1230),
       (2485, 1351), (566, 1672), (3505, 1733), (1565, 1411), (605, 1230),
       (2262, 1270), (1885, 1312), (825, 1310), (2005, 1371), (1084, 1471)

Every cell of those units lies within 122 um of a group in the tile and
within 539 um at the top, where the farthest are the collector's entry
registers in the feed band below the factor memories. A group contains:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Names
     - Cell
     - Inputs as released
   * - ``inv_a``, ``inv_b``
     - ``sg13g2_inv_2``
     - tied low
   * - ``nand2_a``, ``nand2_b``
     - ``sg13g2_nand2_1``
     - tied low
   * - ``nor2_a``, ``nor2_b``
     - ``sg13g2_nor2_1``
     - tied low
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - tied low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - tied low
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - tied low
   * - ``buf_2``, ``buf_8``
     - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - tied low
   * - ``flop_a``, ``flop_b``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD`` and ``SCE`` tied low, ``RESET_B`` on ``spare_GG_high``,
       ``CLK`` on ``spare_GG_gclk``
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - ``CLK``, ``GATE`` and ``SCE`` tied low, output ``spare_GG_gclk``
   * - ``tie_low0`` to ``tie_low3``, ``tie_high``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - drive ``spare_GG_low0`` to ``spare_GG_low3`` and ``spare_GG_high``

Nothing in a group switches until a change uses it, because the group's
clock gate has its clock and enable tied low. Every spare cell and spare net
is marked dont_touch, so that no repair in the flow sizes or removes them.

Writing a change
~~~~~~~~~~~~~~~~

A change is a short patch in ``eco/NAME.eco``. It names the level, the spare
cells it takes and the pins it moves, one command a line, with ``#`` for
comments:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Meaning
   * - ``level LEVEL``
     - ``rot_tile`` or ``baffin_doa``, once in every patch
   * - ``base DIGEST``
     - MD5 of the routed DEF that the patch was written for, once in every
       patch; the stage refuses any other layout
   * - ``base_gds DIGEST``
     - MD5 of the filled GDS of that layout (from release 2.1), once in every
       patch; the stage refuses another, and the change's base layers are
       compared with this file
   * - ``block NAME DIGEST``
     - MD5 of the routed DEF of a hardened block that the change keeps; the
       stage refuses another, and keeps the block's DEF and GDS digests for
       its sign-off to compare
   * - ``use INST MASTER``
     - the change takes spare cell ``INST``, which must be of cell ``MASTER``
   * - ``net NAME``
     - a new net, which must not exist yet
   * - ``connect INST PIN NET``
     - takes the pin off its present net, if any, and puts it on ``NET``
   * - ``disconnect INST PIN``
     - takes the pin off its net

The stage refuses any other command, an instance, pin or net that does not
exist, a supply pin or net, and a result in which a net has two drivers or
loads without a driver. Names are written as the DEF writes them, so a bus
bit keeps its backslashes (``u_receiver.g_entry\[2\].data_held\[26\]``).
A patch belongs to the layout it was written for: the names of a rebuilt
layout are mostly the same, but its cells and wires are not where they were.
The trial change of the top's 1.2 layout (``eco/trial_top.eco``, run 034)
gives an example of each kind of edit:

.. code-block:: text

   level baffin_doa
   use spare_11_buf_8 sg13g2_buf_8
   use spare_11_nand2_a sg13g2_nand2_1
   use spare_11_flop_a sg13g2_sdfrbpq_1
   use spare_11_gate sg13g2_slgcp_1

   net eco_trial_net1775
   connect spare_11_buf_8 A net1775
   connect spare_11_buf_8 X eco_trial_net1775
   connect _11946_ A eco_trial_net1775
   ...
   net eco_trial_flop_d
   connect spare_11_nand2_a A _01836_
   connect spare_11_nand2_a B _07718_
   connect spare_11_nand2_a Y eco_trial_flop_d
   connect spare_11_flop_a D eco_trial_flop_d

   connect spare_11_gate CLK clknet_leaf_2__01198_
   connect spare_11_gate GATE spare_11_high

Keep every net within the kit's fanout limit of 8. A spare flop is clocked
by connecting its group's ``gate`` to the clock: ``CLK`` to a leaf net of the
clock tree near the group (a net from a tree buffer to register clock pins
with fewer than 8 loads), and ``GATE`` to ``spare_GG_high`` or to an enable.
The leaf must be near the gate. A leaf 200 um away, on a tile that had been
rebuilt since its patch was written, broke the clock transition limit
(235 ps against 150 ps at the typical corner) and the flat skew limit
(0.712 ns against 0.7 ns).

Applying and checking it
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make eco ECO=eco/NAME.eco              # apply and reroute, into build/eco/NAME/
   make eco-signoff ECO=eco/NAME.eco      # sign-off of the result
   make eco-equivalence ECO=eco/NAME.eco  # the result's netlist against the RTL
   make eco-flat ECO=eco/NAME.eco         # flat timing with the changed level

``make eco`` (``flow/eco/apply.tcl``) first copies the level's routed
database and DEF from its build folder (``ECO_RELEASE`` names another) into
``build/eco/NAME/release``, so that the change is checked against the layout
it was made on even when the build folder is rebuilt meanwhile. It checks
every name of the patch, lifts dont_touch from the cells and nets that the
patch touches, makes the connections and routes again only the nets whose
pins changed: their wires are removed inside an incremental global route,
and the detailed router completes them on the level's own layers. A clock
gate that the patch puts on a clock net gets a clock net at its output, as
the tree's own gates have. The stage stops on any antenna violation, because
no diode may be added, and on any router violation. Whether the change kept to
the metal layers is for the sign-off command's ``frozen`` check to say (see
below). It writes the database, DEF, netlist and GDS under
the level's final names into ``build/eco/NAME/``, and lists the pins changed
and the nets rerouted in ``reports/eco.txt``. On the top it takes about ten
seconds (run 034).

``make eco-signoff`` runs the sign-off command with the change's own
configuration, ``signoff/eco_NAME.toml``. It includes the level's
configuration and adds a ``[frozen]`` section, with the release's DEF as the
start and ``base_layers``, ``placement``, ``pins`` and ``outline`` kept:

.. code-block:: toml

   include = "signoff/baffin_doa.toml"

   [vars]
   release = "build/baffin_doa"

   [frozen]
   start = "$release/6_final.def"
   keep = ["base_layers", "placement", "pins", "outline"]

The target points the level's layout folder (``layout`` in the level's
``[vars]``) at ``build/eco/NAME`` and ``release`` at the copy, and runs
``frozen``, ``equiv`` and the timing and layout groups into
``build/signoff/eco_NAME`` (about four minutes on the top). The ``frozen``
check is what shows that a change is metal-only: ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` must be 0. Its
``nets_rerouted`` counted 12 in run 034, where the stage rerouted 10. A
spare flop clocked through its group's gate is one gate below the leaf it
hangs on, and in run 034 it became the block's latest clock pin (flat skew
0.573 to 0.640 ns), so run ``make eco-flat`` on every change that clocks
one. For a change of the tile the target
also writes the tile's views from the new database into
``build/eco/NAME/views`` and runs the top's timing and layout checks on them
into ``build/signoff/eco_NAME_top``. Because that tile run is partial, the
top then counts the tile's power from its Liberty view alone.

``make eco-equivalence`` proves the new netlist equal to the RTL, as the
level's own equivalence check does. ``make eco-flat`` runs the project's flat
timing on the netlist and parasitics of the change's sign-off run, with the
other level's from its own release run, into ``build/eco/NAME/flat``. None
of these targets starts the layout flow: a missing input stops them with the
name of the target that makes it.

Release 2.4: clock transitions within the limit
-----------------------------------------------

Release 2.4 is release 2.3 with every clock pin of both levels within the
SDC's 0.2 ns transition limit on clock paths. Releases 2.0 to 2.3 break it
at 14 pins of the tile's clock tree, 12 of them register clock pins (up to
0.2063 ns at the slow corner, in both modes), and releases 2.2 and 2.3 also at 4 branch inputs on
the top's trunk (up to 0.2012 ns), as ``make slew-check`` finds on their
sign-off parasitics (run 056). The sign-off command's electrical check does
not report that limit. In release 2.4 the worst clock pin is at 0.175 ns in
the tile and 0.185 ns at the top, and 0.194 ns at the top with the fill
extracted as grounded metal (run 056).

The RTL, the constraints, the outline, the pins (the abstract compare with
release 1.3 passes), the supply grid, the SRAMs' places, the fill's
setback and the port budgets in ns are release 2.3's. The layouts are new:

- The tile is release 2.3's but for three clock leaf buffers made one size
  stronger and seven nets routed again (DEF
  3bec4b8b3354a94bef83eb10649ffeae, GDS 57bd795ea0ab695538da41447dc6af93).
- The top was laid out again from synthesis, which reads the tile's new
  timing view, and its own clock slew repair made 21 clock drivers
  stronger, the trunk's root buffer among them (DEF
  a18adecec99114df341af96bacb838e6, GDS 4300593037a3eb9a782f44bb20edb502).

The top's spare groups are complete, but they leave the collector's entry
register ``g_tile[0].g_entry[1].data_held[11]`` 565.8 um from the nearest
group, 5.8 um beyond the reach of 560 um that the specification's Spare cells
section gives (run 056). A metal-only change that takes a spare cell for
that register has that much more wire to allow for.

Every view changes and must be replaced together: the GDS, the Liberty
models, the netlist, the SPEF and the SDC files, whose port budgets are
written as numbers from the block's clock latency. The LEF keeps release
2.3's outline and pins. The clock reaches the top's registers earlier than
in release 2.3, since the stronger trunk and branch drivers were added
after the tree was balanced:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (run 056 against 052 and 055)
     - Release 2.3
     - Release 2.4
     - Change
   * - Clock latency, mean arrival at the top's registers, slow (ns)
     - 3.278
     - 3.173
     - -0.105
   * - The same, typical and fast (ns)
     - 2.027, 1.318
     - 1.969, 1.289
     - -0.058, -0.029
   * - Tiles' ``clk`` pins, slow (ns)
     - 1.870 to 1.886
     - 1.804 to 1.833
     - up to -0.066
   * - Flat skew, without and with fill (ns)
     - 0.611, 0.628
     - 0.595, 0.597
     - -0.016, -0.031
   * - Top setup / hold slack, sign-off (ns)
     - +0.217 / +0.075
     - +0.312 / +0.044
     - +0.095 / -0.031
   * - Flat setup / hold, with fill (ns)
     - +0.008 / +0.045
     - +0.195 / +0.058
     - +0.187 / +0.013
   * - Power, full / quarter / idle load (mW)
     - 147.346 / 45.982 / 3.067
     - 147.515 / 46.096 / 3.139
     - +0.169 / +0.114 / +0.072

Release 2.3: the design's checks in scan test
---------------------------------------------

Release 2.3 is release 2.2 with the RTL's functional assertions off while
``test_mode`` is 1 and until the next reset, so that a chip-level
simulation of the RTL can enter scan test with work in flight and then
reset the block, as the interface requires. Synthesis removes the change,
so the netlists, layouts, views, pins and figures are release 2.2's, digest
for digest (run 055): top DEF 227e9037c17eb6d0fc1576d93fdd88dc and GDS
01e4a05659c9574fdaf42f01a71c3407. An integrator who holds release 2.2's
views keeps them, and only the RTL for simulation is new.

The interface now also states what a host can count on at the snapshot
port's queue, the readout latency and rate, and how to find a result packet
cut by reset (Rate and Reset sections).

Release 2.2: the tiles' clocks stopped in idle
----------------------------------------------

Release 2.2 is release 2.1 with a clock gate in front of each tile's ``clk``
pin, so that the four tiles' clocks stop while no snapshot or readout is
queued or in flight. It is a drop-in for release 2.1: the outline, the pins
(the abstract compare with release 1.3 passes), the supply grid, the SRAMs'
places, the fill with its setback, the port budgets and the constraints are
release 2.1's, and the tiles are release 2.1's digest for digest (DEF
e9a1b96f107a38c61d019033a211128d, GDS 96435de2fa264da35b6916cd73d69168).

Nothing changes at the ports. The tiles' clocks restart from the receiver's
allocation of a wave's tag, early enough for the wave's first edge, and
stop 370 edges after the last issue, always in whole slots of 10 cycles.
Every output port, in every cycle of the twelve bench runs and the power
workloads, equals release 2.1's (``make tile-clock-compare``). A readout
that waits for a free packet slot keeps the tiles clocked while the host
stalls the result port. The gates are open while ``rst_n`` is asserted and
for two slots after its release, and in test mode, shift and capture alike,
so the 20 scan chains and the reset behave as before. The top's four chains
hold 21 more flops, the gates' enable registers and the scheduler's count
and drain.

The clock that the chip sees is release 2.1's. Each gate and the ``buf_4``
behind it took the place of trunk buffers, so each tile's ``clk`` pin, and
with it the tiles' registers, keeps release 2.1's arrival within 0.035 ns
(run 052). The block's clock latency, the mean arrival at the top's
registers from which the port budgets count, is 3.278 ns at the slow
corner, 0.015 ns later than release 2.1's 3.263 ns, 2.027 against 2.016 ns
typical and 1.318 against 1.313 ns fast. The views are written as for
release 2.1 (``make handoff``), and their Liberty models agree with flat
timing in 534 of 534 figures at each corner (run 052). They were not
compared with release 2.1's views arc by arc.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner)
     - Release 2.1
     - Release 2.2
     - Limit
   * - Tiles' ``clk`` pins (ns)
     - 1.841 to 1.871
     - 1.870 to 1.886
     - 2.1's, within 0.05
   * - Mean arrival at the top's registers (ns)
     - 3.263
     - 3.278
     -
   * - ``rst_n`` recovery slack (ns)
     - +0.288
     - +0.217
     - 0
   * - Flat skew without and with fill (ns)
     - 0.659, 0.683
     - 0.611, 0.628
     - 0.7
   * - Flat setup without and with fill (ns)
     - +0.273, +0.181
     - +0.186, +0.008
     - 0

The flat setup with fill is thin. Its worst path runs from ``scan_in[17]``
through the input's buffer chain to the first flop of the top's chain 17,
which the fill's coupling slows by 0.18 ns. That path carries data only in
scan shift, where every path has over 20 ns to spare, but the functional
mode times it with the port's functional budget.

Standard-cell power, with release 2.1's workloads (run 052):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load (mW)
     - Release 2.1
     - Release 2.2
     - Limit
   * - Full load, one update every 10 cycles
     - 147.349
     - 147.346
     - 148.1
   * - Quarter load, one every 40
     - 45.943
     - 45.982
     - 46.2
   * - Idle
     - 7.537
     - 3.067
     - 4.5

Idle falls by 4.47 mW: the four tiles' clock trees ahead of their gates,
their ungated registers and their gates' clock pins stop. What is left is
the top's own clock ahead of its gates and its ungated registers. Full and
quarter load do not change, since a wave keeps the tiles clocked for 370 to
380 cycles and updates come every 10 or 40.

A later metal-only change to a gate's enable is timed with its fill as in
release 2.1. The trial on the 2.2 top (run 053) routes tile 2's enable
through a spare buffer 363 um away in the logic band.

Release 2.1: filled layouts
---------------------------

Release 2.1 is release 2.0 with fill. The function, the netlists, the clock,
the constraints, the outline, the pins, the supply grid and the SRAMs'
placement are release 2.0's, so it takes the same place in the SoC's
floorplan. What changed is what sits in the space the logic leaves: the
top's rows carry no filler cell where no other cell lies within 10 um, and
both levels' GDS carry Activ, GatPoly and metal fill shapes on the kit's
filler datatype (22).

The block is delivered filled, as a hard macro whose area the chip's fill
must not enter. The kit's density rules pass on the block's complete GDS by
itself, in every 800 x 800 um window as the kit's deck steps them from the
block's lower left corner. The chip's fill step should take the block's
outline as a fill keep-out on every layer, TopMetal1 and TopMetal2 included.

The fill stays back from the block's outline by the kit's fill-to-metal
spacing: 0.42 um on Metal1 to Metal5, 3.0 um on TopMetal1 and TopMetal2, and
1.1 um for Activ and GatPoly fill. A chip wire that runs up to the outline at
the least spacing therefore keeps the spacing to the block's fill, and the
chip's own fill must keep its spacing to the block's metal as usual.

The timing views (Liberty, SPEF and the sign-off figures) are extracted from
the layout database, which holds no fill, so none of them includes it. The
fill keeps 1.0 um from signal wires and 2.0 um from clock nets, and no fill
comes within 1.0 um of a clock wire on another layer (3.0 um on the top
metals). ``make fill-timing`` extracts both levels again with their fill as
grounded metal, an upper estimate of floating fill, and times the tile and
the flat design with it, which is how the margins below were shown:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Without fill
     - With fill
     - Limit
   * - Flat setup, func, slow
     - +0.273
     - +0.181
     - 0
   * - Flat hold, fast, func and shift
     - +0.062
     - +0.077
     - 0
   * - Flat skew, slow
     - 0.659
     - 0.683
     - 0.7
   * - Latest insertion, slow
     - 3.672
     - 3.701
     - 4.6

The block's densities with fill, measured on the fill that release 2.1
builds (run 045, trial 7); the release run's sign-off ran the kit's density
rules on its GDS and they passed (run 047):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Whole block
     - Least window
     - Most window
   * - Activ
     - 38.0%
     - 34.8%
     - 41.5%
   * - GatPoly
     - 18.4%
     - 13.6%
     - 22.2%
   * - Metal1
     - 44.1%
     - 38.2%
     - 50.0%
   * - Metal2
     - 41.0%
     - 27.9%
     - 54.9%
   * - Metal3
     - 40.4%
     - 28.8%
     - 53.8%
   * - Metal4
     - 37.7%
     - 30.5%
     - 44.8%
   * - Metal5
     - 40.1%
     - 29.6%
     - 47.6%
   * - TopMetal1
     - 30.1%
     - 21.5%
     - 38.7%
   * - TopMetal2
     - 27.4%
     - 20.6%
     - 34.2%

A window of the chip that overlaps the block only in part sees the block's
own figures over that part. The block's windows start at its lower left
corner, so a chip whose windows fall elsewhere should expect figures within
a few points of the least and most given here.

Standard-cell power does not change with fill, since no decap cell is placed
and the fill shapes are not connected (see Release 2.0 for the figures,
and the README for release 2.1's).

The metal-only change stage works on 2.1 as on earlier releases, with two
additions. A patch names the digest of the filled GDS (``base_gds``) besides
that of the routed DEF. The change's metal fill is drawn again around its
wires, while its Activ and GatPoly fill is copied from the release's GDS, and
``make eco`` compares every layer below Metal1 with the release's GDS and
fails on any difference.

A change is also timed with its fill (``make eco-fill-timing``, among the
change's checks). A change that clocks a spare flop through its group's
gate puts that flop later than any other: the trial on 2.1 (run 046) read
a flat skew of 0.684 ns without fill and 0.705 ns with it, against 0.7 ns.
Such a change should choose its leaf by arrival as well as by distance:
the same trial with the gate on a leaf whose loads arrive 0.077 ns earlier
kept the release's skew, 0.683 ns with fill, and passed the change's
sign-off groups, the extra decks and every check of ``make eco-checks``
(run 050). Neither trial is released.

Release 2.0: the 125 MHz grade
------------------------------

Release 2.0 is the faster grade of the block. It has release 1.3's function,
the counter mode included, laid out again at both levels on new base layers
and closed at 8.0 ns (125 MHz). It is not a metal-only change of release 1.3.
Releases 1.2 and 1.3 remain the 117.6 MHz grade and can still be built from their tags,
v1.2 (commit ``bb07d5f``) and v1.3 (commit ``0891b3a``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - SoC clock period
     - Release
   * - 8.5 ns or slower
     - 1.3 or 2.0
   * - Below 8.5 ns, down to 8.0 ns
     - 2.0
   * - Below 8.0 ns
     - None is closed there

``clk`` is constrained at 8.0 ns in ``func`` and at 40 ns in ``shift``, with
release 1.3's uncertainty, derates and corners. The clock keeps the limits of
release 1.3 inside the block: an insertion of at most 4.6 ns, a flat skew of
at most 0.7 ns and the same transition limits. The port budgets are also
unchanged in ns (see Port budgets), and ``rst_n`` keeps its 8.5 ns bound.

The outline (3916.08 x 1958.04 um), the pins' names, layers and positions, the
supply straps and grid and the SRAMs' placement are those of release 1.3, so
release 2.0 takes the same place in the SoC's floorplan without change. ``make
handoff-abstract-compare``, which ``make handoff`` runs, compares the 2.0
abstract with release 1.3's and fails if a pin has moved.

The table gives standard-cell power at the typical corner, in mW, at the
three loads of the Power section, with the SRAMs apart. Release 1.3's figures
are from run 039. The limits are the specification's. They allow 3% more
energy per update than release 1.3, which at 8.0 ns is release 1.3's power
plus 3%, scaled by 8.5/8.0.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Load
     - Release 1.3 (8.5 ns)
     - Release 2.0 (8.0 ns)
     - Limit
   * - Full load
     - 138.318
     - 147.349
     - 151.4
   * - Quarter load
     - 43.024
     - 45.943
     - 47.1
   * - Idle
     - 6.782
     - 7.537
     - 7.42

The figures are release run 042's. Idle misses its limit by 0.117 mW (1.6%):
the tiles' clock tree ahead of their gates, which runs in every cycle, came
out 0.4 mW above the first 8.0 ns layout's (the README's open items and run
041). Full and quarter load are within theirs.

``make handoff`` writes the same set of views as for release 1.3 (see Views),
timed at 8.0 ns: the GDS, the abstract with reachable pins, the Liberty models
at the slow and fast corners (one corner a session), the netlist, the SPEF at
both corners and the SDC of each mode and corner. The timing arcs differ
between the grades, so the 2.0 views must be used with the 2.0 GDS and never
mixed with release 1.3's.

In counter mode 1 the host keeps the difference of two dropped-packet counts
exact by requesting a readout at most 65,536 cycles after the previous one
(the Baffin-DOA interface, Counter mode). The interval is fixed in cycles, so
it is shorter in time at the faster clock:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Grade
     - Clock period
     - Longest readout interval
   * - 117.6 MHz, releases 1.2 and 1.3
     - 8.5 ns
     - 65,536 cycles, 557 us
   * - 125 MHz, release 2.0
     - 8.0 ns
     - 65,536 cycles, 524 us

A host timer set in microseconds for release 1.3 must be shortened for
release 2.0.

The counter mode has the same register bit (bit 16 of configuration register
0) and the same behaviour in both grades. In release 2.0 it is ordinary RTL
in the receiver, and every spare group of both levels is unused, where release
1.3 took 16 cells of the top's groups 02 and 06. The metal-only change stage
(see Spare cells and metal-only changes) works on the 2.0 top as on earlier
releases. A patch for it names the digest of the 2.0 top's routed DEF, and the
stage refuses release 1.3's connection patch on that layout.

Release 1.3: the counter mode
-----------------------------

Release 1.3 is the first functional change made in the metal and via layers
alone. Value bit 16 of configuration register 0 is the counter mode (see the
interface description, Counter mode): at 0 the dropped-packet counter
saturates at 65535, at 1 it counts modulo 2^16. The base layers of the top
are release 1.2's, and the tiles are 1.2's own DEF and GDS. This section
records release 1.3's metal-only build, which is made from its tag v1.3, while
release 2.0 carries the mode in its RTL and applies no patch.

The change's files sit in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``eco/counter_mode.eco``
     - the connection patch on the routed 1.2 top
   * - ``eco/counter_mode/rtl.patch``
     - the receiver's RTL
   * - ``eco/counter_mode/model.patch``
     - the reference model, which takes the mode from a register-0 write
   * - ``eco/counter_mode/tb.patch``
     - the testbench's counter-mode cases, selected by ``+counter=N``
   * - ``eco/counter_mode/plusargs.txt``
     - the bench's runs, the 1.2 runs with four of them carrying a group of
       the new cases
   * - ``eco/counter_mode/test_counter_mode.py``
     - the model's cases
   * - ``signoff/eco_counter_mode.toml``
     - the change's sign-off configuration and targets

The repository's ``rtl/``, ``model/``, ``tb/``, ``tests/cases/``,
``constraints/`` and the layout stages of both levels stay as in release
1.2. ``make eco-sources ECO=eco/counter_mode.eco`` applies the patches to
copies in ``build/eco/src/counter_mode`` and writes a design description
there that names the patched files, and ``make eco-synth`` synthesizes the
patched RTL as the top's own synthesis does. The sign-off configuration takes
both as variables from ``make eco-signoff``.

Spare cells used
~~~~~~~~~~~~~~~~

Release 1.3's change takes 16 of the top's 285 spare cells, from groups 02
(beside the counter, at 285, 1653 um) and 06 (beside the header decode, at
566, 1672 um).
The other 13 groups are untouched.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Group
     - Used
     - Left
   * - 02
     - ``flop_a`` (the mode), ``gate``, ``inv_a``, ``inv_b``, ``nor2_a``,
       ``nor2_b``, ``nand2_a``, ``nand2_b``, ``aoi21``, ``mux2``, ``xor2``,
       ``buf_2``
     - ``flop_b`` (behind the now running gate), ``buf_8``, ties
   * - 06
     - ``nor2_a``, ``inv_a``, ``nor2_b``, ``mux2``
     - ``inv_b``, ``nand2_a``, ``nand2_b``, ``aoi21``, ``xor2``, ``buf_2``,
       ``buf_8``, ``flop_a``, ``flop_b``, ``gate``, ties
   * - others
     - none
     - all 19 cells of each of the 13 groups

``make eco-spares`` lists the used cells by group from the changed DEF. Note
that group 02's ``flop_b`` now sits behind a running clock gate, so a later
change that uses it is clocked with the mode flop, only when register 0 is
written.

The lengthened chain
~~~~~~~~~~~~~~~~~~~~

The mode flop (``spare_02_flop_a``) is stitched into the top's chain 19
between ``u_receiver.dropped[0]`` and ``u_receiver.beat_data[33]``, so chain
19 has 1,203 flops and the other 19 chains keep their lengths (1,070 in each
tile chain, 1,202 in chains 16 to 18). Its scan enable is on
``fanout_scan_enable_0_581_out``. Test patterns made for release 1.2 do not
fit release 1.3, because chain 19 shifts one bit longer. ``make
eco-chains`` writes the changed chain report into
``build/eco/counter_mode/reports/scan_chains.txt``.

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

We started from the 1.2 netlist, not from a new synthesis, since no tool
computes a functional patch. The receiver's counter logic in the routed
netlist has one net for "counter bits 15 to 1 all ones" (``net1662``), which
feeds both saturation terms. Masking it with the mode takes an inverter and a
NOR2:

.. code-block:: text

   net counter_saturated_n
   connect spare_02_inv_a A net1662
   connect spare_02_inv_a Y counter_saturated_n
   net counter_saturated
   connect spare_02_nor2_a A counter_saturated_n
   connect spare_02_nor2_a B u_receiver.counter_mode
   connect spare_02_nor2_a Y counter_saturated
   connect _08994_ A_N counter_saturated
   connect _09009_ C counter_saturated

The load enable is the receiver's decode of a good one-beat write of register
0 or 1 (``_01689_``, low when good), with bit 56 to tell register 1 apart, and
its accept term for a framed first beat (``_01673_``, low when taken): two
NOR2 and an inverter in group 06. The gate's clock is the logic branch's leaf
that also clocks the receiver's beat gate, its test enable the receiver's
``test_mode`` net, and the flop's reset the receiver's reset net ``net5335``.

The first proof of the patched netlist failed. Synthesis had made bit 15 of
the counter sticky, since it never falls while the counter saturates, and its
next value was bit 15 or the carry into it. The same held for bit 15 of the
count that a readout header takes. A small proof of the counter's cone in
the changed netlist against the RTL, bit by bit, showed bits 0 to 14 equal
and bit 15 different, and the full equivalence check then named the readout's
bit. Both bits now take the mode through spare cells: the counter's next bit
15 is forced low when mode 1 meets a set bit 15 and a carry into it (an
inverter, an AOI21, a NAND2, a NOR2 and a MUX2), and the readout's bit is
bit 15 exclusive-or the cut packet's carry in mode 1 (a NAND2, an XOR2 and
group 06's MUX2). After that the equivalence check passed.

The first timed layout missed the change's hold target by 0.01 ns on the scan
path out of the mode flop (+0.0245 ns against +0.034 ns). The flop is
clocked straight from its gate, 0.33 ns ahead of ``beat_data[33]``, which sits
behind the beat gate's tree. A spare buffer on the scan output brought it
back to the block's worst hold of 1.2.

The connection patch names the digest of the 1.2 top's routed DEF and of the
tile's, and ``make eco-base-selftest`` shows the stage refusing another DEF.
``verify/eco/rerouted_nets.py`` compares the release's DEF with the changed
one and names every net whose connections or wiring differ. In the counter
mode's layout those are the 38 nets the stage rerouted and three neighbours
that the detailed router moved (``u_receiver.g_entry\[1\].data_held\[39\]``,
``u_receiver.g_entry\[2\].data_held\[39\]`` and
``u_receiver.g_entry\[2\].data_held\[43\]``), 41 in all, which is what the
sign-off command's ``frozen`` check counts. The gate's output net
``spare_02_gclk`` changed only its use, to clock. The same comparison of run
034's trial names the two nets behind its 12 against 10:
``_04869_`` and ``clknet_leaf_6_clock_group_52_out``, both moved by the router
with no change of pins.

Checking a functional change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   make eco ECO=eco/counter_mode.eco               # apply, reroute, GDS
   make eco-base-selftest ECO=eco/counter_mode.eco # the base check refuses another DEF
   make eco-signoff ECO=eco/counter_mode.eco       # the whole sign-off of the change
   make eco-checks ECO=eco/counter_mode.eco        # the project's checks on the changed top
   make eco-decks ECO=eco/counter_mode.eco         # extra DRC rules, density, stricter antenna

``make eco-checks`` runs equivalence with the patched RTL, scan shift through
every chain, the four-state reset simulation of the changed netlist, the
clock-gating share, the spare check, flat timing at both corners, power at
the three loads and the hand-off views, each into ``build/eco/counter_mode``.
On the tag v1.3, ``make signoff`` runs release 1.2 at both levels and then
all of these but the decks, and ``make handoff`` writes the top's views from
the changed layout.

Not run or not checked
----------------------

- The SRAMs are black boxes in the layout checks (DRC, LVS) and in timing
  beyond their Liberty models; their figures are the kit's.
- The tiles are black boxes in the top's DRC and LVS, which rely on the
  tile's own sign-off.
- The sign-off DRC of both levels leaves out the kit's extra rules, as the
  sign-off command allows for designs of this size. They were run on the
  changed top's GDS of release 1.3 (0 markers, run 040), on the GDS files of
  release 1.2's release run at the top and in the tile (run 037), and on
  release 1.0's (runs 024 and 025).
- A stricter antenna deck, which counts only a diode on a gate's own net,
  ran on the changed top's GDS of release 1.3 with tiles and SRAMs included
  (0 markers, run 040), and on those of releases 1.1 (run 033) and 1.0
  (run 026).
- The kit's density rules fail on release 1.3 (13 rules, run 040): the
  layout has no fill, and Activ fill is a base layer, which the metal-only
  change keeps as released. Fill is left to a later base-layer release or to
  the chip.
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
