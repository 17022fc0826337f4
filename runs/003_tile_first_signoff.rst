Run 003: tile routed to GDS and its first whole sign-off
========================================================

Level: ``rot_tile``. Stage reached: GDS and sign-off (``make rot_tile-final
rot_tile-views rot_tile-signoff``), 14 micro-rotations, commit 72fa275 with
the crossing budget below.

The first whole sign-off of the routed tile failed ``slack`` at the crossing
input registers, in both directions:

.. code-block:: text

   setup func slow  -0.199 ns  53 endpoints  westward_in_data[14] -> u_west_data.q[14]
   hold  func fast  -0.046 ns  24 endpoints  westward_in_data[18] -> u_west_data.q[18]

The tile gave a crossing input only 1.7 ns after its pin (input delay 6.8 ns),
and the same input may change 0.3 ns before the mean clock arrival. Holding
that at the fast corner takes about 0.5 ns of delay cells, which are 2.6 times
slower at the slow corner, so about 1.3 ns against the 0.9 ns that setup left:
the two windows did not overlap, and no repair setting could close both. The
channel between two tiles is under 40 um and needs a fraction of the 5.1 ns it
was given, so the capturing tile now gets half the period after its pin (input
delay 4.25 ns) and the launching tile keeps its 1.7 ns (output delay 6.8 ns).
The sum still leaves the channel 2.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Before
     - After
   * - Setup slack, func slow (ns)
     - -0.199
     - +0.609
   * - Hold slack, fast (ns)
     - -0.046
     - +0.047
   * - Clock latency, slow (ns)
     - 1.60
     - 1.72
   * - Clock skew (ns)
     - 0.148
     - 0.168
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Cell area (um2), utilization
     - 446,996, 64%
     - 444,161, 63.6%

After the change every check of the tile passes but ``mutants`` (23 of 30
caught, 85% needed) and ``record`` (no row yet). Outline 790.08 x 884.52 um,
21,138 placed cells, 852 mm of wire on Metal1 to Metal4, static IR drop
0.06% with the grid fed over its Metal4 pins, 29.4 mW in the workload.

Six of the seven surviving mutants remove the reset of a pipeline valid or
control register (``u_prerotation.valid_q``, ``west_data_valid_q``,
``u_unit_c.valid_stage``, ``op_first_q``, ``op_source_q``,
``u_write_back.pending_q``). Each takes the reset value of the register in
front of it at the first clock edge of a reset, because the clock gates open
while reset is asserted, so no reset of the interface's length (four clocked
cycles) tells them apart. They stay listed as survivors. The seventh (address
bit 8 stuck at 1) and two control survivors got stronger cases (scattered
cells, alternating exponents).
