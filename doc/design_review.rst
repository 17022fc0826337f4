Baffin-DOA design review
========================

The design review of the plan, made before design work from the
requirements and the plan alone, worked concrete cases through it; a second
reading of both added cases 12 to 15. Each row gives the failing case, its
severity, the fix that is now in the specification or the interface, and the
test and the run that cover it. Run 022 is the release run: its sign-off
``bench`` check ran every testbench run named here, bit-exact against the
reference model, and its own checks ran the flat timing, floorplan and scan
shift named here. The figures in the failing cases assume 16 micro-rotations,
an engine latency of 42 cycles and D = 45.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A cell's next update waited for its whole wave (row 7 written, about
       364 cycles), so 8 or 16 cells in round robin ran at one update per 46
       or 24 cycles, although a row's read-to-write recurrence is about 50.
     - high
     - Two issues of one cell are G slots apart (G = 6 at D = 45), checked
       against the cells issued in the last G-1 slots.
     - Testbench runs ``spacing`` (6, 8 and 16 cells at 10 cycles per update,
       one cell at G slots, all bit-exact) and ``workload``; run 022.
   * - 2
     - The row tag came with the first residual, but the row's first factor
       read is due 4 cycles before its first operation (tile 1, row 1: tag at
       cycle 45, read due at 41).
     - high
     - The tag leads the first residual by 6 cycles at every crossing and from
       the snapshot feed.
     - Tile assertions on the tag phase and on the read-to-engine time; every
       bit-exact run, ``workload`` with a different cell in every slot;
       run 022.
   * - 3
     - The snapshot port had no packet boundary, so a cut or unknown packet put
       every later packet out of step, and cells 96 to 127 aliased into cells
       0, 24 and 25.
     - high
     - Packets are framed by ``snapshot_first`` and ``snapshot_last``; bad
       type, length, cell or exponent drops the packet through its last beat
       and counts it.
     - Testbench runs ``errors`` (cells 96, 102 and 127, bad lengths, readouts
       of cells 0, 24 and 25) and ``reset`` (reset after beat 2); run 022.
   * - 4
     - A readout of a never-updated or cleared cell returned raw memory words,
       random after power-up, and unused half-words were never written.
     - high
     - The readout carries the cell's initialized bit and the collector writes
       zero words for a cell without a factor; tiles write zero into the unused
       half of a row's last word.
     - Testbench runs ``errors`` (never updated, cleared), ``readouts`` (burst
       over all 96 cells), ``cells`` (one parity of cells updated, all 96
       read) and ``reset`` (cells updated before a reset); the sign-off
       command's gate-level runs, which start from random memory contents;
       run 022.
   * - 5
     - The noise estimate was read as each diagonal arrived, up to 320 cycles
       after issue, so a later noise write changed an earlier readout's count.
     - medium
     - The noise estimate is latched into the readout's packet slot at issue.
     - Testbench run ``errors``: readout then noise write (old count), and the
       reverse order (new count); run 022.
   * - 6
     - With one readout wave in flight, in-order issue stalled every update:
       96 readouts at frame end cost 31,700 cycles.
     - medium
     - Readouts are pipelined into 12 packet slots, at most one every R = 5
       slots.
     - Testbench run ``readouts`` (interleaved stream and a burst of 96);
       run 022.
   * - 7
     - Each tile tap drove its SRAM and feed band directly at 2.3 to 2.7 ns
       while tile flops sat at 4.4 ns: 2.1 ns of skew and a hold miss of
       1.5 ns on the capture-to-tile path.
     - high
     - Every top sink hangs on a branch delayed to match the tile's internal
       insertion, and each SRAM leads its registers by 0.2 to 0.3 ns.
     - Flat timing (``make flat-timing``) at slow and fast over all flops and
       the six SRAM clock pins, run 022: insertion 2.96 to 3.93 ns, flat skew
       0.61 ns, neighbouring tiles within 0.09 ns, hold met on the feed paths
       and the memory inputs (runs 013, 016 and 020 for the changes).
   * - 8
     - The insertion split of 2.3 + 2.1 ns becomes 4.62 ns with the 5% late
       derate, over the 4.6 ns limit.
     - medium
     - Budgets are arrivals before derate: trunk 2.1 ns, tile 2.0 ns
       (4.31 ns derated).
     - The tile's clock latency from its own sign-off (1.72 ns) and the flat
       latest arrival, 3.93 ns with the late derate; run 022.
   * - 9
     - The residual crossing had no hold budget; at the fast corner its
       flop-to-flop slack went negative with 0.15 ns of skew.
     - medium
     - The tile's constraints give the crossing and factor inputs a minimum
       input delay 0.3 ns before the mean arrival, so the tile adds the hold
       delay behind them.
     - The tile's functional constraints; flat hold over all 348 crossing
       bits, worst +0.429 ns at the fast corner; run 022.
   * - 10
     - Four tiles of 830 um and three channels of 40 um left 8.5 um west of
       tile 0 for the 53-wire snapshot feed.
     - high
     - Tiles are about 790 um wide and strips of at least 40 um stay at both
       ends of the row.
     - The top's floorplan check (``make baffin_doa-check``) in CI and in
       run 022: channels of 39.84 um and end strips of 302.40 and 302.88 um.
   * - 11
     - In scan shift the SRAMs' select, write and address pins follow scan
       data, so each macro is written at random.
     - medium
     - The memory wrappers hold ``A_MEN`` low while ``test_mode`` is 1.
     - Assertion in each memory wrapper; the scan shift simulation
       (``make baffin_doa-scan-shift``) checks ``A_MEN`` on all six SRAMs in
       every shift edge of all 20 chains; run 022.
   * - 12
     - Q1.15 samples widened with 15 fraction bits leave a CORDIC range of 16.
       At k = 10 and full scale the diagonal grows to 32 and unit B's raw
       output (1.647 times that) wraps near update 50, before write-back can
       saturate.
     - high
     - CORDIC words carry 13 fraction bits (range 64, against 52.7 needed);
       the model raises an error on any wrap in strict mode.
     - Testbench run ``arithmetic`` (k = 10 over 300 full-scale correlated
       updates); model tests of the strict check; run 022.
   * - 13
     - A weak source (100 input LSBs) at k = 10 stops updating its
       off-diagonal near 10 stored LSBs, because each step rounds to zero, and
       then looks like several sources.
     - medium
     - A per-cell input shift (0 to 7) scales a weak cell's samples into the
       whole word; writing it clears the cell, the noise comparison scales with
       it and the readout header returns it.
     - Testbench run ``errors`` (input shift 3 with small samples); model
       tests; run 022.
   * - 14
     - With one-word skids, readouts issued at slots 0, 9, 18, 27 and 32 (all
       legal at R = 5) deliver nine words in five cycles, and a factor word
       is overwritten.
     - high
     - Each tile feeds the collector through a four-word queue, and buffer
       writes go ahead of host reads.
     - Testbench run ``readouts`` (that exact issue pattern); run 022.
   * - 15
     - After a reset between packets, the receiver's rule of dropping through
       the next last beat discarded the first complete packet, such as a
       configuration write.
     - high
     - ``snapshot_first`` marks each header; after reset the receiver drops
       only until a beat with it.
     - Testbench runs ``first_after_reset`` and ``reset``; run 022.

Release 1.3: the counter mode
-----------------------------

The change's own review was held before the RTL patch, from the
requirements and the change's plan alone. Rows 16 to 20 come from the plan's
review and rows 21 to 28 from that reading. The testbench cases named here
are those of the change's testbench patch, which run after four of the 1.2
runs (``+counter=1`` to ``+counter=4``). Run 038 holds the development runs
of the change and run 039 the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - #
     - Finding
     - Fix
     - Covered by
   * - 16
     - The mode shows only where an increment's operand is 65535, so a test
       that never reaches it cannot tell the modes apart.
     - Every ordering case reaches 65535 (65534 for the double drop) by
       one-beat drops after reset and ends with a drop and a readout.
     - All eleven counter cases; six of them fail on the 1.2 RTL (run 038).
   * - 17
     - An enable built from the port's valid and ready would load the mode
       one cycle early, on a beat that the framing may still drop.
     - The gate's enable is the receiver's own framed-header term (net
       ``_01673_``) with the good register-0 decode.
     - Equivalence of the changed netlist with the patched RTL; the case
       "writes that keep mode 0"; hand mutants without ``beat_first`` and
       without ``beat_valid`` (run 038).
   * - 18
     - The spare gate's test enable and both paths into the new flop can break
       scan or hold.
     - The test enable is on the receiver's ``test_mode`` net. The scan
       output takes a spare buffer, since the flop is clocked 0.33 ns ahead
       of the next flop in its chain.
     - Sign-off hold in both modes, +0.064 ns func and +0.054 ns shift at
       the fast corner; scan shift through the lengthened chain 19.
   * - 19
     - Both saturation terms lie in series on the double-drop path, so each
       must take the mode.
     - The shared all-ones term of bits 15 to 1 (``net1662``) is masked by
       the mode before both terms.
     - The four double-drop cases; the hand mutants that drop the mode from
       either term (run 038); equivalence.
   * - 20
     - A count is exact only while fewer than 65,536 drops fall between two
       readouts.
     - The interface gives the bound and the 32,768-cycle readout interval.
     - Interface, Counter mode.
   * - 21
     - The enable could load the mode on a register-0 write whose k is
       refused or that is not one beat long.
     - The enable includes the receiver's good-header term, which holds both
       checks.
     - The case "writes that keep mode 0" (k of 11 and 3, a two-beat write,
       each with bit 16 set); equivalence.
   * - 22
     - The mode flop sits behind a gate that opens only for a mode write, so
       only its asynchronous reset clears it.
     - The flop's reset pin is on the receiver's reset net ``net5335``. Note
       that a simulation starting in reset with no falling edge of
       ``rst_n`` leaves it at its start value, unlike the receiver's other
       gated flops, whose gates also open during reset.
     - The case "reset in mode 1"; the four-state reset simulation of the
       changed netlist (run 038 and run 039).
   * - 23
     - The gate loads a leaf of the clock tree that cannot be resized, and
       the new flop could become the earliest or latest sink.
     - The gate hangs on the logic branch's leaf of the receiver's beat gate,
       which had one load.
     - Flat timing: insertion 2.77 to 3.68 ns slow, skew 0.573 ns, as in
       1.2.
   * - 24
     - Synthesis may have left no single net for the saturation or the
       counter's top bit.
     - It had made bits 15 of the counter and of the readout's count
       sticky, since neither falls while the counter saturates. Both take the
       mode through spare cells.
     - The equivalence check, which found both (run 038), and the sign-off's
       ``equiv`` and ``rtl`` checks on the changed netlist.
   * - 25
     - The lengthened chain changes the scan description that test patterns
       are made from, and the new cells add faults.
     - The chain report of the change lists chain 19 at 1,203 flops.
     - Scan shift of all 20 chains; no test patterns are generated in this
       project, so fault coverage of the new cells was not measured.
   * - 26
     - The host cannot read the mode back, and a reset returns it to 0
       without notice.
     - The interface tells the host to write register 0 again after every
       reset.
     - Interface, Counter mode; the case "reset in mode 1".
   * - 27
     - A difference taken across a mode write may include counts lost to
       saturation under mode 0.
     - The interface names the first header after the write as the first
       base.
     - Interface, Counter mode; the case "mode write in traffic".
   * - 28
     - A patch that could only set the mode would pass cases that never write
       it back to 0.
     - None needed in the design.
     - The double drop at 65535 in mode 0 sets mode 1 and then writes mode 0
       with every other value bit set.

Release 2.0: the 125 MHz grade
------------------------------

Release 2.0 implements release 1.3's function again at both levels at
8.0 ns (125 MHz), in release 1.2's outline, with the counter mode now in the
RTL of the receiver. Rows 29 to 39 come from a reading of the 2.0 plan before
either level was built again, so the last column names the check or run that
covers each row, and no result of 2.0 is given here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Described as "the change's twelve", the runs could be read as the
       counter-mode cases alone. No run would then send a snapshot, print
       ``cycles_per_update`` or give the power check its activity, and most
       of the tile's mutants would survive.
     - high
     - The twelve runs are release 1.2's, and four of them also run the
       counter-mode cases (``+counter=1`` to ``+counter=4``).
     - The sign-off bench on the 2.0 RTL, which must list all twelve runs and
       print ``cycles_per_update`` 10; the mutant runs, at least 24 of 30 in
       the tile and 25 of 30 at the top.
   * - 30
     - Synthesized again at 8.0 ns with upsizing, the tile would no longer
       fit its 790.08 x 884.52 um outline at 58%. A netlist 3% or 5% larger
       sits at 59.7% or 60.9%.
     - medium
     - The tile needs no extra speed (+0.363 ns of setup slack at 8.0 ns
       before any work), so it stays at 58%. Upsizing goes into the top,
       which started at 52%.
     - The floorplan check, which must report the 2.0 tile at 58% in the 1.2
       outline.
   * - 31
     - The locked period is the longest allowed (8.5 ns), and the top sees
       the tile only as a timing abstract, so a level left at 8.5 ns would
       get the same verdict as one closed at 8.0 ns.
     - medium
     - Each level's sign-off configuration carries a goal of ``period_ns``
       at most 8.0, and flat timing runs at 8.0 ns.
     - The goal in both levels' sign-off reports; the period in the flat
       timing report.
   * - 32
     - A register stage added to close a path brings new mutation sites. A
       mutant that survives there would need a better test, while the locked
       test files may not change.
     - medium
     - Locked test files never change. A test may be added only as a new case
       file and a new run, and only for a mutant that survives in new logic.
     - The mutant runs on the 2.0 RTL; any added case is named in their run
       record.
   * - 33
     - The interface gave the readout interval for an exact count as 32,768
       cycles, from a bound of two drops a cycle. That is 278 us at 8.5 ns
       but 262 us at 8.0 ns, so a host timer set in microseconds for release
       1.3 would overrun it on 2.0, and the bound is loose, since every drop
       holds at least one taken beat.
     - low
     - The interface derives the interval from the bound on drops per taken
       beat (65,536 cycles between two request beats) and gives it in
       microseconds for each grade: 557 us at 8.5 ns and 524 us at 8.0 ns.
     - Interface, Counter mode.
   * - 34
     - Port budgets scaled with the period, as the tile's crossing budgets
       are, would shrink the time left to the SoC's neighbours, whose delays
       do not change with our clock.
     - medium
     - The port budgets stay in ns, counted from the mean clock arrival:
       3.4 ns on the snapshot port and 4.25 ns on the result port and every
       other functional port. The block's own share of each port path falls
       by 0.5 ns.
     - The top's functional constraints, compared with release 1.3's port
       budgets; the port paths in the top's sign-off report at 8.0 ns.
   * - 35
     - The SoC's floorplan was made with release 1.2's top. A top placed and
       routed again could move a pin, change its layer, or move a supply
       strap or an SRAM, and still pass every check of its own.
     - high
     - The 2.0 top keeps release 1.2's outline (3916.08 x 1958.04 um), port
       positions, supply straps and SRAM placement.
     - The comparison of the 2.0 top's abstract (outline, pin names, layers
       and positions) with release 1.3's, which must be seen to fail on a
       moved pin.
   * - 36
     - The same energy per update costs 8.5/8.0 times the power at
       125 MHz, so release 1.3's figures cannot serve as the grade's limits,
       and a power check left at 8.5 ns would report 117.6 MHz figures and
       pass.
     - medium
     - The limits are release 1.3's power (138.318, 43.024 and 6.782 mW,
       run 039) times 8.5/8.0, which is 147.0, 45.7 and 7.21 mW, with up to
       3% more energy per update: 151.4, 47.1 and 7.42 mW at full load,
       quarter load and idle. The power runs are simulated at 8.0 ns.
     - The power check of the release run, with the simulated period in its
       report.
   * - 37
     - The bench has twelve runs at most, and all twelve are in use, so a
       case file added for a survivor (row 32) has no run of its own. Every
       added case also counts against the 40 s that all runs may take
       together (26.0 s in run 039).
     - medium
     - The new run of an added case file is a group of cases behind one of
       the twelve runs, started from its own reset after that run's other
       cases have been checked, as the counter-mode cases are.
     - The sign-off bench's list of runs and its total simulation time in
       the run record of any added case.
   * - 38
     - Release 1.3's connection patch was written for release 1.2's routed
       top. Applied to a 2.0 top, whose RTL already holds the mode, it would
       wire a second mode flop from spare cells or cut nets that no longer
       exist.
     - medium
     - A patch names the digest of the routed layout it was written for, and
       the change stage refuses any other. Release 1.3 is built only from its
       tag (v1.3), and the 2.0 sign-off applies no patch.
     - The change stage's base check on the 2.0 top, which must take a patch
       written for that layout and refuse release 1.3's.
   * - 39
     - The mode flop's gate (``u_mode_gate``) takes its enable through the
       whole header decode, against the rule of at most two gates between a
       register and a clock gate's enable, and at 8.0 ns that path loses
       0.5 ns like every other.
     - medium
     - The specification names the mode gate as outside the two-gate rule,
       and its enable is timed against the gate's setup at 8.0 ns like any
       other path.
     - The setup check at ``u_receiver.u_mode_gate`` in the top's sign-off at
       the slow corner.
   * - 40
     - The mode flop's gate opened only for a mode write (row 22), so a
       simulation that starts in reset with no falling edge of ``rst_n`` left
       the mode at its start value, unlike the receiver's other gated flops.
     - low
     - Now that the mode is ordinary RTL, its gate's enable takes the
       receiver's reset term as the other gates do (``mode_load |
       resetting``), so the reset also acts at clock edges.
     - The twelve runs and the lock check on the RTL; the four-state reset
       simulation and equivalence on the 2.0 top's netlist.

Release 2.1: filled layouts
---------------------------

Release 2.1 is release 2.0 with fill, so that the kit's density rules pass on
the top's complete GDS. Rows 41 to 44 are the plan's four findings on the
fill, and rows 45 to 49 come from our own reading of the fill stage, its
first trials and the metal-only trial on 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - Fill drawn up to a level's outline cannot see the wires of the level
       above, which route to the outline at the least spacing: a top Metal2
       wire 0.21 um outside a tile's edge would sit 0.21 um from the tile's
       fill, against 0.42 um (MFil.c), and a chip's TopMetal1 wire beside the
       block would break TM1Fil.c (3 um) the same way.
     - high
     - Each level's fill stays back from its own outline by 0.42 um on Metal1
       to Metal5, 3.0 um on the top metals and 1.1 um on Activ and GatPoly.
       The integration notes state the block's setback.
     - The top's main DRC on the complete filled GDS with 0 markers, and
       ``make fill-check``: the setback on both levels' GDS, which fails on
       one fill shape moved to the tile's edge.
   * - 42
     - The plan's Activ figures were taken over the cells' drawn extent, not
       their boundary, and its conclusion that empty rows and decaps were
       both needed did not follow from them.
     - medium
     - Each layer's density was measured on release 2.0's GDS at both levels,
       globally and in every window, maxima included, and split by what
       gives it, before the fill was sized (specification, Fill).
     - Run 044, then the density rules in the top's sign-off on its complete
       GDS.
   * - 43
     - Decaps in every free row would be about 370,000 cells and 0.29 mW of
       leakage, so idle power would rise from 7.537 to about 7.83 mW.
     - medium
     - The Activ comes from fill shapes in rows left without cells, which
       leak nothing. No decap cell is placed. Standard-cell power at each
       load may be at most 1% over release 2.0's figures (148.8, 46.4 and
       7.61 mW).
     - ``make power-ratios`` on the filled layouts, with both the grade's
       limits and the 1% ceilings.
   * - 44
     - A later metal-only change could alter the Activ fill (another script
       version, another keep-out) and still pass sign-off's frozen check,
       which compares cells and places, and DRC, which accepts any fill.
     - low
     - The change stage copies the Activ and GatPoly fill from the release's
       GDS and draws only the metal fill again. ``verify/eco/compare_base_layers.py``
       compares every layer below Metal1, fill included, between a changed
       GDS and the release's, which the patch names by its digest.
     - The comparison in the metal-only trial on 2.1 (run 046), and its test
       failing on one Activ fill shape moved by 1 um.
   * - 45
     - The tile's abstract leaves a lane from the edge to each signal pin,
       and a top wire in a lane may run at its edge, the obstruction's edge,
       at the least spacing. Fill drawn up to that edge would sit 0.21 um
       from the top's wire.
     - high
     - The tile's fill stays inside the abstract's obstructions shrunk by the
       same 0.42 um setback.
     - The top's main DRC on the complete filled GDS with 0 markers (MFil.c
       between the levels).
   * - 46
     - Sign-off extracts the layout database, which holds no fill, so every
       sign-off slack is timed without it, and the top's Metal5 fill over a
       tile's Metal4 is in neither level's extraction.
     - high
     - Fill keeps 1.0 um from signal wires and 2.0 um from clock nets on
       their own layer, and 1.0 um clear of clock wires on every other layer
       (3.0 um on the top metals), the tiles' clock wires included under the
       top's Metal5. ``make fill-timing`` extracts each level with its fill as
       grounded metal, the tile with the top's Metal5 fill above it too, and
       times the tile and the flat design with it. With the clearance on the
       next layers only, the flat skew came to 0.726 ns against 0.7 (run 045).
     - ``make fill-timing`` (runs 045 and 047), which fails on any negative
       slack or a clock figure over its limit.
   * - 47
     - At 1.0 um from signal wires the tile's Metal2 reached only 16% and its
       Metal3 18%, because via landings leave few gaps that wide, and a window
       mostly over a tile must hold 25%.
     - medium
     - The tile's Metal2 and Metal3 fill follows the open area and comes to
       0.6 um of signal wires.
     - The tile's own densities from the kit's rules (``make rot_tile-density``)
       and the top's windows in its sign-off's density rules.
   * - 48
     - The kit's extra rules check the fill's own width and space (MFil.a1
       1.0 um, MFil.b 0.42 um), which the main rules do not. Fill that
       follows the open area left necks and corners below both in the first
       tile trial (347 and 110 markers on Metal2).
     - medium
     - The stage leaves out every fill shape that breaks a width or space
       rule among the fill shapes, and reports how many.
     - The tile's sign-off DRC, which runs the extra rules, and the top's
       extra-rules run on its complete GDS (run 048).
   * - 49
     - A metal-only change that clocks a spare flop through its group's gate
       below a leaf puts that flop later than any other, and the fill adds to
       the clock's delay. The 2.1 trial read 0.684 ns of flat skew without
       fill and 0.705 ns with it, against 0.7 ns.
     - medium
     - A change is timed with its fill too (``make eco-fill-timing``, among
       the change's checks), and a change that clocks a spare flop must keep
       the skew with fill, for example by taking a leaf with less insertion.
     - Run 046, where the trial fails that check and is not released; run
       050, where the same trial with its gate on a leaf whose loads arrive
       0.077 ns earlier passes it (flat skew 0.683 ns with fill, the
       release's).

Release 2.2: the tiles' clocks stopped in idle
----------------------------------------------

Release 2.2 is release 2.1 with a clock gate in front of each tile's ``clk``
pin, so that the tiles' clocks stop while no work is in flight. Rows 50 to 54
are the plan's five findings on the gates, and rows 55 to 57 come from our
own reading of the gates' RTL, layout and checks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 50
     - A countdown reloaded at each issue opens the gates too late. The issue
       is combinational in a slot's last cycle, tile 0 captures the tag at
       the edge after the feed's, and the scheduler's register, the enable
       register and the gate's latch put three edges between a decision and
       the first gated edge, so the first wave after an idle would be lost.
       The queue's head is no earlier, since ``head_valid`` can rise in the
       issue cycle.
     - high
     - The gates open from the receiver's allocation of a snapshot's or
       readout's tag and stay open while one is queued. Each issue reloads
       only the drain. The specification derives the lead from the receiver
       and the queue (Tiles' clock gates, Lead).
     - The comparison of every output port and unit clock enable with
       release 2.1 on the twelve runs (``make tile-clock-compare``), seen to
       fail with the lead one slot short, and the bound check's assertion
       that no tile input valid is active while its clock is stopped.
   * - 51
     - The gate's delay added to each tile's branch would move the top's
       common target and every register group later, and take the
       ``rst_n`` recovery path, the top's worst setup at +0.288 ns, to zero
       or below, since the 8.5 ns bound ignores clock latency.
     - high
     - The gate and its buffer take the place of trunk delay: the trunk gave
       up a root buffer and both tap buffers, so each tile's ``clk`` pin
       keeps release 2.1's arrival, the common target stays 2.1's 3.300 ns,
       the reset synchronizer's branch starts where 2.1's did, and the clock
       stage pads ahead of a gate whose pin comes out early.
     - Each tile pin's arrival, the mean arrival and the ``rst_n`` recovery
       slack recorded against release 2.1's, and the flat skew with fill.
   * - 52
     - The tile's frame-phase check counts every edge of the tile's clock in
       ``phase_q``, which synthesis keeps. A stop that is not a multiple of
       10 edges makes it fire on every later tag.
     - medium
     - The gates change only at one slot phase: the scheduler registers its
       decision only in a slot's cycle 8, so every run of the tiles' clock
       starts with the edge that ends a cycle 0 and every stop removes whole
       slots. No tile file changes.
     - The twelve runs with the tiles' assertions on, and the tile's DEF and
       GDS digests equal to release 2.1's.
   * - 53
     - The kit's clock gate comes only in size 1, and its edge reaches the
       0.2 ns transition limit at about 30 fF, while the tile was signed off
       with a ``buf_4`` driving ``clk``.
     - medium
     - A ``buf_4`` beside each tile's ``clk`` pin drives it from the gate.
     - The clock transition check at sign-off, and the tile pin arrivals of
       row 51.
   * - 54
     - A check that names the tiles' unit clock enables cannot run on the
       netlists, and one that is left out of the bench is never read by the
       mutants, so a mutant that only holds a gate open changes no port and
       survives.
     - medium
     - The bound check (``tb/tile_clock_check.sv``) names only the tiles'
       ``clk``, input valid and tag valid pins, the gates' pins and the
       block's ports, and checks the enable slot by slot against the
       specification's rule. The unit clock enables go into the comparison
       with release 2.1. Listed with the bench's files, the check stopped
       the sign-off command's netlist runs, mutants, power and IR drop,
       because the command flattens both netlists and the mutants' RTL, and
       its design check refuses the bind (run 051). It therefore runs in our
       own targets on the RTL and both netlists, and against 15 faulty
       copies of the gates' logic, a 'tool:' row of ``signoff/pending``.
     - ``make tile-clock-check``, ``make tile-clock-check-netlists`` and
       ``make tile-clock-check-faults``, the check seen to fail with a gate's
       enable held high, and the top's mutants without it.
   * - 55
     - The enable registers are set by the reset, and synthesis builds a set
       register from a reset register and an inverter, so the register's
       output is not the gate's enable and its name is lost in the netlists.
     - low
     - The gates are the kit's cell instantiated in the top, whose pins keep
       their names in the RTL and in both netlists, and the bound check
       reads the gate's ``GATE`` pin.
     - The bound check running on the synthesized and the routed netlists at
       sign-off.
   * - 56
     - The drain rests on the last edge at which a tile register changes
       after an issue, which the tile's documents give only row by row.
     - medium
     - Every signal of the four tiles was traced in release 2.1's RTL on
       the idle, first-after-reset and spacing tests for MICRO_ROTATIONS 14,
       16 and 18. The last register change comes 8 x ROW_DELAY + 5 edges
       after the issue, and the last row's sequence clock gate closes before
       the next edge. A tile's reset needs one edge after its release.
     - Run 051, and the comparison failing with the drain one slot short.
   * - 57
     - The trunk's delay at the clock stage does not carry over to the routed
       pins: with three root buffers the pins matched release 2.1's estimate
       but routed up to 0.09 ns early, once the reset branch had a buffer of
       its own, and with four root buffers and two half buffers the root's
       last edge reached 0.202 ns.
     - medium
     - Four root buffers, three half buffers and none at the taps, whose
       edges stay within release 2.1's 0.179 ns, with the pins compared
       routed, not at the clock stage.
     - Run 051 (layouts A to C), run 052's clock report, and the clock
       transition check at sign-off.

Release 2.3: the design's checks in scan test
---------------------------------------------

Release 2.3 is release 2.2 with the RTL's functional assertions off in scan
test. Synthesis removes what changed, so its netlists and layouts are 2.2's.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - Scan test entered with a snapshot and a readout in flight stops a
       simulation of the RTL on the design's own assertions, such as
       ``tile_sequencer``'s "write-back during a readout", within 4 to 45
       edges. Test mode opens every clock gate, so registers load at every
       edge, and only the reset guarded the assertions.
     - low
     - Every functional assertion of both levels is off while ``test_mode``
       is 1 and until the next reset, by a flag that ``test_mode`` sets and
       the reset clears. Only the assertions read it, so synthesis removes
       it. The memories' test-mode check stays on.
     - ``make scan-entry`` and its self-test on release 2.2's RTL, the scan
       bench as the top's extra bench at sign-off, and ``make
       netlist-compare`` (run 055).
