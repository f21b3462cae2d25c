Replica subtractor interface
============================

``replica_subtractor`` has three input streams and one output stream on
the core clock, a register port on a configuration clock of its own, and
scan ports. Its one parameter, ``REPLICA_ENTRIES``, sets the number of
replica table entries (10 to 16, default 14). The values that the block
computes and the schedule behind them are given in the specification,
sections Formats and arithmetic and Schedule. This document gives what you
see at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 7 54

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 904 ps, or 813.8 ps in the speed grade.
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - Core reset, active low, asynchronous.
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - Configuration clock, 10 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - south
     - Configuration reset, active low, asynchronous.
   * - ``rx_tdata``
     - in
     - 32
     - ``clk``
     - west
     - Received sample {Q, I}.
   * - ``rx_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Received sample valid.
   * - ``rx_tready``
     - out
     - 1
     - ``clk``
     - west
     - Received sample taken when high with ``rx_tvalid``.
   * - ``rep_tdata``
     - in
     - 32
     - ``clk``
     - west
     - Replica sample {Q, I}.
   * - ``rep_tuser``
     - in
     - 4
     - ``clk``
     - west
     - Entry number of the segment.
   * - ``rep_tlast``
     - in
     - 1
     - ``clk``
     - west
     - Last beat of a segment.
   * - ``rep_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Replica beat valid.
   * - ``rep_tready``
     - out
     - 1
     - ``clk``
     - west
     - Replica beat taken when high with ``rep_tvalid``.
   * - ``desc_data``
     - in
     - 96
     - ``clk``
     - west
     - Descriptor, laid out as in section Descriptors.
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - west
     - Descriptor valid.
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - west
     - Descriptor accepted when high with ``desc_valid``.
   * - ``out_tdata``
     - out
     - 32
     - ``clk``
     - east
     - Cleaned sample {Q, I}.
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - east
     - Last sample (window sample 191) of a block.
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Cleaned sample valid.
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - east
     - Downstream ready.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - Access request, a level held until ``cfg_ack`` rises.
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - High for a write, low for a read.
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - Access performed.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - Read data, valid while ``cfg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable and test enable of the clock gates. Hold it
       low in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - Scan chain inputs, unused in functional operation.
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - Scan chain outputs. They are low in the RTL, where the chains are
       not yet stitched.

A sample word has I in bits 15:0 and Q in bits 31:16, both two's
complement. Each port is registered inside the block.

Port timing
~~~~~~~~~~~

The budgets below are the external delays relative to the port's clock in
the functional mode. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and
each output drives 5 fF.

=====================================  ===========  ============
Ports                                  Input delay  Output delay
=====================================  ===========  ============
``rx_``                                360 ps       405 ps
``rep_``, ``desc_``                    450 ps       405 ps
``out_``                               450 ps       405 ps
``cfg_`` (on ``cfg_clk``)              4 ns         4 ns
scan ports, in the scan shift mode     1.5 ns       1.5 ns
=====================================  ===========  ============

Streams
-------

Handshake
~~~~~~~~~

The three streams and the descriptor port use the AXI4-Stream handshake. A
transfer takes place in a cycle in which valid and ready are both high, and
the sender holds valid and its data until then. The block registers the
valid before it answers, so ``rx_tready``, ``rep_tready`` and
``desc_ready`` are high in a cycle only if their valid was high two cycles
before. A ready therefore rises two cycles after valid at the earliest, and
it can stay high for two cycles after valid falls, so a valid that you
raise again at once can be taken in its first cycle. You must raise valid
without waiting for ready. ``out_tvalid`` does not depend on
``out_tready``.

Received samples
~~~~~~~~~~~~~~~~

The nominal rate is one sample per 36 cycles (40 in the speed grade), and
faster bursts, up to
one sample per cycle, are accepted while the framer's skid buffer has
room. ``rx_tready`` falls when the 16-sample skid buffer fills. This
happens when a window waits for its banks, for example under output
backpressure, or when a burst outruns the FFT. While window b is complete
and its RX pass has not read it, the overlap RAM holds window b, so the
block takes samples up to 128b + 271 and then no more until that pass has
read the whole window.
Until the pass is granted, STATUS bits 11:0 read b. The first sample
after a core reset is sample 0.

Replica segments
~~~~~~~~~~~~~~~~

A segment is the beats up to and including the beat with ``rep_tlast``.
The block reads the entry number from ``rep_tuser`` with the first beat,
and you hold ``rep_tuser`` constant over the segment.

Beats enter an intake buffer of eight beats, in which at most four
segments can wait for their pass. A segment whose
pass has not started fills the buffer, and ``rep_tready`` then stays low
until the pass starts. The pass uses one beat per cycle, and while you
keep ``rep_tvalid`` high ``rep_tready`` stays high up to TLAST. The beats
of a dropped segment are taken as they come, up to TLAST.

A gap in the beats first empties the buffer, and each further cycle stalls
the pass. A gap of G cycles, where G counts the cycles in which
``rep_tvalid`` is low, stalls the pass for G + 3 − B cycles, if that is
more than zero, where B is the number of beats that the buffer holds for
the pass when the gap starts. The formula holds for a gap that starts
after the REP grant, with G of 2 or more. A
one-cycle gap stalls the pass only when B is 2, for one cycle, or when B is
1, for two single cycles with one cycle between them. With ``rep_tvalid``
high from the first beat on, B is the number of cycles from the cycle in
which the first beat is taken to the REP grant (section Pass grants), but
at most 5. A gap that stalls the pass leaves B at 1 for the rest of the
segment. A gap that does not stall it lowers B by the cycles in which no
beat is taken, which are G + 2, or 2 for a one-cycle gap. The pause ends
the segment in its (``PAUSE_LIMIT`` + 1)-th consecutive stall cycle, as the
specification, section Replica table and block closing, describes, so the
shortest gap that ends a segment is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Segment
     - B
     - Shortest gap that ends it
   * - Waited for its pass
     - 5
     - ``PAUSE_LIMIT`` + 3
   * - Pass started with the FFT idle, after a segment of another entry
     - 4
     - ``PAUSE_LIMIT`` + 2
   * - Pass started with the FFT idle, after a segment of the same entry
     - 3
     - ``PAUSE_LIMIT`` + 1, but 2 at ``PAUSE_LIMIT`` 0
   * - After a one-cycle gap with B at 4
     - 2
     - ``PAUSE_LIMIT``, but 1 at ``PAUSE_LIMIT`` 0 and 2 at
       ``PAUSE_LIMIT`` 1
   * - After an earlier gap that stalled the pass
     - 1
     - ``PAUSE_LIMIT`` − 1, but 1 at ``PAUSE_LIMIT`` 0 and 2 at
       ``PAUSE_LIMIT`` 1 and 2

No gap shorter than 2 ends a segment, except with B at 1 or 2 and
``PAUSE_LIMIT`` at 0.

Cleaned samples
~~~~~~~~~~~~~~~

``out_tdata`` carries window samples 64 to 191 of each block in order,
block after block, with ``out_tlast`` on sample 191. The first block after
a core reset is block 0, and the specification, section Windows and
blocks, relates window samples to received samples. The stream follows AXI4-Stream, so ``out_tdata`` and
``out_tlast`` hold while ``out_tvalid`` is high and ``out_tready`` low.
``out_tvalid`` can fall between samples of a block. You can hold
``out_tready`` low for any time, and no sample is lost or repeated.
Samples leave at most every second cycle, except that two can leave in
consecutive cycles right after a cycle in which ``out_tvalid`` is high and
``out_tready`` low, because the output register and the sample behind it
are both full then.

Pass grants
~~~~~~~~~~~

The FFT is granted one pass per frame of 256 cycles, as the specification,
section Schedule, describes. The grants are not seen at the ports, but the
block timeout counts from the RX grant of a block, and a segment is used
only if its REP pass is granted while its block is open. With the FFT
idle, the RX pass of a window is granted five cycles after the cycle in
which its last sample is taken, and the REP pass of a segment four cycles
after the cycle in which its first beat is taken, or three cycles when the
segment before it was of the same entry (entry 0 after a core reset). The
FFT falls idle at the end of the second frame after the frame of its last
pass, unless more work waits.

Descriptors
-----------

A descriptor is accepted only when its entry is free. For a busy entry
``desc_ready`` stays low until the entry frees, and descriptors are
accepted one at a time in the order offered. ``desc_ready`` is high for
one cycle for each descriptor and then low for at least three, so at most
one descriptor is accepted every four cycles. A descriptor whose entry
number is not below ``REPLICA_ENTRIES`` is accepted and discarded, and
counted in ``DESC_REJECTED``.

=======  ===========  ==================  ===========================================
Bits     Field        Format              Meaning
=======  ===========  ==================  ===========================================
3:0      ``entry``    unsigned 4 bits     table entry, 0 to 15
15:4     ``first``    unsigned 12 bits    first block of the packet
27:16    ``last``     unsigned 12 bits    last block of the packet
45:28    ``doppler``  signed 18 bits      D, in 2\ :sup:`−24` turn per sample
63:46    ``phase``    unsigned 18 bits    initial phase, in 2\ :sup:`−18` turn
75:64    ``gain_i``   signed 12 bits      real part of the gain, Q10 (1.0 = 1024)
87:76    ``gain_q``   signed 12 bits      imaginary part of the gain, Q10
95:88    ``delay``    signed 8 bits       t, in 1/128 sample
=======  ===========  ==================  ===========================================

An entry frees when the REP pass of the segment for its last block is
granted, when that segment is dropped as late, or when the entry is
retired. The grant comes as soon as the first beat of the segment is in the
intake buffer, so the entry can take its next descriptor while the rest of
that segment is still arriving. The STATUS register shows which entries
are valid.

A retired entry (specification, section Error handling) takes its next
descriptor at once, but the segments that its retired packet still owes
are not the new packet's. The entry drops that many of the next segments
sent for it as unknown, and the new packet's own segments follow.

Upstream rules
--------------

``rep_tuser`` carries only the entry number, and the block gives each
segment its block from the entry's count of segments, so the entry's n-th
segment is for block first + n. The sender of ``rep_`` and ``desc_`` must
therefore keep these rules:

1. Have a packet's descriptor accepted at least three cycles before the
   first beat of its first segment, and send descriptors in order of
   first block.
2. Have the descriptor accepted at least three cycles before the RX pass
   of its first block is granted, or that block's segment is dropped as
   late. Acceptance no later
   than the cycle in which the last sample of window ``first`` is taken is
   enough. STATUS bits 11:0 give the block whose RX pass is granted next.
3. Reuse an entry number only for a packet whose first block is at least
   three blocks after the previous packet's last block.
4. Send segments in block-major order. All segments for block b come
   before any segment for block b + 1, and entries may come in any order
   within a block. A valid entry sends one segment for each block from
   first to last. Send the remaining segments of a retired packet as well,
   in the same order.
5. Send each segment as 256 beats without a pause from the first beat to
   TLAST.

The block does not hang when a rule is broken. It drops or retires what it
cannot place, counts each event, and goes on. The specification, section
Error handling, lists the events. A retired packet whose remaining
segments are not sent costs the later packets on its entry as many
segments (section Where requests meet).

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``:

1. You set ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and
   raise ``cfg_req``. You hold them stable until ``cfg_ack`` rises.
2. The block performs the access and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. You drop ``cfg_req``.
4. The block drops ``cfg_ack``. You raise the next request only after
   ``cfg_ack`` has fallen.

If you drop ``cfg_req`` before ``cfg_ack`` rises, an access that the core
completes before it sees the request fall is still performed, and
``cfg_ack`` can then rise and fall with ``cfg_req`` low. Any other access,
such as a table write still waiting for its table, is dropped and not
acknowledged. Raise the next request only
after ``cfg_ack`` has been low for three edges, counting the one that first
samples ``cfg_req`` low. For a register access, ``cfg_ack`` rises at
the fourth rising edge of ``cfg_clk``, counting the edge that first samples
``cfg_req`` high, and it falls at the fourth edge, counting the one that
first samples ``cfg_req`` low. The configuration side takes ``cfg_req``
from the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, so no
earlier edge counts. After a write, ``cfg_rdata`` reads 0. A
table write also waits for a cycle in which the datapath does not read
that table, which can take up to one block period
(4,608 core cycles, 5,120 in the speed grade) at full load, and longer while a pause stalls the
engine. It is acknowledged after the write.

Reset rules:

* While the core is in reset, a request waits unacknowledged, and it is
  performed once the core has left reset. For a register access requested
  while ``rst_n`` is low, ``cfg_ack`` rises at the third rising edge of
  ``cfg_clk`` after the sixth rising edge of ``clk`` after ``rst_n``
  rises, or at the fourth edge counting the one that first samples
  ``cfg_req`` high, whichever is later. The acknowledge crosses between
  the two clocks there, so where a ``cfg_clk`` edge comes within a few
  tens of picoseconds after that ``clk`` edge, it can rise one edge later.
* A configuration reset drives ``cfg_ack`` low and leaves the core
  running. After it, raise no request until you see ``cfg_ack`` low.

Registers
---------

Addresses are word addresses, one 32-bit register each. Bits not listed
read as 0 and ignore writes. Writes to read-only registers are ignored.
Other addresses read as 0 and ignore writes, and every access is
acknowledged. A core reset restores the reset values, and the tables keep
their contents. The tables are undefined after power-up, so load both
before the first descriptor.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - read
     - 0x5253_01\ *nn*
     - Bits 31:16 hold 0x5253, bits 15:8 the version 0x01, and bits 7:0
       ``REPLICA_ENTRIES`` (0x0E at 14).
   * - 0x0001
     - ``BLOCK_TIMEOUT``
     - read, write
     - 9,216; 10,240 in the speed grade
     - Bits 15:0. A block closes by its timeout once its RX grant is
       more than this many core cycles ago.
   * - 0x0002
     - ``PAUSE_LIMIT``
     - read, write
     - 64; 71 in the speed grade
     - Bits 15:0. Longest run of cycles in which a REP pass waits for a
       beat. The next cycle of that run ends the segment.
   * - 0x0003
     - ``STATUS``
     - read
     - 0
     - Bits 11:0 hold the count of granted RX passes modulo 4,096, which is
       the number of the block whose RX pass is granted next. Bit 16 + e is
       set while entry e is valid.
   * - 0x0010
     - ``SEG_UNKNOWN``
     - read, write clears
     - 0
     - Segments of an entry that is free, of an entry that drains a
       retired packet, or of an entry out of range.
   * - 0x0011
     - ``SEG_LATE``
     - read, write clears
     - 0
     - Segments dropped because the entry was not in the block's set.
   * - 0x0012
     - ``RETIRED``
     - read, write clears
     - 0
     - Entries retired at a block close or by a pause that ends a
       segment. An entry retired by both, or by two blocks, in one cycle
       counts once.
   * - 0x0013
     - ``SEG_LENGTH``
     - read, write clears
     - 0
     - Used segments of other than 256 beats that no pause ended.
   * - 0x0014
     - ``PAUSES``
     - read, write clears
     - 0
     - Pauses longer than ``PAUSE_LIMIT``.
   * - 0x0015
     - ``DESC_REJECTED``
     - read, write clears
     - 0
     - Descriptors with an entry number not below ``REPLICA_ENTRIES``.
   * - 0x0016
     - ``BLOCKS_OUT``
     - read, write clears
     - 0
     - Blocks whose last sample has left on ``out_``.
   * - 0x0017
     - ``BLOCK_TIMEOUTS``
     - read, write clears
     - 0
     - Blocks closed by their timeout.
   * - 0x0100 to 0x01FF
     - quarter-wave table
     - write
     - kept
     - Word i = address − 0x0100 holds C[i] in bits 15:0 and S[i] in bits
       31:16. Reads return 0.
   * - 0x0200 to 0x02FF
     - delay table
     - write
     - kept
     - Word i = address − 0x0200, laid out as the quarter-wave table.
       Reads return 0.

The counters are 16 bits wide in bits 15:0, stop at 0xFFFF, and a write of
any value clears them. They and the control registers live in the core
domain.

``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT`` count core cycles. In the standard
and compact blocks they reset to 9,216 and 64, which at 904 ps are two
block periods (8.33 us) and 57.9 ns. From release 3.1 the speed grade
resets them to 10,240 and 71, the same 8.33 us and 57.8 ns at 813.8 ps.
Release 3.0's speed grade reset them to 9,216 and 64, 1.8 block periods
(7.50 us) and 52.1 ns, so software that drives it writes 10,240 and 71
after each core reset.

Resets
------

The two resets and their effects on the core are described in the
specification, section Clocks and resets. At the ports:

* ``rst_n`` reaches the logic through its two-flop synchronizer, so the
  ports close at the third rising edge of ``clk`` after ``rst_n`` falls. A
  transfer taken in those three cycles is lost with the rest of the
  traffic in flight. From that edge until the synchronizer releases the
  reset, ``rx_tready``, ``rep_tready``, ``desc_ready`` and ``out_tvalid``
  are low, and no register access is performed. A transfer offered in the first cycle after the reset ends is
  accepted once the port is ready.
* A block that the core reset cuts off ends without ``out_tlast``, and the
  stream continues with block 0 of the new numbering.
* The table is empty after a core reset, so the rest of a segment that was
  in progress is dropped and counted in ``SEG_UNKNOWN``. Send the
  descriptors again before new segments.
* ``cfg_rst_n`` leaves the streams running.

Where requests meet
-------------------

Where two requests meet on one address or resource, the outcome is fixed
unless the table says that the order is free. Where it is free, any of the
outcomes named can occur.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table write and pass reads of the same table
     - The write waits for a cycle in which the datapath reads nothing
       from that table. A pass that reads the word before the write uses
       the old value, and one that reads it after uses the new value.
       Which passes in flight see the new value is free. For a defined
       result, write values that are already loaded, or change a table
       only while no REP pass is in flight (for example with an empty
       replica table).
   * - Descriptor for a busy entry
     - ``desc_ready`` stays low until the entry frees, and descriptors
       behind it wait. The descriptor then enters the table. A retire
       frees the entry at once.
   * - Descriptor accepted near the RX grant of its first block
     - A descriptor reaches its entry three cycles after it is accepted.
       Accepted at least three cycles before the grant, the entry joins
       that block's set. Accepted later, the first segment is dropped as
       late and the later blocks are used.
   * - Two segments for one block, from different entries
     - They are accumulated in the order in which they arrive. The sum is
       the same in either order unless a 24-bit sum saturates, in which
       case the arrival order decides.
   * - Second segment of one entry for one block
     - An entry has one segment per block. The block takes a repeated
       segment as the entry's segment for its next block, and the
       waiting segment closes the open block.
   * - REP grant in the cycle in which the block closes by its timeout
     - The segment is used, and its entry is not retired. The block counts
       in ``BLOCK_TIMEOUTS``.
   * - Segment for a block that has closed
     - If the entry was in the block's set, it was retired at the close,
       so the segment is dropped and counted in ``SEG_UNKNOWN``, as are
       the packet's later segments, also when a new descriptor already
       holds the entry. They close no block. If the entry joined after the
       block's RX grant, the segment is dropped as late.
   * - Retired packet whose remaining segments never come (rule 4 broken)
     - The entry drops as many of the next segments sent for it as
       unknown, so its next packet loses them and takes its later segments
       one or more blocks early. That packet ends short and is retired
       owing as many, so the loss passes to each later packet on the entry
       until as many extra segments come for it or the core is reset. No
       entry is held busy.
   * - Output backpressure and the next blocks
     - INV(b) waits until the last sample of block b − 2 has been read
       out, and RX(b) waits for INV(b − 2). ``rx_tready`` then falls and
       segments wait. Blocks leave complete and in order, without loss or
       repeat.
   * - Register access and core reset
     - A request that the core has not performed when the reset is
       asserted, a table write waiting for its table included, is
       performed after the reset. For an access that the core performed
       just before the reset the order is free: it is acknowledged, or
       performed again after the reset. It is acknowledged once, and not
       performed again once acknowledged. Its ``cfg_ack`` can rise while
       ``rst_n`` is low, stays high until ``cfg_req`` falls, and falls at
       the fourth edge as outside a reset. A
       written control register then holds either its reset value or the
       written value.
   * - Table write and configuration reset
     - The order is free. The write is performed once or dropped, and it
       is not acknowledged after the reset.
   * - Counter event and a write that clears the counter in one cycle
     - The order is free. The event is either cleared with the count or
       counted after the clear.
   * - Write to ``BLOCK_TIMEOUT`` or ``PAUSE_LIMIT`` while a block is open
       or a segment is in progress
     - Open blocks and a pause in progress use the new value from the
       cycle after the write. A block that has already waited longer than
       the new ``BLOCK_TIMEOUT`` closes by its timeout in that cycle, and a
       pause that has already stalled the pass for longer than the new
       ``PAUSE_LIMIT`` ends its segment in that cycle.
