Run 028: where release 1.0 spends its power
===========================================

Level: both. ``make signoff`` on commit 393455e (the 1.0 design, constraints
and layout steps) from an empty ``build/``, with the per-cell power report
added to the power session, then ``make power-split`` on its three load runs.
The final layouts and every figure equal run 022's: SIGNOFF OPEN at both
levels on ``mutants`` (and ``levels`` at the top), flat timing 26 of 26,
standard-cell power 148.105, 47.769 and 9.073 mW, the hand-off Liberty
check 534 of 534 at both corners.

.. code-block:: text

   level  kind                                                         cells  workload mW   quarter mW      idle mW
   top    Clock trunk, taps and branch heads, ahead of the gates          53        0.854        0.854        0.854
   top    Clock delay chains ahead of the gates                          156        0.488        0.488        0.488
   top    Leaf trees and group buffers ahead of the gates                129        0.940        0.940        0.940
   top    Clock delay chains behind clock gates                          898        0.181        0.069        0.029
   top    Registers                                                     4810        3.885        1.948        1.193
   tiles  Clock tree ahead of the gates                                  304        3.446        3.446        3.446
   tiles  Clock tree behind clock gates                                 4472       29.266        9.593        0.002
   tiles  Registers                                                    17120       78.459       21.572        0.988
   all    Standard cells                                                          148.105       47.769        9.073

The whole table is in the specification's Power section. Three findings set
the plan for release 1.1:

- Idle power is 60% clock ahead of the gates: 3.45 mW in the tiles' trees and
  2.28 mW at the top. Each tile's tree ahead of its gates has 76 buffers, 16
  of them ``buf_16``, whose own switching is half of that tree's power. They
  balance 97 ungated control registers against the 24 gates.
- The receiver's 67 port registers take 0.80 mW in idle. Their clock gate is
  enabled by ``snapshot_ready`` alone, which is high in idle, so they load
  the port's changing data in every cycle. This is an RTL cause.
- The top's 960 delay buffers behind its gates cost 0.03 mW in idle and 0.18
  mW at full load. They matter for the cell count, not for power.

Reading the repair cells by cause gave the rest of the plan. In each tile,
629 of the 2,738 repair cells are a buffer tree on one tie-high net, which
holds the reset pins of the 3,618 registers that have no reset in the RTL;
846 more are the ``scan_en`` tree and 1,105 hang on ports. At the top, 768
buffer a tie-high net of 3,754 reset pins, and 1,248 tie cells hold the
SRAMs' unused pins one pin each.

Not checked here: the split counts the SRAMs' power apart and gives no
figure for them by kind.
