Run 021: margins and worst paths
================================

Level: both. Layout of commit 3324300 (run 020), read from the timing reports
of ``signoff run signoff/baffin_doa.toml --only
slack,electrical,clocks,routing,antenna`` (``timing/*/setup.rpt`` and
``hold.rpt``) and of ``make flat-timing`` (``build/checks/flat/*``) on that
layout. The release run (run 022) rebuilt the same layout from a clean
checkout and gave the same slacks; its figures are in the README.

Worst flat setup: +0.099 ns, slow corner
----------------------------------------

``u_collector.g_tile[0].queue_count[1]`` to
``u_collector.memory_write_data[57]``, the readout collector's choice of
which tile queue writes the next word into the readout buffer. The path
starts at 3.69 ns and ends at 3.25 ns of clock insertion, because the write
data registers sit under the readout buffer's pins (commit 1028d14) on a
branch that leads the collector's. Its logic is short (queue counts, the
round-robin choice, a 4-to-1 select), but the last stages are spread: a
``sg13g2_nand4_1`` drives 0.104 pF over the distance to the register's row
with a 1.86 ns transition and 1.56 ns of delay, and a ``buf_1`` and an
``or2_2`` follow. Three quarters of the path's delay after the select is wire
and its transition. The top's sign-off reads the same path at +0.290 ns: its
data arrives at 10.89 ns against 11.07 ns in flat timing, through the same
cells. That 0.18 ns difference in the data path was not traced further.

Next, if a change eats this margin: place the select's last stage next to
the register, or hand the long wire to one strong driver (``buf_8`` at the
``nand4`` output) instead of repair's ``buf_1``; both leave the clock tree
alone. Moving the registers back toward the logic would undo the memory
input's capacitance fix of run 016.

Worst setup at the top's sign-off: +0.198 ns, slow corner
---------------------------------------------------------

``rst_n`` to ``u_reset_synchronizer.stages[0]`` and ``stages[1]``, a
recovery check bound by the constraint's 8.5 ns maximum delay from the port.
The arrival is the port's budget of 4.25 ns on top of the reference clock
arrival (3.69 ns), then the port buffer (0.11 ns); the requirement is 8.5 ns
less the flop's recovery time (0.20 ns). The synchronizer already sits beside
the port with one buffer between them, so its own part is 0.11 ns. What sets
the margin is the reference arrival: every 10 ps of later mean clock arrival
at the top's registers costs 10 ps here. Flat timing reads the same path at
+0.202 ns.

Next: keep the top's mean insertion from growing (the trunk and the group
branches), or take the constraint back to the interface's definition of the
reset input's timing if that allows a budget counted from the clock edge
rather than from the mean arrival.

Worst hold at the top's sign-off: +0.049 ns, fast corner, scan shift
---------------------------------------------------------------------

Removal of ``rst_n`` at ``u_reset_synchronizer.stages[0]`` and ``stages[1]``
in scan shift, where the synchronizer is bypassed and the minimum input delay
of 0 ns counts from the reference arrival (1.33 ns). The data arrives through
the port buffer at 1.40 ns; the synchronizer's clock arrives at 1.36 ns
through its 14-buffer delay chain (the reset lead of 0.42 ns at the slow
corner), plus 0.05 ns of uncertainty, less a removal time of 0.067 ns. The
lead sets the margin: a larger lead gains removal ns for ns and costs nothing
in recovery, whose check is a maximum delay from the port, but the
synchronizer's two flops count in the flat skew (0.610 ns of 0.7 ns at the
slow corner).

The worst functional hold at the top is +0.101 ns at the fast corner, from
``u_collector.memory_write_data[14]`` into the readout buffer's ``A_DIN[14]``:
the memory's hold time is 0.36 ns, and the register sits on a branch that
trails the memory's clock by 0.12 ns, so repair put a ``dlygate4sd3_1`` and a
``buf_4`` on the input.

Next: for removal, take up to 0.05 ns more reset lead while the flat skew
stays under 0.7 ns, or give the bypassed reset path in shift a delay cell at
the synchronizer's input. For the memory input, let the write data branch
lead the memory less (the memory input lead is 0.3 ns).

Worst flat hold: +0.072 ns, fast corner
---------------------------------------

Inside every tile: the scan hop from ``u_sequencer.eastward_out_tag[13]`` to
the scan input of ``u_scaled_delay.g_stage[8].stage_q[39]``, Q straight to
SCD. The launch arrives at 1.29 ns and the capture at 1.51 ns: the sequencer
and the scaled delay hang on different gated branches of the tile's tree
(0.23 ns apart at the fast corner), and the tile's hold repair, which aims at
0.02 ns (``HOLD_MARGIN``), left the hop with no delay cell at this margin. The
next flat hold paths are inside the tiles too (+0.076 and +0.078 ns); the
top's own worst is the synchronized reset into the receiver (+0.240 ns). The
tile's own sign-off reads its worst hold, +0.047 ns, on the input
``westward_in_data_valid`` against its port budget.

Next: order the tile's chains within each clock gate's group, as the top's
are (``flow/common/scan_order.py``), so that no hop crosses between branches
that far apart; or raise the tile's hold margin on scan inputs only.
