Run 035: layouts with spare cells for release 1.2
=================================================

Level: both. Trial layouts on the working tree between the spare-cell commit
and the release candidate, 2026-12-24, 06:13 to 08:58 UTC, each from synthesis
or the first changed stage to the final GDS. Sign-off's timing group
(``signoff run --only slack,electrical,clocks``, partial) on the top, the
whole tile sign-off on most tiles, and flat timing (``make flat-timing``
against the partial runs) where the table names it. The targets are release
1.1's figures (run 033) less 0.02 ns and never below zero: tile setup
+0.749 and hold 0 ns, top +0.159 and +0.033 ns, flat +0.139 and +0.033 ns.

The spares alone (19 cells a group, 14 groups in the tile, 15 at the top)
changed every placement, so the first layouts read each thin margin of 1.1
afresh. What each one showed, and the cause we found:

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - Trial
     - Change
     - Tile setup / hold (ns)
     - Top setup / hold; flat skew
   * - 1
     - Spares counted into both outlines (tile 884.52 um tall, top
       3916.08 x 1958.04 um), each group beside the unit cell nearest its
       cluster's centre
     - +0.787 / +0.003
     - +0.065 / +0.003
   * - 1b
     - As 1 with 1.1's outlines, the spares raising the density
     - +0.697 / -0.001
     - +0.076 / +0.004
   * - 2
     - Groups in the least crowded 20 um square within 60 um of the
       centre; the reset synchronizer's clock chain of buffers only
     - +0.722 / +0.006
     - +0.134 / -0.044; 0.552
   * - 3
     - Tile: buffers ahead of the gates made smaller only while no gate or
       register ends over 0.15 ns later; reset chain of delay cells again
     - +0.738 / +0.009
     - +0.098 / +0.071; 0.875
   * - 4
     - Top: shared clock delays ahead of a branch's last buffer
     - as 3
     - +0.219 / +0.055; 0.523
   * - 5
     - Tile setup repair aimed at 0.65 ns (was 0.5)
     - +0.863 / +0.022
     - GR 11 edges over the reduced capacity
   * - 6
     - Top spares kept in the logic band
     - as 5
     - +0.098 (collector) / +0.011 (reset removal)
   * - 7
     - A delay cell from the rst_n port to the synchronizer's reset pins
     - as 5
     - +0.096 (collector) / +0.054
   * - 8
     - No size-1 repair buffers or inverters at the top
     - as 5
     - +0.210 / +0.050; 0.573

Trial 1 kept the outlines that the spare area asks for at the plan's
utilization; 1b, with 1.1's outlines, lost 0.09 ns of tile setup to the
density and was dropped. Tile hold stayed within 0.01 ns of zero in every
trial, as in 1.1.

Causes and fixes, in the order found:

- **Tile clock latency.** In trial 2 the tile's registers sat 1.881 ns after
  its clock pin against 1.636 ns in 1.1. The downsizing of the buffers ahead
  of the gates, which saves idle power, had moved every gate 0.18 to 0.28 ns
  later. The tile's latency sets the top's tree target, so the top's
  registers, and with them the mean arrival from which the port budgets
  count, moved as much, and the reset's recovery bound at the top fell. The
  downsizing now stops where any gate or register would end more than
  0.15 ns later (``CLOCK_AHEAD_LATER``): 1.674 ns.
- **A shared delay in front of a tree.** In trial 3 one buffer of the
  shared delays went between the logic branch and the six root buffers of
  the tree behind it and took its 112 groups 0.58 ns past the target, so
  the flat skew reached 0.875 ns. The delay now goes ahead of the branch's
  last buffer.
- **The tile's reset paths.** The worst tile paths ran from ``rst_n``, behind
  the hold delay that its -0.3 ns minimum budget needs, into the unit clock
  gates, which sit early in the tree: +0.738 ns. Setup repair at 0.65 ns
  gave +0.863 ns for about 130 more repair cells.
- **Spares in the feed band.** The collector's entry registers reach into
  the feed band under the factor memories, and two groups followed them
  there, beside the channel that the clock trunk shares with the tiles'
  nets: 11 gcell edges over the reduced capacity (8 allowed). The top's
  groups now stay in the logic band, and the reach limit counts the feed
  band's registers from there (539 um, limit 560).
- **Reset removal in scan shift.** The removal check of ``rst_n`` at the
  synchronizer, fast corner, rested on what repair's port buffer happened to
  give: 3, 11, 55 and -44 ps over the trials. A ``dlygate4sd1`` from the
  port net now drives the synchronizer's two reset pins: removal +0.050 ns,
  recovery +0.23 ns.
- **The collector's worst path.** It ran through a chain of size-1 repair
  buffers and inverters on long nets. The repair after the detailed route
  times the extraction as it is and read it at +0.47 ns; with sign-off's
  1.12 on the slow corner's capacitance, timed on the same database, it was
  +0.07 ns. Neither pricing every net exactly nor a higher margin for that
  repair alone helped (the latter gave -0.03 ns). With ``sg13g2_buf_1`` and
  ``sg13g2_inv_1`` kept from the top's repair it is +0.210 ns at sign-off.

Trial 8 is the release candidate. The top's synthesis reran on the tile's
new views (11,997 cells against 12,050). On it: tile sign-off SIGNOFF OPEN
(mutants only), setup +0.863 and hold +0.022 ns; top setup +0.210 and hold
+0.050 ns; flat setup +0.176 and hold +0.054 ns, insertion 2.793 to 3.677 ns,
skew 0.573 ns; placed cells other than spares 20,201 a tile and 19,034 at
the top; equivalence, four-state reset, clock gating, the tile's scan shift
and both spare checks passed (``make signoff`` steps on the working build).
The top's scan shift failed to compile on it, because the reset delay's
instance and net had the same name, which the simulator refuses; the net
was renamed and the release run repeats the check.
