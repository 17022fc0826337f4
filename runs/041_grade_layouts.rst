Run 041: the 125 MHz grade, trial layouts
==========================================

These runs built both levels of release 2.0 on the working build, with the
counter mode in the RTL and the functional clock at 8.0 ns, and read each
layout before the next. Each level took about two minutes from synthesis to
GDS on four to eight threads, so every trial went through detailed routing and
was judged by the sign-off command. The release run (run 042) rebuilt the last
trial's layouts.

Tile
----

Synthesized again at 8.0 ns, the tile kept 16,485 cells (16,488 in release
1.2) and its outline at 57.97% (floorplan check 57.82% of the scan netlist).
Its first sign-off at 8.0 ns passed every check but two: ``mutants`` (24 of
30, as in 1.3) and ``record``, whose figures were still release 1.2's:

.. code-block:: text

   fail period_ns: 8, recorded as 8.5 (within 0.17)
   fail power_mw: 29.759, recorded as 28.1 (within 0.562)
   fail setup_slack_ns: 0.62945, recorded as 0.86332 (within 0.16)

Setup was +0.629 ns and hold +0.049 ns, against the plan's +0.363 ns for
release 1.2's paths at 8.0 ns before any work. The power figure is 0.3% less
energy per update than 1.2's.

The spare check then failed on the reach: the farthest control cell
(``u_sequencer.op_exponent_q[0]``) stood 148.0 um from its group against the
limit of 140. It was already 146.5 um when the groups were placed, because
each group goes to the least crowded 20 um square within 60 um of its
cluster's centre, which may lie on the cluster's far side. With 40 um the
reach is 135.1 um. That layout's sign-off then missed hold by 0.021 ns at
one clock gate's enable:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.02061 ns (at least 0), eastward_in_data_valid to u_east_data.u_gate.u_cell/GATE; 1 of 8669 endpoints miss

The enable comes from the port through its input buffer alone. The flow read
the same check at +0.10 ns: with both corners loaded, the fast corner's input
delay counted from a mean clock arrival of 0.71 ns where sign-off has 0.61 ns,
so hold repair saw nothing to do, and a hold margin of 0.05 ns left the miss at
-0.024 ns. Each of the four gates whose enable starts only at ports now gets a
delay cell after hold repair, and the tile signs off with setup +0.787 ns and
hold +0.029 ns (1.2: +0.863 and +0.022 ns at 8.5 ns).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Trial
     - Change
     - Result
     - Cause found
   * - 1
     - clock and reset bound at 8.0 ns
     - flow: setup -0.287 ns, collector -0.031 ns
     - reset bound cannot be met; repair stopped on it
   * - 2
     - reset bound back at 8.5 ns, derived in the constraints
     - sign-off: setup +0.167, hold +0.057 ns
     -
   * - 3
     - scan enable's port buffer, mode gate's reset term
     - sign-off FAIL on slew; spare reach and hand-off models fail
     - size-1 buffer on ``test_mode``
   * - 4
     - ``test_mode`` in the slew repair
     - sign-off: setup +0.095, hold +0.080 ns, electrical pass; top reach 572.6 um
     - spare site search
   * - 5
     - spare sites within 40 um
     - flow: setup +0.302, hold +0.068 ns; reach 513.5 um
     -
   * - 6
     - the tile with its gate-enable delay cells
     - reach 588.7 um
     - feed band's registers left out of the clustering
   * - 7
     - those registers counted at the band's edge
     - reach 515.4 um; sign-off in run 042
     -

**Trial 1.** With the reset bound at one period of 8.0 ns, the flow's worst
path was the recovery check at the reset synchronizer:

.. code-block:: text

   4.250    7.784 ^ input external delay
   0.270    8.054 ^ reset_synchronizer_delay/X (sg13g2_dlygate4sd1_1)
   8.000    8.000   max_delay
  -0.233    7.767   library recovery time
           -0.287   slack (VIOLATED)

The bound counts from the registers' mean clock arrival (3.53 ns) and must hold
the 4.25 ns port budget, the removal delay cell and the recovery time, so no
layout can meet 8.0 ns. Timing repair behind the tree stopped at a WNS of
-0.132 ns on this endpoint, and the collector's path into the readout
buffer's write data (``u_collector.header_pending[0]`` to
``memory_write_data[21]``) was left at -0.031 ns, with its select net crossing
the memory row twice through buffers of size 2 (0.576 ns on one 0.158 pF net).
The constraints now keep the bound at 8.5 ns with that derivation (the
specification, Clocking).

**Trial 2.** With the bound at 8.5 ns, repair went on to the collector's path,
and the sign-off timing run (slack, clocks, sdc and constrained only) read
setup +0.167 ns on the reset's recovery and +0.433 ns on the next path
(``result_ready`` into the result port), with hold +0.057 ns. The collector's
path, which the plan expected at -0.29 ns, no longer bound.

**Trial 3** (``make signoff`` on the working build). Two changes went in: the
scan enable's port net is cleared of placement's buffer tree before the port
gets its own buffer, since that stage stopped in CI on the 8.5 ns netlist with
two such buffers, and the mode flop's gate takes the reset term. The top's
sign-off failed ``electrical``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_column[1].u_factor_memory.u_capture_gate.u_cell/SCE 1.177 ns (at most 1), rebuffer29/X 1.159 ns (at most 1)

``rebuffer29`` is a size-1 buffer that global placement put on the
``test_mode`` tree. The tree stage then moved the capture gate that it drives
1.2 mm away, and every later repair_design ran with ``test_mode`` held by case
analysis, which leaves its nets out of the slew repair. Setup was +0.086 ns and
hold +0.070 ns. Among the project's checks, flat timing passed 26 of 26 (setup
+0.053, hold +0.053 ns, skew 0.643 ns), power read 146.650, 45.599 and
7.123 mW (ratios 4.9% and 31.1%), clock gating and scan shift passed. The
spare check failed at both levels (reach 148.0 um in the tile and 572.6 um at
the top), and the hand-off models missed flat timing on the snapshot port's
setup and hold by up to 0.18 ns (13 of 534 figures at the slow corner and 5 at
the fast one).

**Trial 4.** ``test_mode`` is now held for timing repair alone. The top's
sign-off passed ``electrical``, with setup +0.095 ns and hold +0.080 ns. The
hand-off models passed 534 of 534 figures at both corners and flat timing 26 of
26. The top's spare reach was still 572.6 um against 560, to the collector's
entry registers in the feed band.

**Trial 5.** With every group within 40 um of its cluster's centre, the
reach is 135.1 um in the tile and 513.5 um at the top. The top's flow read
setup +0.302 ns and hold +0.068 ns at its own final report.

**Trials 6 and 7.** On the tile's new views the top's reach rose to 588.7 um.
The groups stay in the logic band, and the clustering had left out every unit
cell outside it, among them the collector's entry registers in the feed band
that set the reach, so the figure followed wherever placement put the nearest
group. Those cells now count at the band's nearest point, and the reach is
515.4 um. Trial 7 is the layout of the release: its sign-off, the project's
checks and the records are those of run 042, which rebuilt it.

Idle power
----------

On trial 7 the project's power check passed full and quarter load and missed
the idle limit:

.. code-block:: text

   workload   workload    2000-6000      400     99.5%   147.349   101.633    45.688    0.0285   35.881
   quarter    quarter     1000-3800       70     99.5%    45.943    31.439    14.476    0.0286    3.035
   idle       idle         600-2600        0     99.5%     7.537     4.757     2.752    0.0286    0.002
   FAIL: idle 7.537 mW, limit 7.42 mW

Trial 3 had read 7.123 mW. The power split puts the difference in the tiles'
clock tree ahead of their gates, which switches in every cycle: 3.161 mW for
the four tiles (296 cells) against 2.755 mW (336 cells) on trial 3's tile.
The tile's tree was built again on the placement that the new spare sites
gave, with 74 buffers ahead of the gates instead of 84, and the flow's
downsizing of those buffers, which keeps every gate and ungated register
within 0.1 ns of the others and no more than 0.15 ns later, made 24 of them
smaller where it had made 30. Three attempts, each judged on the power of the
buffers ahead of the gates in the tile's own sign-off power run (0.700 mW a
tile on trial 3's tile, 0.802 mW on trial 7's):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Downsizing of the tile's buffers ahead of the gates
     - Buffers made smaller
     - Their power a tile
   * - from the clock port down, in place of from the leaves up
     - 13 of 74
     - 0.865 mW
   * - allowed delay 0.25 ns in place of 0.15
     - 25 of 74
     - 0.792 mW
   * - allowed spread 0.12 ns in place of 0.1
     - 23 of 74
     - 0.825 mW

None recovers more than 0.01 mW a tile, against the 0.03 mW a tile that the
limit needs, so the flow keeps its settings and the miss is listed. The
tree's size comes from the tree builder on the placement, and the next step
would be to build the tile's tree ahead of the gates by hand, as the top's
trunk is.

Not run
-------

The trials ran no extra DRC deck, density deck or stricter antenna deck; the
release run's GDS got them (run 043). Trials 1, 2 and 4 ran no mutants at the
tile; trial 3's make signoff did (24 of 30 in the tile, 25 of 30 at the top).
