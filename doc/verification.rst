Baffin-DOA verification
=======================

Baffin-DOA is checked against a bit-exact reference model of the whole block
(``model/baffin_model.py``). The model takes snapshot-port beats in arrival
order and gives the result beats, with no notion of time, so the testbench
checks every result bit and also the timing rules that the model leaves out.
The model's own tests (``tests/test_model.py``) hold it to the mathematics:
R^H R matches the exponentially weighted covariance within a bound derived from
the word lengths, and every drop rule, ordering rule and readout field of the
interface has a test.

Testbench
---------

``tb/baffin_doa_tb.sv`` was written from the interface and the specification
alone. It reads generated cases from ``tests/cases/`` and compares every result
beat. A protocol checker runs in every test: ``snapshot_ready`` and
``result_valid`` are low in reset, no control output is unknown after reset, a
waiting result beat never changes, and result packets are 21 beats long.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``workload``
     - 48 cells at full rate; measures ``cycles_per_update`` over 500
       snapshots in steady state (10.0)
   * - ``quarter``, ``idle``
     - The activity of quarter load and idle for power
   * - ``spacing``
     - 6, 8 and 16 cells at 10 cycles per update; one cell at G = 6 slots
   * - ``readouts``
     - Readouts interleaved with a 40-cell stream, a burst over all 96
       cells, and the irregular issue pattern of review case 14
   * - ``cells``
     - Cells of one parity updated, all 96 read, then the other parity: a
       wrong bit in any cell number shows
   * - ``errors``
     - Every drop rule, readouts of empty and cleared cells, the input shift,
       the noise latch in both orders, a new exponent before every snapshot
   * - ``arithmetic``
     - Zero and full-scale inputs in all four quadrants, k = 4 and k = 10 over
       hundreds of updates, saturation at write-back
   * - ``reset`` (twice, once from a random start)
     - Reset alone during a wave, after beat 2 of a snapshot and halfway
       through a result packet, at the minimum length, then a full case
   * - ``backpressure``
     - The result port stalled until all 12 packet slots fill and the input
       queue backs up; nothing lost
   * - ``first_after_reset``
     - A configuration write offered in the first cycle after reset takes
       effect

Four of the twelve runs also carry the counter-mode cases (``+counter=1`` to
``+counter=4``). The sign-off command allows twelve runs, so each group of
cases starts from its own reset once its run's other cases have finished and
been checked, and those cases keep release 1.2's cycle counts. Every ordering
case reaches a counter of 65535 by 65,535 one-beat drops after reset (65534
for the double drop) and ends with a readout whose whole header is compared,
dropped count included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Counter-mode cases
   * - ``idle +counter=1``
     - Mode 0 after 65,537 drops reads 65535. Mode 1 after 65,539 drops reads
       3.
   * - ``errors +counter=2``
     - A mode write in traffic applies from the next drop. Register-0 writes
       with bit 16 set and k of 11 or 3, or two beats long, and writes of
       registers 1 to 3 with bit 16 set leave mode 0. A mode write that cuts
       a snapshot counts the cut packet in mode 0.
   * - ``backpressure +counter=3``
     - Two drops in one cycle at 65534 and 65535 in both modes (65535, 0,
       65535 and 1); the mode-0 case first sets mode 1 and writes it back to
       0 with every other value bit set.
   * - ``first_after_reset +counter=4``
     - A mode write as the first beat after reset loads. ``rst_n`` alone in
       mode 1, with a header offered in the first cycle after reset, returns
       the mode to 0 (65,536 drops then read 65535).

On release 1.2's RTL, which has no counter mode, the six cases whose count
needs mode 1 fail, reporting 65535, and the five others pass. Fifteen
hand-made mutants of the mode's RTL lines were each caught by at least one
case (run 038).

The model's counter mode has its own tests (``tests/test_counter_mode.py``).
They run the same eleven cases on the model and compare it with release
1.2's model, which the tests build by taking release 1.3's patch of the model
(``eco/counter_mode/model.patch``) out of it. The six cases that need mode 1
must give other counts on release 1.2's model, and in mode 0 both models must
give the same results and the same count on random streams and on two of the
generated case files. With the mode in the model, every case file is
generated as in release 1.2.

The RTL carries its own assertions: each factor word reaches the engine
within four edges of its read, every row tag arrives at its frame phase,
reads and writes never collide, a readout never writes, the feed's tag and
samples keep their cycles, the spacing rule holds at issue, and no memory is
selected while ``test_mode`` is 1. The functional ones are off while
``test_mode`` is 1 and until the next reset after it, since test mode opens
every clock gate and the interface leaves the functional state free there.
Each module keeps a flag for it that ``test_mode`` sets and the reset clears.
Only assertions read the flag, so synthesis removes it.

A bench of its own, ``tb/baffin_doa_scan_tb.sv``, enters scan test with work
in flight. Each of its 24 rounds sends a configuration, a snapshot of cell 5
and its readout, and enters scan test after a wait (16 bands of 15 to 353
cycles, four short waits and four with the packet complete). It shifts with
random ``scan_in`` on the 40 ns clock, leaves scan test, idles up to 48
cycles and resets. It then reads cell 5 empty, updates it twice and reads it
again. Every result beat is compared with the model's
(``model/generate_scan_cases.py`` writes ``tests/scan_cases/``). Beats of a
packet cut by scan test are checked up to the scan entry, and nothing is
judged from there to the reset. The sign-off command runs it as an extra
bench of the top, and ``make scan-entry`` runs it four-state and in the
Verilator build.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all runs (above
98% at both levels in the release run) and draws 30 mutants a level. The
testbench catches 25 of 30 at the top and 24 of 30 at the tile, against 26
needed; in control logic it catches 20 and 18 of 20. The tile level draws its
own mutants in the tile's RTL and runs them through the same testbench, and
through the tile's own bench (``tb/rot_tile_tb.sv``, an extra bench, which a
``--release`` run does not count; it caught none of the survivors). The
scan bench is the top's extra bench in the same way, and caught none of the
top's survivors either (run 055).

Three attempts at better tests caught no more (run 017): the bench of the
tile alone at its own ports, every top output checked in every cycle where
the interface fixes its value with noise on the idle snapshot port, and
twenty minimum-length resets in each reset run, one at each phase of the
10-cycle slot, from random start states. Each new check was seen to fail on
a broken copy of the design. What the command's proof gave for each of the
thirteen survivors (``mutants/proofs`` of the sign-off run), and why no input
within the interface shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Survivor
     - Proof
     - Limit
   * - Tile 11, 21, 23: no reset on ``u_prerotation.valid_q``,
       ``op_source_q``, ``u_write_back.pending_q``
     - undecided within 8 frames (11, 21); a difference from a start with
       reset free (23 at frame 49)
     - each loads at every edge from registers that are reset, and the unit
       gates open during reset, so the first clocked edge of a reset clears it
   * - Tile 16: no reset on ``op_first_q``
     - undecided within 8 frames
     - a reset leaves it as it was, since it holds its value until an
       operation starts, but every operation loads it from the row's tag in
       its first cycle, and only operations read it
   * - Tile 6: no reset on ``u_unit_c.valid_stage``
     - a difference from a start with reset free, at frame 27
     - a shift register of 14 stages that takes one value an edge, and a
       4-cycle ``rst_n`` gives the tiles at most about 6 edges with the
       synchronized reset low, so stages 7 to 14 keep their values. Unit C's
       valid bits only open its own stage gates and feed an assertion, and
       its data leaves through the compensation that unit B's valid loads,
       so no output changes
   * - Tile 8: no reset on ``west_data_valid_q``
     - a difference at frame 1, with ``westward_in_data_valid`` high while
       ``rst_n`` is low
     - every tile shares one reset, so its neighbour drives the input low
       during reset
   * - Tile 98 and 109 (control): unit A's gate counter, ``factor_word``
       loaded without an access
     - differences at frames 27 and 4
     - 109 changes a value only in cycles the interface leaves free; 98
       changes the gate's timing and no checked output in any run
   * - Top 17, 18: no reset on ``u_tile1.u_operand.unpacked_valid_q`` and
       ``u_tile3.u_prerotation.valid_q``
     - no answer within the time limit
     - as tile 11
   * - Top 10: a clock gate's test enable inverted
     - a difference (combinational check)
     - in functional mode the gate then stays open: power only
   * - Top 16: tile 2's eastward data valid stuck at 1
     - no answer within the time limit
     - tile 3 takes its element timing from the row tag, so the valid only
       opens its input register's gate
   * - Top 27: the collector's round-robin turn not advanced
     - no answer within the time limit
     - at the readout spacing of R = 5 a tile delivers at most one word every
       other cycle, so no queue of four words fills either way

The bar stays missed, and both ``mutants`` rows stay in ``signoff/pending``
with these figures. The design is not signed off for that reason.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Check
   * - ``make rot_tile-equivalence``
     - The tile's placed netlists against the RTL (scan held off)
   * - ``make baffin_doa-equivalence``
     - The top's synthesized netlist against the RTL, tiles as black boxes
   * - ``make rot_tile-scan-shift``, ``baffin_doa-scan-shift``
     - A pattern through every chain of the stitched netlists; every SRAM's
       ``A_MEN`` low in every shift cycle
   * - ``make four-state``
     - The RTL top and the tile's netlist from X: no control output unknown
       after reset
   * - ``make clock-gating``
     - Share of flops behind a clock gate, at least 90% at each level, and
       the flat share with the tiles' ``clk`` gates counted
   * - ``make power-ratios``
     - Standard-cell power of the workload, quarter and idle runs on the
       final netlists; idle at most 15% and quarter at most 40% of full load.
       Parasitics are required as in flat timing
   * - ``make flat-timing``
     - Both levels' final netlists with each copy's parasitics, at slow and
       fast: setup, hold, insertion, flat skew and the skew between
       neighbouring tiles. Every driver with a load must have parasitics;
       only the unused spare cells' outputs, which drive nothing, may lack
       them, and only the unused spare flops may have no clock (both are
       counted in the figures)
   * - ``make slew-check``
     - Transition limits at each level, in both modes (``func``, ``shift``)
       and at all three corners, on the final netlist and the parasitics of
       the level's sign-off run: no pin over the cells' limits or the SDC's,
       1.0 ns on every net and 0.2 ns on clock paths. Each run prints one line,
       ``LEVEL:electrical:slew/MODE/CORNER``, with the pins over and how many
       of them are on clock paths, or the least slack. An unreadable line of
       the timer's report fails the run. ``make slew-check-selftest`` shows it
       failing on the tile's clock pins with the clock-path limit at 0.1 ns
       in a copy of the functional SDC (``verify/slew/slew_check.tcl``).
       ``make fill-slew-check`` runs the same check at the slow corner in
       both modes on the parasitics of ``make fill-timing``, with the fill
       extracted as grounded metal
   * - ``make flat-timing-cold``
     - Flat timing at the fast corner once more with every standard cell's
       early delay a further 3% faster, for the 15 C between the cells' and
       the SRAMs' fast views; prints the worst hold into the memories. Run
       once on a release layout, not part of ``make signoff``
   * - ``make rot_tile-spares``, ``baffin_doa-spares``
     - Each final layout's spare groups against ``flow/common/spares.spec``:
       every group complete with the right cells, and the reach from the
       units' cells to the nearest group within its limit
       (``verify/spares/check_spares.py``). ``make spares-selftest`` shows
       it failing on the tile with group 00 left out, and
       ``tests/test_spares.py`` on a left-out group, a wrong cell and a
       reach over the limit
   * - ``make rot_tile-gate``, ``rot_tile-check``, ``baffin_doa-check``
     - Constraints, placement and supplies on the placed tile; floorplan and
       scan targets of both levels
   * - ``make rot_tile-views``, ``make handoff`` (abstracts)
     - Every signal pin of the tile's and the top's abstract reachable from
       the block's edge on its layer (``verify/abstract/check_abstract.py``)
   * - ``make handoff`` (Liberty)
     - The top's slow and fast Liberty models against flat timing: snapshot
       setup and hold, result clock-to-output, clock insertion, each within
       0.05 ns or 5% (``verify/liberty/check_liberty.py``)
   * - ``make tile-clock-compare``
     - The twelve bench runs on this RTL and on release 2.1's (commit
       1b7d6b3): every output port and every tile's unit clock enables equal
       in every cycle. ``make tile-clock-compare-selftest`` shows it failing
       with the tiles' drain one slot short and with their lead one slot
       short (``verify/tile_clocks/``)
   * - ``make tile-clock-check``, ``tile-clock-check-netlists``
     - The bound check of the tiles' clock gates (``tb/tile_clock_check.sv``)
       with the twelve bench runs on the RTL, on the synthesized netlists
       and on the routed ones: no tile input valid or tag valid while the
       tile's clock is stopped, and each gate's enable as the slot rule
       gives it in every cycle. ``make tile-clock-check-selftest`` shows it
       failing with tile 0's enable held high, and ``make
       tile-clock-check-faults`` runs it on 15 faulty copies of the gates'
       logic, each of which it must catch
   * - ``make scan-entry``
     - The scan bench with four seeds, four-state and in the Verilator build:
       every run ends with ``BENCH PASS`` and no error line. ``make
       scan-entry-selftest`` runs it on release 2.2's RTL (commit 9cf1fcd),
       whose assertions stay on in scan test, and every run must stop on one
   * - ``make netlist-compare``
     - Release 2.2's RTL (commit 9cf1fcd) synthesized with this tree's script,
       constraints and tile views: both levels' netlists equal this RTL's
       byte for byte, so the released layouts stand. ``make
       netlist-compare-selftest`` compares with release 2.1 (commit 1b7d6b3),
       whose top must differ
   * - ``make readout-latency``
     - A readout in an idle block at 20 slot offsets, the same right behind an
       update of its cell, and 24 back-to-back readouts of cells 0 to 23: the
       interface's latencies and its rate for readouts of different cells
       (Rate section, ``verify/latency/``). Run once (run 055), not part of
       ``make signoff``
   * - ``make tile-drain-trace``
     - Release 2.1's RTL at 14, 16 and 18 micro-rotations with every tile
       signal traced, and the last edge at which one changes after a wave's
       tag, which sets the tiles' drain. Run once (run 051), not part of
       ``make signoff``
   * - ``make baffin_doa-antenna-strict``
     - The kit's antenna deck made stricter (only a diode on a gate's own net
       protects it) on the top's final GDS, tiles and SRAMs included; no
       marker allowed (``verify/antenna/antenna_report.py``). Run once, not
       part of ``make signoff`` (run 026); ``make antenna-strict-selftest``
       shows it failing on a gate with a 200 um wire and no diode

Each of these was seen to fail on a deliberately damaged input (a cut scan
input, a selected SRAM, a removed reset, a swapped gate, a halved period, a
missing parasitics file, a moved pin, a constraint that matches nothing, an
abstract with a pin closed in, a timing model with a changed arc). The
Liberty check also failed once on a real fault: run 019's fast model, written
with the wrong via resistances (run 020).
