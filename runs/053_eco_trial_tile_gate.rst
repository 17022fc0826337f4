Run 053: metal-only trial on the 2.2 top, a tile gate's enable
=============================================================

A trial of the metal-only change stage on release 2.2's top, on the kind of
change that the tiles' clock gates invite: tile 2's gate takes its enable
through a spare buffer. The patch, ``eco/trial_tile_gate.eco``, reconnects
the gate's ``GATE`` pin from the net ``_01568_`` (the inverter behind
``tile2_clock_enable``) to ``spare_05_buf_2``, whose input takes
``_01568_``. Spare group 05 stands in the logic band 363 um above the gate,
so the enable crosses the feed band twice. The change keeps the function and
is not released. It ran on 2026-12-25 on the working build made by run
051's ``make signoff`` from the flow of ccd853f, whose top DEF (MD5
227e9037c17eb6d0fc1576d93fdd88dc) and filled GDS (MD5
01e4a05659c9574fdaf42f01a71c3407) the patch names, with the tile's DEF
e9a1b96f107a38c61d019033a211128d. The patch was committed in d116e45, before
the release commit, and the release run 052 built the same digests from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Step
     - UTC
     - Exit status
   * - ``make eco ECO=eco/trial_tile_gate.eco`` (apply, reroute, GDS, fill,
       base-layer comparison)
     - 10:06:28 to 10:14:08
     - 0
   * - ``make eco-signoff ECO=eco/trial_tile_gate.eco
       ECO_SIGNOFF_ONLY=frozen,logic,layout,timing``
     - 10:43:28 to 10:46:02
     - 0
   * - ``make eco-fill-timing ECO=eco/trial_tile_gate.eco``
     - 10:50:15 to 10:52:56
     - 0
   * - ``make eco-equivalence ECO=eco/trial_tile_gate.eco``
     - 10:52:56 to 10:53:00
     - 0

A first ``make eco-fill-timing`` at 10:18 stopped at once, because the
routed netlist that it reads comes from the change's sign-off, which had
not run yet. The excerpts are ``runs/excerpts/053_trial_tile_gate.txt`` and
``tools/excerpts/053_equivalence.txt``.

Results
-------

- **Frozen.** ``base_layers``, ``placement``, ``pins`` and ``outline``
  pass against the copy of the release's DEF: 0 cells added, removed,
  resized or moved. Four nets differ from the release: ``_01568_`` and the
  new ``eco_trial_tile2_enable``, the spare buffer's tie net
  ``spare_05_low2``, and ``spare_05_low3``, whose wires the router moved.
  The base layers, fill included, equal the release's on all 11 layers.
- **Sign-off groups.** 21 checks pass, timing among them: setup +0.218 ns
  and hold +0.081 ns, against the release's +0.217 and +0.075 ns.
- **Timing with fill.** 64 of 64 pass. Flat setup with fill is +0.010 ns
  (the release: +0.008 ns) on the same ``scan_in[17]`` path, and the flat
  skew, insertion and tile figures equal the release's (0.628 ns skew with
  fill). The gate's enable path, now with two crossings of the feed band,
  is not among the worst paths.
- **Equivalence.** The changed netlist is proved equal to the RTL.

Not run on this trial: the function and project groups of sign-off, DRC
and LVS with the density rules, the extra decks and ``make eco-checks``
beyond timing with fill and equivalence.
