Run 046: metal-only trial on the filled 2.1 top
================================================

A trial of the metal-only change stage on release 2.1's filled top, in the
manner of run 034, with a new patch ``eco/trial_top.eco`` written for the 2.1
top (the 1.2 trial's net names now name other things). The change keeps the
function and is not released. It ran on 2026-12-25 on the working build of
commit 1b7d6b3, the release commit, whose top DEF (MD5
ae1698223df32dabc577340182ef15f3) and filled GDS (MD5
a81b1e4363932979b75cc6b3279b9d2e) the patch names, with the tile's DEF
e9a1b96f107a38c61d019033a211128d.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - UTC
     - Exit status
   * - ``make eco ECO=eco/trial_top.eco`` (apply, reroute, GDS, fill,
       base-layer comparison)
     - 03:54:59 to 04:02:41
     - 0
   * - ``make eco-signoff ECO=eco/trial_top.eco`` (frozen, equiv, timing and
       layout groups)
     - 04:03:07 to 04:06:34
     - 0
   * - ``make eco-density ECO=eco/trial_top.eco`` (the kit's main and
       density rules on the changed GDS)
     - 04:29:45 to 04:44:59
     - 0
   * - ``make eco-equivalence ECO=eco/trial_top.eco``
     - 04:44:59 to 04:45:02
     - 0
   * - ``make eco-flat ECO=eco/trial_top.eco``
     - 04:45:02 to 04:45:10
     - 0
   * - ``make eco-fill-timing ECO=eco/trial_top.eco`` (the target was added
       after this run; the run was its make command with the same variables)
     - 04:46 to 04:48
     - 2
   * - ``make eco-base-layers-selftest ECO=eco/trial_top.eco``
     - 04:09
     - 0

The change
----------

Spare group 11 now lies among the receiver's flops. Its cells were chosen by
distance, as in run 034.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cell
     - Connections
   * - ``spare_11_buf_8``
     - input on ``_04844_``, which had 8 loads; output on the new net
       ``eco_trial__04844_`` with the 4 loads nearest the buffer (37 to
       47 um)
   * - ``spare_11_nand2_a``
     - inputs on ``_07239_`` and ``_07342_``, two ``a22oi`` outputs 20 and
       23 um away (no logic output lies nearer); output on the new net
       ``eco_trial_flop_d``
   * - ``spare_11_flop_a``
     - ``D`` on ``eco_trial_flop_d``, ``Q`` unread, ``CLK`` on
       ``spare_11_gclk`` as placed
   * - ``spare_11_gate``
     - ``CLK`` on ``clknet_leaf_7__01322_`` (7 loads, now 8; its buffer
       4 um away), ``GATE`` on ``spare_11_high``

The stage changed 12 pins and rerouted 10 nets. ``verify/eco/rerouted_nets.py``
counts 11 nets that differ, the 10 of the report and ``spare_11_gclk``,
whose use changed from signal to clock.

Fill of the changed layout
--------------------------

The stage streamed the changed DEF, drew the metal fill again with the
release's settings, and took the Activ and GatPoly fill from the release's
filled GDS. The metal fill differs only around the new wires (Metal1 to
Metal5, TopMetal2: 1, 4, 4, 9 and 5 shapes fewer or more, out of about
800,000):

.. code-block:: text

   base layers: build/eco/trial_top/6_final.gds against release build/eco/trial_top/release/6_final.gds (MD5 a81b1e4363932979b75cc6b3279b9d2e), top baffin_doa
       layer    release    changed      xor um2
         1/0    6343575    6343575       0.0000
        1/22      98979      98979       0.0000
         5/0    5569746    5569746       0.0000
        5/22      98979      98979       0.0000
         6/0   15416264   15416264       0.0000
        14/0    1404148    1404148       0.0000
        16/0     408072     408072       0.0000
        25/0     374400     374400       0.0000
        31/0    1025546    1025546       0.0000
       99/31        582        582       0.0000
       189/4     280649     280649       0.0000
     11 layers compared in 31.5 s
   PASS base layers: 11 layers equal

With one Activ fill square of the changed GDS moved by 1 um, the comparison
fails, as it must:

.. code-block:: text

   move_fill.py: 1/22 shape at (1956200,35610;1959600,39010) moved by 1.000 um
   FAIL base layers: 1/22 xor 6.8000 um2 at (1956.200,35.610;1957.200,39.010) (1959.600,35.610;1960.600,39.010)

Results
-------

- **Frozen.** ``base_layers``, ``placement``, ``pins`` and ``outline`` pass
  against the copy of the release's DEF: 0 cells added, removed, resized or
  moved, 10 nets rerouted.
- **Sign-off groups.** Every check of the frozen, equivalence, timing and
  layout groups passed (17 checks). Setup +0.285 ns and hold +0.062 ns,
  against the release's +0.288 and +0.062.
- **Density.** The kit's main rules and density rules on the changed GDS,
  tiles and SRAMs in it: ``PASS drc 3 of 3 items passed, 912 s``.
- **Equivalence** of the changed netlist with the RTL: proved equal
  (``tools/excerpts/046_equivalence.txt``).
- **Flat timing** without fill: 26 of 26, setup +0.274 ns, hold +0.062 ns,
  flat skew 0.684 ns (0.659 ns on the release).
- **Timing with fill: failed.** The flat skew reads 0.705 ns against
  0.7 ns in both modes at the slow corner, with the latest clock pin at
  ``spare_11_flop_a/CLK``. Every slack stays positive (flat setup +0.181 ns,
  hold +0.077 ns).

The cause is the one of run 034: the spare flop is clocked through its
group's gate one stage below a leaf of the tree, which already puts it
0.025 ns later than any other flop without fill, and the fill's upper
estimate adds 0.021 ns. A real change that clocks a spare flop must keep
within the skew with its fill, so ``make eco-fill-timing`` now runs among
the change's checks. Not run on the trial: LVS (the changed GDS only),
``eco-checks`` beyond equivalence and flat timing, and the extra DRC rules.
