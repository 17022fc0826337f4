Baffin-DOA interface
====================

Baffin-DOA takes 8-channel complex snapshots of up to 96 range cells on its
snapshot port, keeps the upper-triangular factor of each cell's exponentially
weighted spatial covariance, and returns a cell's factor and source count on its
result port when the host asks for a readout. Everything runs on one clock,
``clk``. This page gives what a user sees at the ports. The arithmetic and the
internal schedule are in the Baffin-DOA specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock, 117.6 MHz (8.5 ns) in releases 1.2 and 1.3, 125 MHz
       (8.0 ns) in release 2.0; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous assertion; synchronized inside
   * - ``snapshot_valid``
     - in
     - 1
     - Beat on ``snapshot_data`` is valid
   * - ``snapshot_ready``
     - out
     - 1
     - Block takes the beat in this cycle if ``snapshot_valid`` is high
   * - ``snapshot_data``
     - in
     - 64
     - Header or data beat
   * - ``snapshot_first``
     - in
     - 1
     - Beat is the header of a packet
   * - ``snapshot_last``
     - in
     - 1
     - Beat is the last of a packet
   * - ``result_valid``
     - out
     - 1
     - Beat on ``result_data`` is valid
   * - ``result_ready``
     - in
     - 1
     - Host takes the beat in this cycle if ``result_valid`` is high
   * - ``result_data``
     - out
     - 64
     - Header or factor word of a result packet
   * - ``result_last``
     - out
     - 1
     - Beat is the last (21st) of a result packet
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use; 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - 0 in functional use; 1 in scan shift
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

A beat moves on either port in a cycle in which valid and ready are both high
at the rising edge of ``clk``. The block never withdraws ``result_valid`` or
changes ``result_data`` or ``result_last`` while a beat waits, except at reset.
The sender may change ``snapshot_valid`` and the beat freely; the block reads
them only at an edge with ``snapshot_ready`` high.

Snapshot port packets
---------------------

Every packet starts with a header beat, marked by ``snapshot_first``, and ends
with a beat marked by ``snapshot_last``. A single-beat packet has both flags set.

Header beat:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - type
     - 1 snapshot, 2 configuration write, 3 readout request
   * - 59:56
     - register
     - Configuration register number (type 2 only)
   * - 55:48
     - cell
     - Range cell, 0 to 95
   * - 47:32
     - reserved
     - Ignored
   * - 31:0
     - value
     - Configuration value (type 2 only)

A snapshot is the header and four data beats. Data beat b (1 to 4) carries
channels 2b-2 and 2b-1 as Q1.15 complex samples:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - real part of channel 2b-2
   * - 31:16
     - imaginary part of channel 2b-2
   * - 47:32
     - real part of channel 2b-1
   * - 63:48
     - imaginary part of channel 2b-1

A configuration write and a readout request are one beat long.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 12 44

   * - Register
     - Name
     - Value bits
     - Reset
     - Effect
   * - 0
     - forgetting exponent k
     - 3:0
     - 6
     - Every later update scales the factor by 1 - 2^-k; k must lie in 4 to 10
   * - 0
     - counter mode
     - 16
     - 0
     - 0: the dropped-packet counter stops at 65535; 1: it counts modulo 2^16
   * - 1
     - noise estimate
     - 19:0
     - 0
     - Threshold of the source count, unsigned, 13 fraction bits, in the units
       of a diagonal at input shift 0
   * - 2
     - clear
     - none
     - none
     - Marks the header's cell as holding no factor
   * - 3
     - input shift
     - 2:0
     - 0
     - Sets the header's cell's input shift (0 to 7) and clears the cell

The cell field is read only by registers 2 and 3. A configuration write takes
effect on the updates and readouts of packets received after it, and never on
those received before it, however long they wait in the queue.

The input shift multiplies a cell's samples by 2^s before they enter the
factor, so a cell with weak returns can use the whole word. Because the factor
would otherwise mix two scales, writing the shift also clears the cell.

Dropped packets
---------------

The block drops a packet through its last beat and adds one to the 16-bit
dropped-packet counter when:

* its type is not 1, 2 or 3, or its register number is not 0 to 3;
* a snapshot does not end with its fifth beat, or a one-beat packet does not
  end with its first;
* its cell is 96 or more (snapshot, readout, clear, input shift);
* a forgetting exponent is outside 4 to 10;
* a beat with ``snapshot_first`` arrives before the open packet's last beat.
  The open packet is then dropped, and the new beat starts a packet.

A beat with ``snapshot_first`` low that arrives between packets is dropped with
the rest of its packet, through its last beat, and counted once. A snapshot
header with ``snapshot_last`` set is a snapshot that ends early. When a header
cuts an open packet, the cut packet is counted before the new packet is taken,
so a readout request that cuts a packet reports that drop in its own header. A
header that arrives while a bad packet is being discarded ends the discard
without a second count.

Only configuration writes check the register field, and only snapshots,
readouts, clears and input-shift writes check the cell field. Value bits above
a register's field and the reserved bits are ignored, except bit 16 of
register 0, which selects the counter mode. After a reset the block drops
beats until the first beat with ``snapshot_first`` high, and counts none of
them. Dropped packets change no state but the counter.

Counter mode
~~~~~~~~~~~~

The counter stops at 65535 in mode 0, the mode after reset, and wraps to 0
after 65535 in mode 1. Bit 16 of a register-0 write selects the mode, and the
exponent field stays 3:0. Since a register-0 write sets both fields, the host
writes the k it wants with every change of the mode. The mode first appeared
in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A good register-0 write that is taken
     - k and the mode both load. The mode applies to every drop counted
       after the write's beat.
   * - A register-0 write that is dropped (k outside 4 to 10, or not one beat)
     - Neither changes, and the packet is counted under the old mode.
   * - A good register-0 write whose header cuts an open packet
     - The cut packet is counted first, under the old mode.
   * - Two drops in one cycle (a bad one-beat header that cuts an open packet)
     - A counter of 65534 gives 65535 (mode 0) or 0 (mode 1). A counter of
       65535 gives 65535 or 1.
   * - The first beat after reset
     - A good register-0 write there loads, and a beat dropped before the
       first header loads nothing.
   * - A write of another register with bit 16 set (a noise estimate of 2^16
       or more)
     - The mode does not change.
   * - ``rst_n``
     - The mode returns to 0 with the counter.

In mode 1 the host takes the drops between two result headers as the
difference of their counts modulo 2^16. The difference is exact while fewer
than 65,536 drops fall between the two headers, that is, drops that the
second header counts and the first does not.

The readout interval that keeps it exact follows from the beats that the port
takes. Every dropped packet, cut or not, holds at least its own first beat,
and no beat belongs to two packets, so each counted drop holds a taken beat
of its own. Now let the two requests' beats be taken n cycles apart. The first
request is a header, so it cuts any packet that is still open when it arrives,
and that drop is already in the first header. Every drop that the second
header adds therefore belongs to a packet that started after the first
request's beat, including a packet that the second request cuts, whose drop
is in its own header. The request beats themselves are taken but are not
drops. At one beat a cycle at most, n - 1 beats and so at most n - 1 drops
fall between the two headers, and the difference is exact for n - 1 below
65,536. The host must therefore request a readout at most 65,536 cycles after
the previous one:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Grade
     - Clock period
     - Longest readout interval
   * - 117.6 MHz, releases 1.2 and 1.3
     - 8.5 ns
     - 65,536 cycles, 557 us
   * - 125 MHz, release 2.0
     - 8.0 ns
     - 65,536 cycles, 524 us

The bound is tight. With requests 65,537 cycles apart, 65,536 one-beat drops
can fall between them, and the difference reads 0. Cycles in which the port
takes no beat (the host idle, or ``snapshot_ready`` low) cannot add a drop,
so a request that waits for ``snapshot_ready`` loses nothing by the wait. A
host that counts the beats it sends may instead keep fewer than 65,536 taken
beats between two requests.

Counts from before a change to mode 1 may have stopped at 65535, so the first
header of a readout requested after the write is the first base for
differences. The mode cannot be read back, and a reset returns it to 0
without notice, so the host writes register 0 again after every reset of the
block.

Result packets
--------------

A readout request gives one result packet of 21 beats, in the order of the
requests. Beat 0 is the header, beats 1 to 20 are the factor words, and
``result_last`` marks beat 20.

Header beat:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - type
     - 3
   * - 55:48
     - cell
     - Range cell of the request
   * - 47:44
     - source count
     - Number of the eight diagonals above the noise estimate, 0 to 8
   * - 42:40
     - input shift
     - The cell's input shift, also for a cell without a factor (a clear keeps
       the shift)
   * - 36
     - initialized
     - 1 if the cell holds a factor
   * - 15:0
     - dropped packets
     - The dropped-packet counter after every packet that was complete before
       the request's beat was taken
   * - others
     - zero
     -

Beat 1 + 5t + w is word w (0 to 4) of tile t (0 to 3). Tile t holds rows t and
7-t of the factor R. Its words hold row t's elements from the diagonal on, two
to a word, then row 7-t's the same way:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30

   * - Tile
     - Row t: words, elements
     - Row 7-t: words, elements
   * - 0
     - 0 to 3: R00 to R07
     - 4: R77
   * - 1
     - 0 to 3: R11 to R17
     - 4: R66, R67
   * - 2
     - 0 to 2: R22 to R27
     - 3 to 4: R55 to R57
   * - 3
     - 0 to 2: R33 to R37
     - 3 to 4: R44 to R47

Element 2i of a row's list sits in bits 31:0 of its word and element 2i+1 in
bits 63:32. A half without an element is zero. A diagonal element is a 20-bit
unsigned number with 13 fraction bits in bits 19:0 of its half, the rest zero.
An off-diagonal element has its real part in bits 15:0 and its imaginary part
in bits 31:16, each a signed 16-bit number with 10 fraction bits.

The source count compares each diagonal d with the noise estimate n latched
when the readout was issued: it counts the diagonals with d > n x 2^s, where s
is the cell's input shift. For a cell that holds no factor every factor word
is zero and the count is 0.

Ordering
--------

The block serves the snapshot port's packets in arrival order, so the host can
reason in that order alone:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - Two snapshots of one cell
     - Applied in arrival order
   * - Snapshot, then readout of its cell
     - The readout includes the snapshot
   * - Readout, then snapshot of its cell
     - The readout excludes the snapshot
   * - Configuration write, then snapshot or readout
     - The write applies to it
   * - Snapshot or readout, then configuration write
     - The write does not apply to it
   * - Clear or input shift, then snapshot of that cell
     - The snapshot starts a new factor from zero
   * - Two readouts
     - Result packets in request order; each takes one of 12 packet slots
   * - Dropped packet, then readout
     - The readout's counter includes the drop

A snapshot of a cell updates the cell's factor; the first after reset, a clear
or an input shift write starts from a zero factor. Only a readout returns
anything.

Rate
----

The block issues at most one update or readout in each slot of 10 cycles. An
update or readout of a cell issues at least G slots (G = 6 at 14 to 16
micro-rotations) after that cell's previous update or readout, so while no two
snapshots of one cell are fewer than G packets apart, the port takes one
snapshot every 10 cycles. A readout also issues at least 5 slots after the
previous readout, and only into a free packet slot.

In an otherwise idle block at 14 micro-rotations, ``result_valid`` rises with
the header of a readout's packet 338 to 347 cycles after the edge that takes
the request's beat, and 397 to 406 cycles after it when the request follows
an update of the same cell. Back-to-back readouts of different cells, with the
host taking every beat, give one result packet every 50 cycles (5 slots), and
back-to-back readouts of one cell one packet every G slots (60 cycles).

While the host holds ``result_ready`` low, the packet slots fill, readouts
wait at the head of the queue, and the queue backs up to the snapshot port.
Nothing is dropped. ``snapshot_ready`` falls once 62 packets wait in the input
queue (a snapshot counts from its last beat), and up to two more beats are
taken, so the queue holds 62 packets, or 64 one-beat packets.

Reset
-----

``rst_n`` low for at least 4 cycles of ``clk`` resets the block. It may go low
at any time, asynchronously; its release is synchronized in two stages. A
reset clears the configuration registers, the dropped-packet counter, every
cell's initialized bit and input shift, the input queue, all waves in flight
and the packet slots. It does not clear the memories, whose old contents are
never seen: every cell reads as holding no factor.

While ``rst_n`` is low, and until the synchronized reset is released,
``snapshot_ready`` and ``result_valid`` are low. A result packet cut by reset
ends without ``result_last``. A packet is the 21 beats up to one with
``result_last``, so the host discards any beats before those since the
previous ``result_last``. After release the block drops beats on
the snapshot port until a beat with ``snapshot_first`` high, so a packet cut by
the reset is never taken as a new one, and a packet that starts in the first
cycle with ``snapshot_ready`` high is accepted.

Scan test
---------

In scan shift ``test_mode`` and ``scan_en`` are 1. Chains 4t to 4t+3 run
through tile t and chains 16 to 19 through the top. The memories stay
deselected while ``test_mode`` is 1. A reset is needed after scan test before
functional use.
