Run 029: sign-off against flat timing on the worst flat path
============================================================

Level: top. The release layout (run 022), read from the top's sign-off timing
reports at the slow corner in ``func`` and from ``make flat-timing`` on the
same netlists and parasitics. To split the difference we also timed the path
in sessions of our own: flat as the check does it, and the top alone against
the tile's Liberty view, each with either cell library.

Run 021 left one question open. The worst flat setup path,
``u_collector.g_tile[0].queue_count[1]`` to
``u_collector.memory_write_data[57]``, arrives at 11.07 ns in flat timing
and at 10.89 ns at the top's sign-off, through the same cells.

Cause
-----

The two analyses link different revisions of the standard-cell Liberty. The
sign-off command takes the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). Synthesis, the
layout, the tile's views and flat timing read the kit's own
(``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision 0.1.4). Each pin's nominal
capacitance is the same in both, and the delay tables differ by fractions of
a picosecond at most points. The two differ in ``rise_capacitance_range`` and
``fall_capacitance_range``. In 0.1.3 all 412 ranges are collapsed to the
nominal value, while 0.1.4 gives the spread for 392 of them. The timer loads
a late path with the top of the range and an early path with the bottom, so
in flat timing every net on the launch side carries more pin load than at
sign-off. For the clock trunk's first buffer the pin reads as follows:

.. code-block:: text

   0.1.3  rise_capacitance : 0.00816044;  rise_capacitance_range (0.00816044, 0.00816044);
   0.1.4  rise_capacitance : 0.00816044;  rise_capacitance_range (0.00757625, 0.00866592);

The analyses part at the first net of the launch clock. ``clk`` carries
38.63 fF of wire and the buffer's pin, which is 8.16 fF at sign-off and
8.67 fF in flat timing. From there each clock net gains 0.1 to 4 fF and each
data net 0.2 to 2.8 fF, and each stage is up to 13 ps slower. The launch
clock reaches ``queue_count[1]`` 24.5 ps later. The launch flop and the 19
gates up to ``_10932_``, mostly on short nets where the pins are most of the
load, add 151 ps. The three long-wire stages at the end (``nand4_1``,
``buf_1``, ``or2_2``, 100 to 150 fF of wire each) add only 5.5 ps. The
capture clock runs on the bottom of the ranges and arrives 22 ps earlier,
which the larger reconvergence credit partly offsets.

The top's sign-off report (loads in fF) shows the ``nand4_1`` and the arrival
as follows:

.. code-block:: text

        1  103.7321    1.8591    1.5564    9.1322 v _10935_/Y (sg13g2_nand4_1)
                                          10.8914   data arrival time

Flat timing's report (loads in pF) shows:

.. code-block:: text

        1    0.104    1.861    1.561    9.312 v _10935_/Y (sg13g2_nand4_1)
                                       11.073   data arrival time

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, ``func`` (ns)
     - Sign-off
     - Flat timing
     - Flat on the sign-off's library
   * - Launch clock at ``queue_count[1]``
     - 3.6671
     - 3.6916
     - 3.6672
   * - Data, clock pin to D
     - 7.2243
     - 7.3811
     - 7.2255
   * - Data arrival
     - 10.8914
     - 11.0727
     - 10.8927
   * - Capture clock at ``memory_write_data[57]``
     - 11.7685
     - 11.7465
     - 11.7693
   * - Clock reconvergence pessimism
     - 0.0941
     - 0.1060
     - 0.0941
   * - Data required
     - 11.1818
     - 11.1712
     - 11.1826
   * - Slack
     - +0.2904
     - +0.0986
     - +0.2900

With the sign-off's library, flat timing reproduces the sign-off report to
1.3 ps in arrival and 0.4 ps in slack, stage by stage. A copy of the kit's
library with only the ranges collapsed to the nominal values gives the same
result (10.8926 ns, +0.2900 ns), so the ranges alone account for the
difference. Everything else was found equal. Both read the sign-off's own extraction, the same SPEF files
with the same wire capacitance on all 57 nets of the path, so coupling and
via resistances play no part. The path touches no tile pin, and the flat
session and the top-level session against the tile's view give identical
reports for it. Both apply the 5% late and early derates of ``func.sdc`` to
cells and nets, and the start time is the clock edge at 0 with no source
latency.

Fix
---

The sign-off is the analysis that read wrong. Its default library for the
kit is an older copy, while the layout is built, repaired and timed flat on
the kit's own, so its slack was 0.19 ns better than the layout earns. The
SRAM views differ between the two folders as well. Both sign-off
configurations now name the kit's Liberty for each corner under
``[[corner]]`` and the kit's SRAM views under ``[[macro]]``. We ran
``signoff run --only timing`` with them on the 1.0 layouts (rebuilt by run
028), and these figures move:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Platform copy (run 022)
     - Kit's library
     - Worst path on the kit's library
   * - Tile setup, slow
     - +0.609
     - +0.546
     - ``func``
   * - Tile hold
     - +0.047
     - +0.017
     - fast, both modes
   * - Top setup, slow
     - +0.198
     - +0.099
     - the collector path above
   * - Top hold
     - +0.049
     - +0.015
     - fast, ``shift``
   * - Top hold, ``func``
     - +0.101
     - +0.079
     - fast, into the readout buffer

The top's setup now equals flat timing's +0.099 ns on the same path. Flat
timing, the power figures and the hand-off Liberty check do not move, since
they always read the kit's library. Release 1.1 is compared with these
figures of 1.0, which the README's targets table gives beside the ones that
run 022 reported.

The port budgets' reference
---------------------------

A second difference showed up that does not touch this path. ``func.sdc``
counts every port budget from the registers' mean clock arrival. In the flat
session the tiles' flops count as registers, so the mean falls to 3.436 ns at
the slow corner (a flop in ``u_tile3``) against the sign-off's 3.480 ns (a
top register), and rises to 1.406 ns at the fast corner against 1.396 ns.
Every port path of the flat check therefore moves against the sign-off, by
44 ps at the slow corner. For the ``rst_n`` recovery the two differences
nearly cancel, which is why run 021 found it at +0.202 ns flat against
+0.198 ns at sign-off:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``rst_n`` recovery, slow (ns)
     - Sign-off's library
     - Kit's library
   * - Top against the tile's view, top registers' mean
     - +0.198
     - +0.167
   * - Flat, mean over every flop
     - +0.243
     - +0.202

Run 012 had already seen the flat check take the mean over every flop. The
interface notes give the block's budgets from the sign-off's 3.48 ns. The flat
check keeps its reference, because flat timing sees the tiles' flops as the
block's registers, and its README now says so.

Not checked
-----------

The 1.3 ps left between the sign-off and flat timing on the same library was
not traced. Under the reference difference only the
``rst_n`` paths were read, not the result, snapshot and scan ports.
