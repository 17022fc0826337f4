Run 056: release 2.4, clock transitions within the limit
========================================================

All runs here are of 2026-12-26, on a new machine whose build folder started
empty.

Release 2.3 against the clock transition limit
----------------------------------------------

Each level's SDC limits transitions to 1.0 ns on every net and to 0.2 ns on
clock paths, in both modes. The sign-off command's electrical check reports
neither limit's misses on clock paths. ``make slew-check`` (commit fbde14b)
lists every pin that the timer's ``report_check_types -max_slew`` finds over
a limit, on each level's final netlist and its sign-off run's parasitics.
The working build first rebuilt release 2.3 from this checkout (tile DEF
e9a1b96f107a38c61d019033a211128d, release 2.3's), and a clone of ``v2.3`` in
a folder of its own rebuilt the top too (DEF
227e9037c17eb6d0fc1576d93fdd88dc, release 2.3's) with its tile sign-off and
the top's sign-off parasitics (``signoff run --only parasitics``). The check
on release 2.3:

.. code-block:: text

   rot_tile:electrical:slew/func/slow_1p08V_125C: 14 pins over; worst u_sequencer.factor_slot[0]$_DFFE_PN0P_/CLK 0.2063 ns (at most 0.2000), u_sequencer.factor_slot[2]$_DFFE_PN0P_/CLK 0.2063 ns (at most 0.2000); 14 are over the SDC's limit on clock paths
   rot_tile:electrical:slew/shift/slow_1p08V_125C: the same 14 pins
   baffin_doa:electrical:slew/func/slow_1p08V_125C: 4 pins over; worst clock_branch_buffer_1_1/A 0.2012 ns (at most 0.2000), clock_branch_logic_1/A 0.2011 ns (at most 0.2000); 4 are over the SDC's limit on clock paths
   baffin_doa:electrical:slew/shift/slow_1p08V_125C: the same 4 pins
   typical and fast corners: 0 pins over at both levels

The tile's 14 pins are 12 register clock pins of ``u_sequencer`` and the
outputs of the two leaf buffers that drive them, ``clkbuf_leaf_40_clk`` and
``clkbuf_leaf_41_clk``, both ``sg13g2_buf_1`` with 6 registers each. The
tree stage had made them that small, since it judges each buffer's own
output slew on estimated wires against the aim of 0.2 ns. The top's 4 pins
lie on the trunk's root net, which runs from ``clock_trunk_root_4``
(``sg13g2_buf_8``) to the half trunks and the branches' first buffers.
Releases 2.0 and 2.1 have the same tile (its DEF digest is the same); their
tops were not measured.

The repair
----------

Commit 728d235 adds a stage at the end of each level's routing
(``flow/common/clock_slew.tcl``; ``rot_tile`` ``11_clock_slew`` after
``11_antenna``, ``baffin_doa`` ``5_clock_slew`` after ``5_route``). It
extracts the routed wires, scales the capacitance by 1.12 as sign-off does at
the slow corner, and makes the driver of every clock net with a load over
0.19 ns one size stronger. It then legalizes the changed cells with every
other cell locked, routes their nets again, checks antennas and the
router's violations, and repeats until no clock net is over. On the same
tile net the flow's extraction read 0.2132 ns where sign-off's read
0.2063 ns, so the target of 0.19 ns leaves room on both counts.

- **Tile.** 3 leaf buffers went from ``buf_1`` to ``buf_2``
  (``clkbuf_leaf_40_clk``, ``_41_``, and ``_28_``, whose net read 0.1907 ns)
  in one round, and the worst clock slew fell to 0.1798 ns. Of the tile's
  components only the three buffers differ from ``11_antenna``, and 7 nets
  were routed again: their 5 and 2 beside them. The largest move was 33 um.
- **Top.** The tile's timing view changed, so the top was synthesized and
  laid out again (12,418 cells from synthesis, 12,109 in 2.3). Its repair
  made 20 drivers stronger in the first round and 1 in the second, whose
  input had become the slowest (0.2135 ns). Among them are the trunk's root
  buffer (``buf_8`` to ``buf_16``), the first buffers of the ungated branch's
  tree and 13 leaf buffers. The worst clock slew fell from 0.2364 ns to
  0.1889 ns. 21 components differ from ``5_route``, and 43 nets were routed
  again. The largest move was 40 um.

On the working build, sign-off runs with ``--record`` wrote both levels'
figures to ``runs/signoff.csv`` (commit 9eb58b4).

Release run
-----------

Commit 9eb58b4, tagged ``v2.4``, in a fresh clone beside the project's folder
with an empty ``build/`` (a link to a folder of its own under
``/var/cache``) and an empty home folder:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - UTC
     - Exit status
   * - ``make signoff``
     - 12:06:20 to 13:11:35
     - 2: every step passed but ``baffin_doa-spares``
   * - ``make handoff``, twice
     - 13:11:35 to 13:11:51
     - 0 and 0 (every view already made)
   * - ``signoff run --release`` for both levels, side by side
     - 13:11:51 to 13:19:28 (tile) and 13:33:25 (top)
     - 1 and 1 (the open mutants rows fail at a release)

The release run built both levels to the digests of the working build:

.. code-block:: text

   tile final DEF   3bec4b8b3354a94bef83eb10649ffeae
   tile GDS         57bd795ea0ab695538da41447dc6af93
   tile views       slow af9cdc3c48b47e8117ec6ca4277a3cc9, fast 49f3a1e649e4fbd37ab2b279a04c442b,
                    LEF 6f757419da9b057aad4efe6e5d074e54 (release 2.3's)
   top routed DEF   42f391f09d916defae665cd38d930c0c   (5_route)
   top repaired DEF 107746568e0e0f95b28bd274c054ec72   (5_clock_slew)
   top final DEF    a18adecec99114df341af96bacb838e6
   top GDS          4300593037a3eb9a782f44bb20edb502   (filled)

Verdicts (``runs/excerpts/056_*``):

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN baffin_doa (not signed off): 29 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults
   slew-check: PASS, no pin over a transition limit in 12 runs
   slew-check-selftest: the check fails on clock pins at a clock-path limit of 0.1 ns, as it must
   fill-slew-check: PASS, no pin over a transition limit with fill in 4 runs
   FAIL: baffin_doa: 15 of 15 groups complete, 285 spare cells, 4681.2 um2; reach 565.8 um (limit 560) over 3642 cells of u_receiver, u_scheduler, u_collector, u_result_port, farthest u_collector.g_tile[0].g_entry[1].data_held[11]$_DFF_P_
   signoff: failed: baffin_doa-spares
   SIGNOFF FAIL rot_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

Every check of the sign-off command passed at both levels, ``lock`` and
``record`` among them, except ``mutants`` (tile 24, top 25 of 30), which is
pending, and the top's ``levels``, which follows it. The top's ``drc`` group
ran the kit's density rules on the complete filled GDS and passed. Every
own check passed but one: the top's spare groups are complete, but the
collector's entry register ``g_tile[0].g_entry[1].data_held[11]``, which
the layout put in the feed band at (1711, 913) um, lies 565.8 um from the
nearest group, against the reach of 560 um (below).

Transition limits, release 2.4:

.. code-block:: text

   rot_tile   slow  worst clock pin 0.1748 ns   u_sequencer.factor_address[4]$_DFFE_PN0P_/CLK   (both modes)
   rot_tile   typ   worst 0.1122 ns, fast 0.0726 ns
   baffin_doa slow  worst clock pin 0.1854 ns   clkbuf_1_0_0__01206_/A                          (both modes)
   baffin_doa typ   worst 0.1288 ns, fast 0.1067 ns
   with fill, slow: rot_tile 0.1750 ns, baffin_doa 0.1936 ns at clkbuf_3_6__f_clock_branch_logic_4_out/A

Against release 2.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.3 (run 055)
     - Release 2.4
     - Change
   * - Tile setup / hold, sign-off (ns)
     - +0.787 / +0.029
     - +0.826 / +0.028
     - +0.039 / -0.001
   * - Top setup / hold, sign-off (ns)
     - +0.217 / +0.075
     - +0.312 / +0.044
     - +0.095 / -0.031
   * - Flat setup / hold (ns)
     - +0.186 / +0.033
     - +0.238 / +0.044
     - +0.052 / +0.011
   * - Flat setup / hold with fill (ns)
     - +0.008 / +0.045
     - +0.195 / +0.058
     - +0.187 / +0.013
   * - Clock insertion, flat, slow (ns)
     - 2.70 to 3.62
     - 2.66 to 3.57
     - earlier
   * - Flat skew, without and with fill (ns)
     - 0.611, 0.628
     - 0.595, 0.597
     - -0.016, -0.031
   * - Tiles' ``clk`` pins, slow (ns)
     - 1.870 to 1.886
     - 1.804 to 1.833
     - up to -0.066
   * - Mean arrival at the top's registers, slow (sign-off, ns)
     - 3.278
     - 3.173
     - -0.105
   * - ``rst_n`` recovery slack (ns)
     - +0.217
     - +0.312
     - +0.095
   * - Power, full / quarter / idle load (mW)
     - 147.346 / 45.982 / 3.067
     - 147.515 / 46.096 / 3.139
     - +0.169 / +0.114 / +0.072
   * - Cells from synthesis, top
     - 12,109
     - 12,418
     - +309
   * - Top's spare reach (um)
     - within 560
     - 565.8
     - over by 5.8

The other figures of ``make signoff``: clock gating tile 97.7%, top 97.0%,
flat 99.3% with the tiles' ``clk`` gates counted; the tiles' clock gate
checks (the twelve runs equal to release 2.1's, both faulty copies found,
the bound check on the RTL and both netlists, 0 of 15 faults missed); scan
shift through 4 and 20 chains (3,370 and 3,784 cycles); the scan bench and
its self-test; both levels' synthesized netlists equal to those of release
2.2's RTL under this tree's script and views; the tile's spare reach 135.1 um
against 140; flat timing 26 of 26; timing with fill 64 of 64; the fill's
setback (55,456 shapes in the tile, 993,920 at the top); the tile's
densities (Activ 37.11%, Metal1 to Metal4 37.68%, 27.03%, 28.49%, 32.08%,
as 2.1's); the hand-off Liberty models against flat timing, 534 of 534 at
each corner; the hand-off SDCs read alone, 4 of 4; the abstract against
release 1.3's pins; and the change stage's base check.

The spare reach
---------------

The collector's entry registers of the top sit in the feed band below the
factor memories, and the groups stay in the logic band above them (the
specification's Spare cells section). The groups are placed at the scan
stage, from the cells' places after global placement. In this layout the
register ``g_tile[0].g_entry[1].data_held[11]`` ends 565.8 um from group 10
at (1924.6, 1270.8) um. Three changes to the group placement were tried on
the working build, and none is kept:

- A pass after the clustering that moves the nearest centre toward the
  farthest cell until it lies within the reach less the site search's
  diagonal: at the scan stage the farthest cell was 520.4 um from a centre,
  the pass brought it to 503.4 um, and every group kept its site, which
  leaves the layout as it was.
- The same with a further 60 um for cells that move after the scan stage:
  groups 03, 10 and 11 took other sites (group 10 20 um lower and 20 um to
  the left), and the top's global route then stopped on 16 gcell edges over
  the reduced capacity (8 allowed), the tightest in the channel between the
  second and third factor memories.
- The same, moving a centre along the band before moving it across: only
  group 03 took another site, the layout routed, and the reach was
  566.2 um.

The layout of 9eb58b4 is released with the miss, which the README lists.

Extra decks
-----------

On the release build, after the release checks had started
(``runs/excerpts/056_decks.txt``): the kit's extra DRC rules found no
violation in the tile's GDS (``make rot_tile-drc-extra``) or in the top's
filled GDS (``make baffin_doa-drc-extra``), and the stricter antenna deck
found no marker in the top's filled GDS (``make baffin_doa-antenna-strict``).

Not run
-------

The top's own densities were last measured on 2.1. The bench time was not read in this
run; the RTL and bench are release 2.3's. Test patterns are not made.
