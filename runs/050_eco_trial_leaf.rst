Run 050: metal-only trial on 2.1 with the spare gate on an earlier leaf
========================================================================

Run 046's trial failed timing with fill on flat skew (0.705 ns against
0.7 ns), because its spare flop, clocked through its group's gate one stage
below a leaf, became the latest clock pin. Design review row 49 asks a
change that clocks a spare flop to keep the skew with fill, for example by
taking a leaf with less insertion. This run makes that change as a second
patch, ``eco/trial_top_leaf.eco``, and keeps ``eco/trial_top.eco`` and run
046 as they are. It ran on 2026-12-25 on a working build of the release
commit 1b7d6b3, copied from run 049's build (top DEF
ae1698223df32dabc577340182ef15f3, filled GDS
a81b1e4363932979b75cc6b3279b9d2e), with the patch and its configuration of
commit 21a9d57.

Choosing the leaf
-----------------

The clock arrival at the loads of every top-level leaf net, read from the
flat timing with fill (func mode, slow corner, the fill-timing step's
parasitics of run 049), beside the leaf buffer's distance from
``spare_11_gate``:

.. code-block:: text

   distance um  leaf net                     loads  load arrival, ns
           5.2  clknet_leaf_7__01322_            7  3.524 to 3.528   (run 046's leaf)
          26.5  clknet_leaf_5__01321_            8  3.438 to 3.439
          41.0  clknet_leaf_10__01322_           8  3.530 to 3.532
          44.1  clknet_leaf_9__01321_            8  3.433 to 3.435
          44.6  clknet_leaf_7__01320_            7  3.450 to 3.451   (this run's leaf)

The latest flop with fill arrives at 3.701 ns. Run 046's flop sat 0.195 ns
behind its leaf's loads, the gate and the wire. The nearest leaf with fewer
than 8 loads and earlier loads is ``clknet_leaf_7__01320_``, 0.077 ns
earlier. That puts the spare flop near 3.646 ns, within the tree's spread.
The leaf is a gated clock, as run 046's was, so the spare flop is clocked
only while that gate is open; the trial's flop output is unread. The
script that read the arrivals was a one-off and is not kept.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - UTC
     - Exit status
   * - ``make eco ECO=eco/trial_top_leaf.eco`` (apply, reroute, GDS, fill,
       base-layer comparison)
     - 06:39:57 to 06:47:02
     - 0
   * - ``make eco-signoff ECO=eco/trial_top_leaf.eco
       ECO_SIGNOFF_ONLY=frozen,logic,layout,decks,timing``
     - 06:52:10 to 07:07:50
     - 0
   * - ``make eco-drc-extra ECO=eco/trial_top_leaf.eco`` (the kit's main,
       extra and density rules), beside the sign-off
     - 06:52:10 to 07:07:17
     - 0
   * - ``make eco-antenna-strict ECO=eco/trial_top_leaf.eco``, beside the
       sign-off
     - 06:52:10 to 07:01:22
     - 0
   * - ``make eco-checks ECO=eco/trial_top_leaf.eco`` (equivalence, scan
       shift, four-state reset, clock gating, spares, flat timing, timing
       with fill, power, hand-off)
     - 07:07:50 to 07:16:56
     - 0

The excerpts are ``runs/excerpts/050_trial_leaf.txt`` and
``tools/excerpts/050_equivalence.txt``.

Results
-------

- **Frozen.** ``base_layers``, ``placement``, ``pins`` and ``outline``
  pass against the copy of the release's DEF: 0 cells added, removed,
  resized or moved, 10 nets rerouted. The stage changed 12 pins. The
  comparison of every layer below Metal1 with the release's filled GDS
  passes, 11 layers equal.
- **Sign-off.** 23 checks of the frozen, logic, layout, decks and timing
  groups pass. Unlike run 046, these include ``lvs`` and ``drc``, which ran
  the kit's density rules on the changed GDS. Setup is +0.291 ns and hold
  +0.062 ns, against the release's +0.288 and +0.062. Not run: the function
  and project groups (bench, coverage, mutants, gate-level simulation, lock,
  levels, goals, record).
- **Decks.** The extra DRC rules, with the main and density rules: 862
  rules, 0 markers. The stricter antenna deck: 31 rules, 0 markers.
- **Equivalence** with the RTL: proved equal.
- **Flat timing** without fill: 26 of 26, with setup +0.271 ns, hold
  +0.062 ns and flat skew 0.659 ns, the release's skew. Run 046 read
  0.684 ns.
- **Timing with fill: passed**, 64 of 64. Flat skew 0.683 ns and latest
  insertion 3.701 ns, both the release's. Flat setup +0.188 ns and hold
  +0.077 ns.
- **Power** 147.353 / 45.945 / 7.537 mW, against the release's 147.349 /
  45.943 / 7.537. Scan shift through 20 chains, four-state reset, clock
  gating, the spare groups and the hand-off checks pass.

So the metal-only stage can clock a spare flop on the filled layout within
every limit, if the change takes its leaf by arrival as well as by
distance. A change is still timed with its fill (``make eco-fill-timing``
among ``make eco-checks``), since only that shows the skew. Like run 046,
this change is a trial and is not released.
