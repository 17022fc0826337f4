Run 010: top, setup on extracted wires, the reset paths, ports, and sign-off
============================================================================

Level: ``baffin_doa``, flow of commit 7187d65, 14 micro-rotations.

Stage reached: ``6_final`` and two full runs of ``signoff/baffin_doa.toml``
(23 minutes each at ``-j 8``). Verdict of the second: SIGNOFF FAIL, on the
tile's level and LVS inside the tile, with mutants and the run record open.
Timing, clocks, electrical, DRC, routing and antenna pass.

Setup. With the balanced tree the global route read +0.33 ns, but the
extracted layout missed by 1.11 ns: the collector's long paths to
``memory_write_data`` ran over buf_1 chains of 0.1 pF stages. The detailed
route stage now ends with the layout tool's repair on extracted wires. The first
sign-off then read the worst path 0.21 ns worse than the flow's own extraction
(-0.133 ns, 4 endpoints), since it times the slow corner on about 11% more RC,
so every setup repair now aims at 0.3 ns.

Recovery on ``rst_n``. The real path is the port, its buffer and the two
synchronizer flops, 0.14 ns in all. The input budget of 4.25 ns counts from the
registers' mean clock arrival, while ``set_max_delay 8.5 -ignore_clock_latency``
ignores the clock, so the check passes only while the mean stays under about
3.8 ns. The old tree's mean of 4.40 ns gave -0.746 ns; a mean of 3.94 ns gave
-0.009 ns. The target is now the time by which 97% of the registers have their
clock, not the latest group (3.28 ns against 3.6 to 3.75 ns). The same bound
covers the scan bypass mux, which placement had put 950 um from the port
(-0.177 ns once the repair aimed higher), so it is moved beside the
synchronizer before the placement repair.

Removal in scan shift. Once the synchronizer was clocked with the rest, the
first sign-off found ``rst_n`` to its reset pins 65 to 84 ps short at all three
corners. The synchronizer now hangs on a branch of its own, 0.3 ns ahead.

Ports. ``buffer_ports`` runs at placement and the port nets are held. A later
repair had hung both synchronizer flops straight on ``rst_n``.

::

    setup/func/slow_1p08V_125C pass 0.022873 ns, u_collector.g_tile[3].capture_slot[0] to ...g_entry[1].data_held[52]
    recovery/func/slow_1p08V_125C pass 0.3433 ns, rst_n to u_reset_synchronizer.stages[0]/RESET_B
    removal/shift/fast_1p32V_m40C pass 0.039378 ns, rst_n to u_reset_synchronizer.stages[0]/RESET_B
    port_skew/func/slow_1p08V_125C/clk pass 0.12228 ns (at most 0.5), mean 3.339
    port_buffers pass 0 ports meet logic with no buffer or pad between

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Record 04
     - First run
     - Final
   * - Setup WNS / TNS, func slow (ns)
     - -1.313 / -63.26
     - -0.133 / -0.234
     - +0.023 / 0
   * - Setup WNS, func typical / fast (ns)
     - +1.181 / +2.258
     - +1.674 / +2.568
     - +1.848 / +2.682
   * - Hold WNS, func slow / typical / fast (ns)
     - +0.187 / +0.080 / +0.013
     - +0.281 / +0.181 / +0.084
     - +0.304 / +0.189 / +0.098
   * - Recovery, func slow (ns)
     - -0.746
     - +0.098
     - +0.343
   * - Removal, shift, worst corner (ns)
     - +0.380
     - -0.084
     - +0.039
   * - Mean clock arrival / skew figure, slow (ns)
     - 4.40 / 2.72
     - 3.58 / 0.24
     - 3.34 / 0.85
   * - Port register skew, slow (ns, limit 0.5)
     - 1.39
     - 0.08
     - 0.12
   * - Electrical misses, ports without buffer
     - 21, 18
     - 0, 0
     - 0, 0
   * - Global route overflow (edges)
     - 842
     - 0
     - 0
   * - Router violations / DRC markers (main rules)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Cell area (um2) / utilisation
     - 519,973 / 54.8%
     - 502,547 / 54.5%
     - 493,582 / 54.4%

Not met or not checked:

- Setup at the slow corner passes by 23 ps only. The flow's report read
  +0.374 ns on the same layout, so sign-off was 0.35 ns worse here, more than
  the 0.21 ns seen before. A repair on sign-off's own parasitics would give a
  truer margin.
- The skew figure of 0.85 ns is over the specification's flat 0.7 ns. It
  comes from the synchronizer's 0.3 ns lead and from the collector entry
  groups that are later than the target. Sign-off's own clock checks pass.
- ``lvs`` (inside ``rot_tile``) and ``levels``: no run of the tile's own has
  judged its current GDS.
- ``mutants`` (83%, 85% needed) and ``record`` belong to the bench and to the
  recorded runs.
- Flat timing across the tile boundary, the extra DRC rules, the stricter
  antenna deck and metal density were not run.
