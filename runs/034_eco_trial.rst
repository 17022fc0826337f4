Run 034: trial of the metal-only change stage on the 1.2 layout
===============================================================

Release 1.2 adds spare cells to both levels and a stage that changes a
routed layout in the metal layers alone: ``make eco`` applies a patch of
connections (``eco/NAME.eco``) to a copy of a level's routed database with
``flow/eco/apply.tcl``, reroutes the nets whose pins changed, and writes the
database, DEF, netlist and GDS into ``build/eco/NAME/``. We tried it on the
top with ``eco/trial_top.eco``, a change that keeps the function. The trial
is not released.

It ran on 2026-12-24 on the working build of commit 7c405ad, whose top DEF
(MD5 85d6e48731b4e14bbb8d6928d9789df0) is the one that the release run of
1.2 (run 036) built from a clean checkout. The tile's views and sign-off run
were the working build's of the same commit.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - UTC
     - Exit status
   * - ``make eco ECO=eco/trial_top.eco``
     - 09:01:17 to 09:01:27
     - 0
   * - ``make eco-signoff ECO=eco/trial_top.eco``
     - 09:01:27 to 09:05:13
     - 0
   * - ``make eco-equivalence ECO=eco/trial_top.eco``
     - 09:05:13 to 09:05:15
     - 0
   * - ``make eco-flat ECO=eco/trial_top.eco``
     - 09:05:15 to 09:05:22
     - 0

The change
----------

Spare group 11 lies in the collector. Its cells were chosen by distance: the
buffer takes the loads nearest it, the gate takes two logic outputs beside
it, and the clock gate goes to the nearest leaf of the tree with fewer than
8 loads.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cell
     - Connections
   * - ``spare_11_buf_8``
     - input on ``net1775``, which had 8 loads; output on the new net
       ``eco_trial_net1775`` with the 4 loads nearest the buffer (34 to
       42 um)
   * - ``spare_11_nand2_a``
     - inputs on ``_01836_`` and ``_07718_``, an ``a221oi`` and an ``xnor2``
       output 6 and 8 um away; output on the new net ``eco_trial_flop_d``
   * - ``spare_11_flop_a``
     - ``D`` on ``eco_trial_flop_d``, ``Q`` unread, ``CLK`` on
       ``spare_11_gclk`` as placed
   * - ``spare_11_gate``
     - ``CLK`` on ``clknet_leaf_2__01198_`` (4 loads, now 5; its buffer
       14 um away), ``GATE`` on ``spare_11_high``

The stage changed 12 pins and rerouted 10 nets in 10 seconds, with no router
or antenna violation (``runs/excerpts/034_eco_apply.txt``).

Results
-------

``make eco-signoff`` ran the sign-off command with
``signoff/eco_trial_top.toml``, which includes the top's configuration and
freezes ``base_layers``, ``placement``, ``pins`` and ``outline`` against the
copy of the release DEF that the change was made on. It ran ``frozen``,
``equiv`` and the timing and layout groups (``runs/excerpts/034_eco_signoff.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 72 s
   PASS  slack        48 of 48 items passed, 116 s
   PASS  routing      6 of 6 items passed, 136 s
   SIGNOFF PARTIAL eco_trial_top (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, drc, lvs, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``frozen`` figure
     - Run 034
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 12
   * - Items ``base_layers``, ``placement``, ``pins``, ``outline``
     - 0 changes each

The check counts 12 rerouted nets against the stage's 10; it does not name
them, and we did not compare the DEFs to find the other two. The project's
equivalence check proved the new netlist equal to the RTL (exit 0,
``tools/excerpts/034_eco_equivalence.txt``).

Before and after, the release layout's figures from the recording run of the
same layout (``signoff run --record``) and from flat timing on it, the change's
from its own runs (``runs/excerpts/034_eco_flat.txt``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release layout
     - With the change
   * - Sign-off setup slack, worst (ns)
     - +0.210
     - +0.206
   * - Sign-off hold slack, worst (ns)
     - +0.054
     - +0.059
   * - Timed endpoints
     - 23,724
     - 23,726
   * - Standard-cell power, sign-off's workload (mW)
     - 139.66
     - 139.66
   * - Flat setup WNS, slow; hold WNS, fast (ns)
     - +0.176; +0.054
     - +0.183; +0.055
   * - Flat clock insertion, slow (ns)
     - 2.793 to 3.677
     - 2.793 to 3.743
   * - Flat skew, slow (ns)
     - 0.573
     - 0.640

The two new endpoints and clock pins are the group's two flops, which the
gate now clocks. Each sits one clock gate below the leaf it hangs on, so it
is clocked about 0.07 ns after the leaf's own registers and became the
latest clock pin of the block: the flat skew rose by 0.067 ns, within its
0.7 ns limit. A change that clocks a spare flop from a leaf that is already
among the latest should be checked for this.

Not checked
-----------

Not run on the change: the sign-off's ``decks`` (DRC and LVS of the new
GDS), ``structure``, ``crossings``, ``rtl`` and ``gatesim``, the stricter
antenna deck, scan shift, power ratios and the hand-off views. The path for
a change of the tile (its views, and the top's timing and layout checks on
them) ran only on copies of earlier tile layouts while the stage was
written: a patch applied to a tile rebuilt after the patch was made failed
the clock transition limit (234.59 ps against 150 ps) and the flat skew
(0.712 ns), because its clock leaf then lay 200 um from the gate. A patch
belongs to the layout it was written for.
