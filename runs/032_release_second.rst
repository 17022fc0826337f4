Run 032: second release run of 1.1, stopped on an antenna fault
================================================================

Level: both. ``make signoff`` on a clean checkout of commit 8bedc24, from
04:03 UTC. While the tile was signed off, a separate ``make`` of the strict
antenna deck started the top's synthesis in the same folder. It was stopped
within a minute and the top's build folder removed, before ``make signoff``
reached the top, which then built it from the start. The run was stopped
during the scan shift simulation, once the top's sign-off had ended:

.. code-block:: text

   SIGNOFF OPEN rot_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL baffin_doa (not signed off): 28 passed; failed: antenna; open: mutants, levels; not applicable: frozen, rebuilt, faults
   FAIL  antenna      0 of 1 items passed, 65 s
           fail nets: 1 nets break an antenna rule: net234 on Metal4 at u_collector.u_readout_buffer.u_macro/A_ADDR[3] (ratio 200.56, at most 200.00)

The top's layout had 99,865 placed cells, setup +0.131 ns and hold
+0.065 ns at sign-off. Its record and goals checks passed,
so the lead of 0.30 ns for the reset synchronizer and the recorded power
figure of run 031 held.

The fault is on a 554 um route into the readout buffer. The router's own
check passed it, also with its 10% margin, because the SRAMs' abstracts give
no gate area on their inputs. Of the six SRAMs, only the readout buffer has
long input nets: 31 of them are over 150 um, against none at the other five.
Commit 25e04e1 puts a diode beside each SRAM input whose routed net is longer
than 150 um, once the routed repair is done, and runs the antenna repair and
the detailed route once more. On a trial layout of that commit, sign-off's
antenna, timing, routing and placement groups passed (top setup +0.179 ns,
hold +0.053 ns) with 99,896 placed cells.

The stricter antenna deck ran on this run's top GDS, tiles and SRAMs
included, from 04:18 to 04:33 UTC: 31 rules, 0 markers. It is the first
layout with diodes beside the tiles only on nets whose pins span over
120 um. The final layout adds the 31 SRAM diodes to it.
