Run 017: three attempts at the surviving mutants
================================================

Levels: both. Each attempt was measured with ``signoff run --only
bench,mutants`` under its own folder, on the RTL frozen at 804ebbc, with the
default draw. Before: 24 of 30 (tile) and 25 of 30 (top) over all modules,
18 and 20 of 20 in control logic; 26 of 30 are needed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Attempt
     - Tile, all / control
     - Top, all / control
   * - Before
     - 24 / 18
     - 25 / 20
   * - 1. Testbench of the tile alone at its own ports (``tb/rot_tile_tb.sv``,
       an extra bench, which a ``--release`` run does not count)
     - 24 / 18
     - (not run at the top)
   * - 2. Every top output checked in every cycle the interface fixes it,
       noise on the idle snapshot port
     - 24 / 18
     - 25 / 20
   * - 3. Twenty minimum-length resets per reset run, one at each slot phase,
       from random start states, each followed by a checked case
     - 24 / 18
     - 25 / 20

Each new check was seen to fail on a broken copy of the design kept outside
the repository (outputs stuck, a synchronizer bypassed, a beat taken without
``snapshot_valid``, a read word a cycle late). The tile's bench passes its 12
runs in 0.6 s; the top's 12 runs take 7.4 s.

What the command's proof gave for each survivor (``mutants/proofs``), and why
no input within the interface shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Survivor
     - Proof
     - Limit
   * - Tile 6, 11, 16, 21, 23: no reset on ``u_unit_c.valid_stage``,
       ``u_prerotation.valid_q``, ``op_first_q``, ``op_source_q``,
       ``u_write_back.pending_q``
     - undecided within 8 frames (11, 16, 21); a difference from a start
       with reset free (6 at frame 27, 23 at frame 49)
     - the clock gates open during reset, so four clocked reset cycles load
       each register from reset ones in front of it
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
   * - Top 17, 18: lost resets of pipeline valids in tiles 1 and 3
     - no answer within the time limit
     - as tile 6
   * - Top 10: a gate's test enable inverted
     - a difference (combinational check)
     - the gate stays open in functional mode: power only
   * - Top 16: tile 2's eastward data valid stuck at 1
     - no answer within the time limit
     - tile 3 takes element timing from the row tag
   * - Top 27: the collector's turn not advanced
     - no answer within the time limit
     - at one readout per five slots no tile queue fills either way

The bar stays missed after three attempts. Both ``mutants`` rows stay in
``signoff/pending`` with these figures.
