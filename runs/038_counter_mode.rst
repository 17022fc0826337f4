Run 038: the counter mode on the 1.2 top, development runs
==========================================================

These runs made and checked the counter mode of release 1.3 on the working
build, whose 1.2 layouts are the release's (top DEF MD5
85d6e48731b4e14bbb8d6928d9789df0, tile 2b7c4e94ee7cc3be30ab9845539ed215).
Every figure of the change in the README comes from the release run
(run 039), which rebuilt the same layouts.

Connection patch
----------------

The first patch masked the counter's one "bits 15 to 1 all ones" net
(``net1662``) with the mode before both saturation terms, and built the load
enable and the mode flop from groups 06 and 02 (7 cells). The stage applied
it in about 30 s with no router or antenna violation. The equivalence check
of the changed netlist against the patched RTL then ended undecided, with the
next state of ``u_receiver.dropped[15]`` named as the point that differs (exit 2, no proof; the checker's lines are in
``tools/excerpts/038_equivalence.txt``).

A proof of the counter's cone alone (113 cells cut out of the changed netlist,
against the RTL's counter written over the same register inputs, a scratch
proof in the synthesis tool's SAT solver that is not kept in the repository) found bits 0
to 14 equal in both modes and bit 15 equal only in mode 0. Synthesis had
written bit 15's next value as bit 15 or the carry into it, since it never
falls while the counter saturates. The second patch forced it low where
mode 1 meets a set bit 15 and a carry (five more cells), and the cone proof
passed. The full check then found the same in the readout's count
(``g_entry[0..3].data_held[15]``, the queue's copy of bit 15 of the count
after the cut packet), and the third patch took that bit through a NAND2, an
XOR2 and a MUX2. It also added a buffer on the mode flop's scan output, for
the reason below. The third patch passed (exit 0, with ``scan_en`` and ``test_mode`` held at 0;
``tools/excerpts/038_equivalence.txt``).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off command, top)
     - 1.2 (run 036)
     - second patch
     - third patch
   * - Setup, slow
     - +0.210 ns
     - +0.210 ns
     - +0.210 ns
   * - Hold, func fast
     - +0.064 ns
     - +0.064 ns
     - +0.064 ns
   * - Hold, shift fast
     - +0.054 ns
     - +0.025 ns
     - +0.054 ns

The second patch's worst hold was the scan path out of the mode flop into
``u_receiver.beat_data[33]``. The flop is clocked straight from its gate at
1.120 ns at the fast corner, while ``beat_data[33]`` is clocked behind the beat
gate and its three tree buffers at 1.453 ns. The spare ``buf_2`` on the scan
output took the path off the worst list. Flat timing on the third patch:
setup +0.179 ns and hold +0.052 ns, insertion 2.772 to 3.677 ns slow and
1.122 to 1.504 ns fast, skew 0.573 ns, neighbouring-tile skew at most 0.150
ns.

Net accounting
--------------

``verify/eco/rerouted_nets.py`` compares the release's DEF with the changed
one. For the third patch it lists 41 nets whose connections or wiring differ:
the stage's 38 and three neighbours that the detailed router moved
(``u_receiver.g_entry\[1\].data_held\[39\]``,
``u_receiver.g_entry\[2\].data_held\[39\]``,
``u_receiver.g_entry\[2\].data_held\[43\]``), plus ``spare_02_gclk``, whose
use changed from signal to clock with its wires as they were. The sign-off
command's ``frozen`` check counted 41. On run 034's trial the same comparison
lists 12 with connections or wiring changed, the stage's 10 and
``_04869_`` and ``clknet_leaf_6_clock_group_52_out`` (wiring only), and
``spare_11_gclk`` with its use changed, which accounts for that run's 12
against 10.

Testbench
---------

The testbench patch adds eleven cases in four groups. On the patched RTL all
12 runs pass, with the 1.2 runs at their 1.2 cycle counts. The runs took 33.3
and 35.1 s in two repeats, one run at a time on the shared machine, against
11.6 s for the 1.2 bench; the sign-off command's bench check reported
``rtl_simulation_s`` 33.3.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Run
     - Cycles
     - 1.2 testbench
   * - ``+test=idle +counter=1``
     - 134,468
     - 2,636
   * - ``+test=errors +seed=1 +counter=2``
     - 201,374
     - 3,236
   * - ``+test=backpressure +seed=2 +counter=3``
     - 269,442
     - 5,778
   * - ``+test=first_after_reset +counter=4``
     - 134,458
     - 1,616

With the 1.2 receiver, the four runs that carry a group fail and the eight
others pass. The six cases that need mode 1 report 65535 (wrap, mode write in
traffic, mode write cuts a snapshot, both double drops in mode 1, mode write
first after reset), and the five whose result is a mode-0 one pass. Fifteen
hand-made mutants of the new RTL lines, in scratch copies only, were each
caught:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Mutant
     - Caught by
   * - mode left out of the cut packet's term
     - double drop at 65535 in mode 1
   * - mode left out of the second term
     - wrap, mode write in traffic, cut, first after reset, double drop at
       65534 in mode 1
   * - load enable without ``header_good``
     - writes that keep mode 0
   * - load on any configuration register
     - writes that keep mode 0
   * - mode not reset
     - reset in mode 1
   * - load from bit 17, 15, 0, or the port's unregistered bit 16
     - every mode-1 case
   * - load from bit 1, 2 or 3
     - at least three cases each
   * - load enable without ``beat_first``
     - saturate
   * - load enable without the type check
     - writes that keep mode 0, both double drops in mode 1
   * - load enable without ``beat_valid``
     - reset in mode 1

The model's tests of the counter mode pass (20), and with the model patched
``model/generate_cases.py`` writes every 1.2 case file unchanged.

Project's checks on the changed top
-----------------------------------

On the third patch: scan shift through all 20 chains (chain 19 at 1,203
flops), the four-state reset simulation of the changed netlist with the
tiles' (no X on the control outputs in 606 cycles), 97.0% of the top's flops
behind clock gates (4,697 of 4,840), the spare check (group 02 with 12 cells
used and 7 left, group 06 with 4 used and 15 left), flat timing 26 of 26, and
power 138.318 / 43.024 / 6.782 mW against 138.310 / 43.019 / 6.778 mW for
1.2, with the spare groups at 0.002 mW.
