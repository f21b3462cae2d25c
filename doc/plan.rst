Replica subtractor specification
================================

The replica subtractor removes already-decoded packets from the received
signal of one 30.72 Msps carrier group, so that the next demodulator
iteration sees only the residual. It runs on a core clock of 1,105.92 MHz
(904 ps), which is 36 times the sample rate, and it is hardened flat on
ASAP7 as the single level ``replica_subtractor``. The speed grade runs the
same design at 1,228.8 MHz, 40 times the sample rate (section Speed grade).

Received samples are processed in windows of 256 that advance by 128. For
each window the block transforms the received samples, transforms each
replica segment that touches the window, delays and accumulates the replica
spectra, and subtracts the sum from the received spectrum. An inverse
transform returns the window, and its middle 128 samples leave as cleaned
samples. One 256-point FFT carries all of these passes.

Figures marked as estimates rest on the planning sizes or on the
typical-only SRAM views. The first synthesis, the first placement and the
sign-off runs replace them, and runs/ records the measured values.

Design
------

Units and data flow
~~~~~~~~~~~~~~~~~~~

Data flows from the input ports on the west edge through the FFT to the
banks and the output on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Function
     - Memories
   * - Input framer
     - ``input_framer``
     - Takes ``rx_`` samples into a skid buffer and the overlap RAM. When
       128 new samples are in, it requests a received pass that reads the
       256-sample window, oldest first.
     - overlap
   * - Replica rotator
     - ``replica_rotator``
     - Takes one ``rep_`` segment per pass and multiplies each sample by
       the entry's complex gain and by the NCO phasor from the
       quarter-wave table.
     - quarter-wave
   * - Replica table and scheduler
     - ``replica_table``, ``pass_scheduler``
     - Holds the entries loaded from ``desc_``, tracks blocks and banks,
       and grants the FFT one pass per frame.
     - flops
   * - Shared FFT
     - ``fft256``
     - Radix-2\ :sup:`2` single-delay-feedback pipeline, one sample per
       cycle, natural order in and bit-reversed order out. Twiddle
       multipliers follow stages 2, 4 and 6.
     - delays 128, 64 and 32
   * - Delay ramp
     - ``delay_ramp``
     - Multiplies each replica bin by a phase ramp from the delay table.
     - delay table
   * - Accumulate and subtract
     - ``spectrum_accumulator``, ``spectrum_subtractor``
     - Accumulates replica bins in the bank of their block, and feeds the
       difference of received and replica spectra into the inverse pass.
     - replica banks A, B
   * - Received store and output
     - ``spectrum_store``, ``output_stream``
     - Stores the received spectrum, then the kept samples of the inverse
       pass, and streams them on ``out_``.
     - received banks A, B
   * - Register port
     - ``register_port``, ``control_registers``
     - Request and acknowledge port on ``cfg_clk``, crossed into the core,
       where the control and status registers are. It loads the two
       lookup tables.
     - none

Each SRAM is instantiated inside an ``sram_*`` wrapper, each clock gate
inside ``clock_gate``, each synchronizer inside ``sync_cell`` and each
reset synchronizer inside ``reset_sync``. Each module is in a file of its
own.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 46

   * - Memory
     - Macro
     - Ports
     - Word
   * - overlap
     - ``fakeram7_256x32``
     - 1RW
     - one received sample
   * - quarter-wave table
     - ``fakeram7_256x32``
     - 1RW
     - cosine in bits 15:0, sine in bits 31:16
   * - delay table
     - ``fakeram7_256x32``
     - 1RW
     - as the quarter-wave table
   * - FFT delay 128
     - ``fakeregfile_128x64``
     - 1R1W
     - one sample in bits 31:0
   * - FFT delay 64
     - ``fakeregfile_64x64``
     - 1R1W
     - one sample in bits 31:0
   * - FFT delay 32
     - ``fakeregfile_32x46``
     - 1R1W
     - one sample in bits 31:0
   * - replica banks A and B
     - ``fakeram_256x128``
     - 1RW
     - bins k and k + 128, 24-bit I and Q each, in words 0 to 127
   * - received banks A and B
     - ``fakeram_256x64``
     - 1RW
     - bins k and k + 128 in words 0 to 127, cleaned samples 64 to 191
       in words 128 to 255

Bank A serves even blocks and bank B odd ones. The FFT delivers bins k and
k + 128 in consecutive cycles, so a replica bank word is read in one cycle
and written back in the next, and one bin per cycle is sustained on a
single port. The FFT delay macros never read and write one address in the
same cycle, because the read pointer leads the write pointer and the read
register completes the delay. Unused word bits are written as zero and
never read.

The kit's RAM models OR each write into the old word and drive X when not
enabled, so the project has its own models of all six macro types in
``sim/macros``. They overwrite, and read data is valid only in the cycle
after a read, which is the cycle in which the design captures it. All SRAM
timing rests on typical-only views with a 10% derate, so any timing
figure that involves a macro is an estimate.

Pass sequence
~~~~~~~~~~~~~

A block b is processed in three kinds of pass of 256 cycles each:

* RX(b) transforms received window b and stores its spectrum R\ :sub:`b`.
* REP(b, e) transforms the segment of entry e for block b, applies the
  delay ramp and accumulates the result into A\ :sub:`b`. There is one
  REP pass for each entry in the replica set of b.
* INV(b) transforms R\ :sub:`b` − A\ :sub:`b` back to the time domain and
  stores the kept samples 64 to 191.

RX and REP are forward transforms. INV uses the same forward FFT with I and
Q exchanged at its input and output, which gives the inverse transform.
Both directions are scaled by 1/16, so the round trip has unit gain.

Formats and arithmetic
----------------------

Results are bit-exact to the reference model, which follows this section.

Samples
~~~~~~~

A complex sample is a 32-bit word {Q[15:0], I[15:0]} with I in bits
15:0 and Q in bits 31:16, both two's complement. This holds for
``rx_tdata``, ``rep_tdata``, ``out_tdata`` and all internal samples. The
channelizer's 12-bit samples arrive sign-extended, and the block uses all
16 bits as given.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

All arithmetic is exact integer arithmetic with these primitives:

``rhe(x, s)``
   x / 2\ :sup:`s` rounded to nearest with ties to even. With
   q = x >> s (arithmetic shift, so floor) and r = x − q·2\ :sup:`s`, the
   result is q + 1 when r > 2\ :sup:`s−1`, or when r = 2\ :sup:`s−1` and q
   is odd, and q otherwise. ``rhe(x, 0)`` is x.

``sext24(x)``
   x sign-extended to 24 bits.

``sat(x, w)``
   x clamped to −2\ :sup:`w−1` .. 2\ :sup:`w−1` − 1. ``sat16`` and
   ``sat24`` are the 16-bit and 24-bit forms.

``neg(x)``
   ``sat16(−x)``, so ``neg(−32768)`` is 32767.

``cmul(a, b, s)``
   The complex product re = a\ :sub:`re`\ b\ :sub:`re` −
   a\ :sub:`im`\ b\ :sub:`im`, im = a\ :sub:`re`\ b\ :sub:`im` +
   a\ :sub:`im`\ b\ :sub:`re`, computed exactly, after which each part is
   ``sat16(rhe(part, s))``.

``swap(x)``
   I and Q exchanged.

Windows and blocks
~~~~~~~~~~~~~~~~~~

Received samples are numbered from 0 after each core reset. Window b holds
samples 128b to 128b + 255, so the first window needs 256 samples. Block
numbers are a 12-bit count of windows since the core reset and are
compared modulo 4,096. An entry covers block b when
(b − first) mod 4096 ≤ (last − first) mod 4096.

Block b outputs window samples 64 to 191, which are received samples
128b + 64 to 128b + 191. Samples 0 to 63 after a reset are not output,
and each later sample is output once.

Rotator and NCO
~~~~~~~~~~~~~~~

The descriptor fields (phase, D, gain and delay t) are laid out in the
interface, section Descriptors. The NCO phase is 24 bits. For the segment
of block b of an entry,

   φ\ :sub:`b` = (phase << 6) + ((b − first) mod 4096) · 128 · sext24(D)
   mod 2\ :sup:`24`

   φ\ :sub:`n` = φ\ :sub:`b` + n · sext24(D) mod 2\ :sup:`24`, for
   n = 0 to 255.

The entry keeps its phase and adds 128·D for each of its segments, used or
dropped, which gives the same φ\ :sub:`b`. The NCO runs 256 samples per
segment but advances by 128 between blocks, because windows overlap by
half.

The phasor index is q = rhe(φ\ :sub:`n`, 14) mod 1024, with φ\ :sub:`n`
unsigned. Word i of the quarter-wave table holds C[i] in bits 15:0 and
S[i] in bits 31:16. For q = 256h + i the phasor w is

=====  ==============  ==============
h      w re            w im
=====  ==============  ==============
0      C[i]            S[i]
1      neg(S[i])       C[i]
2      neg(C[i])       neg(S[i])
3      S[i]            neg(C[i])
=====  ==============  ==============

You normally load C[i] = round(32767 cos(2πi/1024)) and
S[i] = round(32767 sin(2πi/1024)), but the block uses whatever is loaded.
The rotated sample is y = cmul(cmul(x, g, 10), w, 15), with
g = gain_i + j·gain_q, and y enters the FFT at position n.

FFT
~~~

The transform acts on a vector x of 256 positions. It has four radix-4
blocks j = 1 to 4 with sizes M = 256, 64, 16 and 4. Block j works on each
sub-vector of M positions that starts at a multiple o of M, in four steps:

1. First butterfly (stage 2j − 1). For n = 0 to M/2 − 1, with
   a = x[o + n] and b = x[o + n + M/2], x[o + n] becomes
   sat16(rhe(a + b, 1)) and x[o + n + M/2] becomes sat16(rhe(a − b, 1)),
   per component. Only 32767 − (−32768) needs the saturation, because
   rounding half to even takes 32767.5 up to 32768.
2. Multiplication by −j. Each position o + p with p = 3M/4 to M − 1
   changes from (re, im) to (im, neg(re)).
3. Second butterfly (stage 2j). For h = 0 and M/2 and n = 0 to M/4 − 1,
   with a = x[o + h + n] and b = x[o + h + n + M/4], x[o + h + n] becomes
   sat16(a + b) and x[o + h + n + M/4] becomes sat16(a − b).
4. Twiddle, in blocks 1 to 3 only. Position o + k1·M/2 + k2·M/4 + n3, with
   k1 and k2 in {0, 1} and n3 = 0 to M/4 − 1, is multiplied by W\ :sup:`e`
   with e = n3 · (k1 + 2·k2) · 256/M, using cmul(., W\ :sup:`e`, 15). For
   e = 0 the sample passes unchanged.

The twiddles are W\ :sup:`e` = TW_RE[e] + j·TW_IM[e] with
TW_RE[e] = round(32767 cos(2πe/256)) and
TW_IM[e] = round(−32767 sin(2πe/256)). No ties occur. After block 4,
position p holds bin k = bitrev8(p), and the transform equals the DFT
divided by 16, apart from rounding.

The FFT takes one sample per cycle in natural order and delivers output
positions 0 to 255 in order. Input position n enters at frame position n,
and output position p leaves 255 + P + p cycles after input position 0.
P counts the pipeline registers beyond the feedback delays and is at most
30. The frame counter advances with the engine clock, a pass always starts
at frame position 0, and a frame without a pass carries zeros so that
earlier passes drain.

Delay ramp and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A REP pass leaves bin Y[k] at position p, with k = bitrev8(p). The ramp
uses the signed bin index k\ :sub:`s` = k for k < 128 and k − 256
otherwise, and the phase index P\ :sub:`k` = rhe(−k\ :sub:`s` · t, 5) mod
1024. The phasor w comes from the delay table by the quadrant rule of the
rotator, and the delayed bin is Y′[k] = cmul(Y[k], w, 15). The index is
computed from k and not from the position, because bins leave in
bit-reversed order. You load the delay table with the same values as the
quarter-wave table. The ramp multiplies by exp(−j2πk\ :sub:`s`\ τ/256)
with τ = t/128 samples.

For each component, the first REP pass of block b writes
A\ :sub:`b`\ [k] = sext24(Y′[k]), and each later REP pass of block b
writes sat24(A\ :sub:`b`\ [k] + Y′[k]). The block's record notes whether
it has had a REP pass, so the first REP pass writes without reading the
bank, and INV of a block without REP passes reads zero in place of the
bank.

Inverse pass and kept samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

INV(b) feeds x[k] = swap(D\ :sub:`b`\ [k]) for k = 0 to 255 in natural bin
order, where D\ :sub:`b`\ [k] = sat16(R\ :sub:`b`\ [k] − A\ :sub:`b`\ [k])
per component and A\ :sub:`b` = 0 for a block without replicas. The swap
of the FFT output at position p is cleaned window sample n = bitrev8(p).
Samples 64 to 191 are stored and output in order. Sample 64 leaves at
position 2, so the kept samples cost no latency.

The ramp delays a replica circularly within its window, while the received
signal is delayed linearly. The difference gathers at both ends of the
window, which is why the middle half is kept. The study script measures
this with the integer arithmetic above (rotator at unit gain and zero
phase, both forward passes, ramp, subtraction and inverse pass), for one
replica that equals the received signal apart from its delay. The test
signal is complex Gaussian noise at 400 rms per component in 12-bit
samples, flat to 0.35 of the sample rate with a raised-cosine edge that
reaches zero at 0.45. It is generated as periodic records of 8,192 samples
and delayed without error in the frequency domain, and 128 windows are averaged.
You run it with::

   python3 model/residual_study.py

It finishes in under a second and gives these residual powers relative to
the received power (dB). The worst column is the worst single window
position, and the floating-point column is the circular ramp applied
without rounding to the unquantized signal.

.. list-table::
   :header-rows: 1

   * - t
     - Delay (samples)
     - 64..191 mean
     - 64..191 worst
     - 64..191 floating point
     - 128..255 mean
     - 128..255 worst
   * - 0
     - 0
     - exact
     - exact
     - exact
     - exact
     - exact
   * - 8
     - 0.0625
     - −45.6
     - −44.7
     - −60.6
     - −40.6
     - −23.2
   * - 16
     - 0.125
     - −45.0
     - −44.1
     - −54.7
     - −36.1
     - −17.9
   * - 24
     - 0.1875
     - −44.7
     - −43.5
     - −51.5
     - −33.5
     - −15.2
   * - 32
     - 0.25
     - −44.6
     - −43.5
     - −49.4
     - −31.9
     - −13.5
   * - 40
     - 0.3125
     - −43.7
     - −42.4
     - −48.0
     - −30.8
     - −12.5
   * - 48
     - 0.375
     - −43.3
     - −41.9
     - −47.1
     - −30.1
     - −12.1
   * - 56
     - 0.4375
     - −43.0
     - −41.8
     - −46.6
     - −29.9
     - −11.9
   * - 64
     - 0.5
     - −43.4
     - −42.0
     - −46.4
     - −30.0
     - −12.1

At t = 0 the residual is zero, because both passes see the same integer
samples. For other delays the kept samples sit near −45 dB, a floor that
the FFT's rounding sets: each forward pass adds about 1.5 LSB rms to bins
of about 566 rms. The circular error alone stays below that floor up to
about 0.4 sample. Keeping samples 128 to 255 instead would cost 13 dB at
half a sample, and the worst position (sample 255) would reach −12 dB. The
level depends on the signal, and a spectrum that reaches closer to half
the sample rate raises the circular error.

Schedule
--------

Grants
~~~~~~

The FFT runs one pass per frame of 256 engine cycles. At each frame start
the scheduler grants one pass, with priority RX, then INV, then REP:

* RX(b) needs window b complete and the banks of parity b free, which
  means INV(b − 2) has been granted.
* INV(b) needs INV(b − 1) granted, block b closed, R\ :sub:`b` stored,
  every REP(b) accumulated, and the last cleaned sample of block b − 2
  read out of the received bank.
* REP(b, e) needs RX(b) granted, block b open with e in its set, the
  first beat of the segment in the intake buffer, and the previous
  segment's beats used up.

Output backpressure therefore reaches ``rx_tready`` and does not overwrite
unsent samples. A replica segment must arrive without pauses. A pause
stalls the whole engine, clock gate included, so the data stays exact, but
the passes in flight are delayed and the throughput and latency figures no
longer hold.

Throughput
~~~~~~~~~~

A block of 128 samples arrives each 128 × 36 = 4,608 cycles, which is 18
frames. A block needs one RX pass, one REP pass per entry in its set and
one INV pass. INV(b) reads bins in natural order and needs all bins of
the last REP(b) in the bank. The last bin leaves the FFT 255 + P + 255
cycles after that REP frame starts and reaches the bank about 10 cycles
later, which is more than two frames. INV(b) can therefore start in the
third frame after the last REP(b) at the earliest, and the two frames in
between serve RX(b + 1) and REP(b + 1) when their data is ready.

At full load, with each entry touching each block, the frames divide as
follows.

=======  ================  =================  ============  ==================================
Entries  Passes per block  Frames used of 18  Spare frames  Passes of block b + 1 before INV(b)
=======  ================  =================  ============  ==================================
14       16                16                 2             none
15       17                17                 1             RX(b + 1)
16       18                18                 0             RX(b + 1), REP(b + 1, 0)
=======  ================  =================  ============  ==================================

In each case INV(b) starts three frames after the last REP(b). At 16
entries INV(b) waits behind REP(b + 1, 0), so a pause in that segment
delays block b, and no frame is spare to make up a lost one. 14 entries
are planned, and more stand only if the workload and latency runs show
them. The testbench's workload run prints ``FIGURE block_interval_cycles
N``, the mean interval between ``out_tlast`` beats over at least eight
blocks in steady state, and N must not exceed 4,608.

The framer's skid buffer holds 16 samples. At the nominal rate of
one sample per 36 cycles, that covers a pass in progress, the 256-cycle RX
read and a pause of the default limit ((256 + 256 + 64) / 36 = 16).

Latency
~~~~~~~

Latency runs from the last replica sample of block b (its TLAST accepted)
to the first cleaned sample of block b on ``out_``, without contention.
The bound is 900 cycles.

.. list-table::
   :header-rows: 1
   :widths: 58 22 20

   * - Stage
     - Budget (cycles)
     - Measured
   * - Rotator
     - 10
     - 7
   * - FFT, replica pass
     - 255 + P
     - 273 (P = 18)
   * - Delay ramp and bank write
     - 10
     - not measured alone
   * - Bank read and subtract
     - 5
     - not measured alone
   * - FFT, inverse pass
     - 255 + P
     - 273 (P = 18)
   * - First kept sample (n = 64 leaves at position 2) and output register
     - 5
     - not measured alone
   * - Sum of the stages
     - 540 + 2P
     - not measured alone
   * - Wait for the frame of INV(b)
     - 243 − P
     - not measured alone
   * - Total
     - 783 + P (813 at P = 30)
     - 807 (latency run, RTL)

INV(b) starts at the third frame boundary after the last REP(b) frame,
which is 523 cycles after the last replica sample whatever P is. The total
is therefore the rotator, that offset, the inverse pass and the output
register (10 + 513 + 257 + P + 3). A register added in the rotator, in the
FFT or on the output path adds one cycle. Registers in the ramp, the bank
write or the subtract read add nothing as long as the last bin is in the
bank 5 cycles before the INV frame starts, which holds for P + (added
registers) up to about 240. The testbench's latency run prints
``FIGURE latency_cycles N`` and fails above 900. The output streams sample
n as soon as samples 64 to n are stored, so ``out_tvalid`` can fall
between samples of a block. The output reads the received bank at most
every second cycle, so samples leave at most every second cycle, apart
from two in consecutive cycles after ``out_tready`` has held one back.

Replica table and block closing
-------------------------------

The table holds ``REPLICA_ENTRIES`` entries (14 planned, 10 to 16
accepted). An entry holds a packet's Doppler word, NCO phase, gain, delay,
first and last block, and a count of the segments it has seen. Its next
segment is for block first + (segments seen).

* A descriptor is accepted when its entry is free, as the interface,
  section Descriptors, describes.
* The replica set of block b is fixed when RX(b) is granted. It contains
  each valid entry that covers b.
* A segment of a valid entry for block nb waits until RX(nb) has been
  granted. Its first beats fill the intake buffer, and ``rep_tready`` then
  stays low. It is used in REP(nb, e) when the entry is in the set of nb
  and nb is open. When the entry is not in the set, because
  its descriptor was accepted after RX(nb), the segment is dropped, and the
  entry still advances its count and phase.
* An entry frees when the REP pass of the segment for its last block is
  granted, when that segment is dropped as late, or when the entry is
  retired. The rest of that segment can still be arriving.

Block b closes when one of these holds:

1. every entry of its set that is still valid has had its REP(b) pass
   granted,
2. the segment waiting on ``rep_`` belongs to a valid entry whose next
   block is later than b, after which block-major order allows no more
   segments for b,
3. RX(b) was granted more than ``BLOCK_TIMEOUT`` core cycles ago.

The two open blocks close independently, and INV passes are still granted
in block order. At the close, each entry of the set that has not delivered
is retired and freed, so its later segments are dropped as unknown. No rule closes a
block because later windows arrive. During a burst on ``rx_``, RX(b + 2)
waits for INV(b) and ``rx_tready`` holds back further samples, so replicas
that are on time are not retired. The reset value of ``BLOCK_TIMEOUT`` is
two block periods at 904 ps. The timer of an open block is compared with the current
``BLOCK_TIMEOUT``, so a block that has already waited longer when the value
is lowered closes at once.

A segment carries only its entry number, so a retired packet's remaining
segments cannot be told apart from those of the entry's next packet,
whose descriptor can be accepted as soon as the retire frees the entry.
Each entry therefore keeps a 12-bit drain count of the segments that its
retired packets still owe. A retire adds L − nb + 1 to it, where L is the
packet's last block and nb the entry's next block, or L − nb when the
entry advances in the same cycle. While the count is not zero, the
entry's lookup is not valid. Its next segment is then unknown: it is
dropped up to TLAST, counted in ``SEG_UNKNOWN``, closes no block by rule
2, and lowers the count by one, and the count and phase of a new packet
on the entry do not advance. Reset clears the counts.

Under rule 4 of the interface, section Upstream rules, the retired
packet's remaining segments all come before any segment for a later
block, so they are exactly the segments drained, at any timing. The next
packet on the entry starts at L + 3 or later, and its own segments are
used. If the remaining segments never come, the entry drains as many of
the segments that come next for it, so its next packet loses them and its
later segments are taken one or more blocks early. That packet then ends
short and is retired owing as many, so the loss passes to each later
packet on the entry until as many extra segments come for it or the core
is reset. No entry is held busy, and nothing waits for ever.

Once a REP pass has started, a cycle in which the intake buffer holds no
beat of the segment stalls the engine. The consecutive stall cycles of one
pause are counted, and the pause ends the segment in its
(``PAUSE_LIMIT`` + 1)-th stall cycle, or in its next stall cycle when
``PAUSE_LIMIT`` is lowered below the count. The interface, section Replica
segments, gives the gap on ``rep_`` that this takes. The pass completes
with zeros in place of the missing samples and is accumulated, and the
rest of the segment up to TLAST is dropped. The entry is retired, unless
the segment is for its last block, because the entry then freed at the
grant, or unless a block close has already retired it during the pass. In
the first case a new descriptor may hold the entry by then, and it keeps
it. An entry that a
close and a pause retire in the same cycle is retired and counted once.
Release 1.0 retired and counted such an entry again at the end of the pause,
which ECO 1 corrects in release 1.1.

A segment is the beats up to and including TLAST. Beats 0 to 255 are used.
A segment that ends early is completed with zeros, and beats after the
256th are dropped up to TLAST.

Error handling
--------------

No error stops the block. Each event below is counted in a status
counter (the interface, section Registers).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Event
     - Action
     - Counter
   * - Segment whose entry is free, drains a retired packet, or is not
       below ``REPLICA_ENTRIES``
     - Dropped up to TLAST. A drain count falls by one.
     - ``SEG_UNKNOWN``
   * - Segment of an entry that is not in the set of its block
     - Dropped up to TLAST. The entry advances.
     - ``SEG_LATE``
   * - Entry of the set that has not delivered when its block closes
     - Retired and freed. Its drain count grows by the segments that its
       packet still owes.
     - ``RETIRED``
   * - Block closed by its timeout
     - Closed, and its missing entries retired.
     - ``BLOCK_TIMEOUTS``
   * - Used segment of other than 256 beats
     - Completed with zeros or cut.
     - ``SEG_LENGTH``
   * - Pause longer than ``PAUSE_LIMIT``
     - Pass completed with zeros, rest dropped, entry retired and its
       drain count grown unless the segment was for its last block.
     - ``PAUSES``, and ``RETIRED`` for a retired entry
   * - Descriptor with an entry number not below ``REPLICA_ENTRIES``
     - Accepted and discarded.
     - ``DESC_REJECTED``

A dropped segment counts once, by the reason for the drop, and its length
is not checked. Nor is the length of a segment that a pause ends.
``BLOCKS_OUT`` counts blocks whose last sample has left.

Clocks and resets
-----------------

=============  ============  ==========  ====================================
Clock          Port          Period      Domain
=============  ============  ==========  ====================================
core           ``clk``       0.904 ns    all logic except the register
                                         port's configuration side
configuration  ``cfg_clk``   10 ns       register port, asynchronous to
                                         ``clk``
=============  ============  ==========  ====================================

The functional mode uses these periods. In the scan shift mode both clocks
run at 5 ns with ``scan_en`` high. Timing holds at SS, 0.63 V and 100 C
with 5% OCV, and hold also at FF. Clock uncertainty is 27 ps for setup and
8 ps for hold.

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-flop ``reset_sync`` of its own and is used as a
synchronous reset, because the kit's scan flops have no asynchronous
reset. Hold each reset low for at least eight cycles of its clock, with
the clock running. Clock-gate enables include the reset, so that gated
registers see it.

A core reset alone clears the replica table, the scheduler, the blocks in
flight, the status counters, the output stream and the control registers,
which return to their reset values. It keeps both lookup tables. Sample
numbering restarts at 0, so the first window waits for 256 samples and
samples 0 to 63 are not output. The configuration side keeps running,
and the register port keeps an access that it has acknowledged until the
request falls, so the access is not taken again.

A configuration reset alone clears only the configuration side of the
register port. The core keeps running with its registers, counters and
tables unchanged. The interface, sections Register port and Where requests
meet, gives what happens to an access in progress at either reset.

The register port crosses with a four-phase level handshake. The request
is synchronized into ``clk`` and the acknowledge back into ``cfg_clk``.
The configuration side holds address, write data and direction from the
edge that samples the request until one ``cfg_clk`` period after the
request falls, longer than the core takes to see the fall. The core
writes the read data in the cycle before it raises the acknowledge, and
not again before the next request. It takes no access while it
acknowledges one, a core reset included. Neither side loads these levels
while they change.
These crossings and the two reset inputs are bounded by a maximum delay of
one ``clk`` period and have no hold check.

Floorplan
---------

Area
~~~~

The outline is a rectangle of 1.4:1 at 54% starting utilization, counting
macros and standard cells against the core area. It is fixed at RTL freeze
from the measured synthesized area.

===================  =====  =============  =========
Macro                Count  Size (um)      Area (um²)
===================  =====  =============  =========
fakeram7_256x32      3      8.36 × 42.0    1,053
fakeram_256x128      2      16.72 × 84.0   2,809
fakeram_256x64       2      16.72 × 42.0   1,404
fakeregfile_128x64   1      8.36 × 33.6    281
fakeregfile_64x64    1      8.36 × 28.0    234
fakeregfile_32x46    1      6.08 × 16.8    102
Total                10                    5,884
===================  =====  =============  =========

The macros take about 5,900 um².

The standard cells are estimated at 7,000 um² for about 50,000 cells and
7,000 flops. The 7,000 scan flops of 0.36 um² take 2,550 um², the 43,000
other cells about 3,900 um², and placement buffers and the clock tree add
about 8%. By unit the planned cell counts are FFT 20,000,
rotator 6,000, table and scheduler 7,000 at 14 entries, delay ramp 4,500,
accumulate and subtract 5,000, framer and output 3,000, and register port
and control 3,000. ``REPLICA_ENTRIES`` is set after the first synthesis to
come nearest 50,000 cells, as far as throughput allows.

The core area is (5,884 + 7,000) / 0.54 = 23,860 um², which gives a core
of about 182.8 × 130.5 um (483 rows of 0.27 um).

The synthesis of the full design at RTL freeze measured 6,560 um² of
standard cells in 46,350 cells with 8,750 flops. The outline follows from
that figure: (5,884 + 6,560) / 0.54 = 23,044 um², so a core of 1.4:1 needs
sqrt(23,044 / 1.4) = 128.3 um of height, which is 476 rows of 0.27 um
(128.520 um), and 1.4 × 128.520 = 179.928 um of width, which is 3,332
sites of 0.054 um. The die adds a margin of 2.16 um on every side for the
pins, so it is 184.248 × 132.840 um (24,476 um²).

These numbers are fixed in the floorplan script. A later change of the RTL
or of synthesis leaves the outline where the chip floorplan expects it,
and moves only the starting utilization, which the floorplan check reports
for the netlist that it reads.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed from the data flow, west to east. Each macro has its
pins on its west side in R0, so a macro whose pins must face east is
mirrored (MY). No macro is turned by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Macro
     - Place
     - Pins face
   * - overlap RAM
     - west third, 16 um from the west edge, flush with the south edge
     - east (MY), toward the framer and the FFT input
   * - quarter-wave table
     - flush with the north and west edges, in the north-west corner
     - east (MY), toward the rotator
   * - FFT delays 128, 64, 32
     - flush with the north edge in stage order from west to east, spread
       evenly between the west column and bank A
     - west (R0)
   * - delay table
     - flush with the south edge, 18 um west of received bank A, near the
       ramp
     - west (R0)
   * - replica bank A, received bank A
     - west column of the bank pair, replica bank flush with the north
       edge, received bank flush with the south edge
     - east (MY), into the channel
   * - replica bank B, received bank B
     - east column, flush with the east edge, placed the same way
     - west (R0), into the channel

The accumulate, subtract, store and output logic sits in the channel
between the two bank columns. The inverse pass carries one or two pipeline
registers on its way from the channel back to the FFT input, within the
bank read and subtract budget.

The margins follow from two rules. A macro lies flush with an edge or at
least 14 um from it, and no row band beside a macro is narrower than
14 um, because such rows get no taps. Rows are also cut 2 um around each
macro for taps and end caps. The placement therefore keeps 16 um from an
edge and 18 um between neighbouring macros. A soft halo of 5 um on the pin
side of each macro leaves room for hold buffers.

* A bank column is 84 + 42 = 126 um high, which leaves a band of 4.5 um
  between its two banks. A hard placement blockage covers that band, and
  the rows that cross it are cut.
* The channel is 30 um wide, which holds 14 um of rows, the two 5 um
  halos and the 2 um row cut on each side, with 2 um to spare.
* The bank pair is 16.72 + 30 + 16.72 = 63.4 um wide, so bank A starts
  about 116.5 um from the west edge of the measured 179.9 um core.
* The quarter-wave table lies flush in the north-west corner. The FFT
  delays then lie between 8.36 + 18 = 26.4 um and 116.5 − 18 = 98.5 um
  from the west edge. They are 22.8 um wide together, which leaves two
  gaps of 24.7 um. With the table 16 um from the west edge, as first
  planned, the gaps would be 16.7 um, under the 18 um that the row rule
  needs.
* The west side leaves 128.5 − 84 = 44.5 um between the overlap RAM and
  the quarter-wave table for the framer and the rotator. West pins are on
  M6, which passes over the table.

Pins
~~~~

=====================================  ======  ====
Interface                              Edge    Pins
=====================================  ======  ====
``rx_``, ``rep_``, ``desc_``           west    171
``out_``                               east    35
register port, clocks, resets, scan    south   104
=====================================  ======  ====

The die is 2.16 um larger than the core on each side, to leave room for
the pins. West and east pins are on M6, because bank B on the east edge
blocks M4 there and macros block only M1 to M4. South pins are on M5. The
171 west pins have 0.76 um each along 130.5 um, which is about 12 tracks
of M6. Each port is registered at the boundary, and no clock-gate enable
or engine stall is computed from a port in the same cycle.

Signals are routed on M7 and below. M8 and M9 carry power.

Clock tree
----------

``clk`` enters at the south edge. Each unit has its clock gate high in the
tree, next to the root, and at least 90% of flops sit behind a gate. With
no input and an empty table only the framer's input watch and the register
port keep a running clock.

The engine clock drives the rotator pipeline, the FFT, the delay ramp, the
accumulate pipeline and the subtract read pipeline. Its gate stops the
clock when a REP pass lacks its next beat, and when the engine is idle at
frame position 0 with nothing in flight and no table write waiting. Each
engine edge is one step, so the datapath units have no stall inputs. The
FFT delay macros hang on the FFT's register tree, because their read
timing depends on where the clock arrives at them. Gate enables are
computed from registered state only, and each gate takes ``scan_en`` on
its test enable.

Idle enables
~~~~~~~~~~~~

The idle-power target makes the clock-gate and SRAM enables part of the
function. With no input and an empty table, once the last block has left
and the engine has drained, the enables below are low in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Enable
     - Drives
     - Idle
   * - framer gate
     - input framer behind its port watch
     - low
   * - control gate
     - replica table, segment intake, block tracker and scheduler
     - low
   * - engine gate
     - rotator, FFT, delay ramp, accumulate and subtract pipelines
     - low
   * - store gate
     - received store
     - low
   * - output gate
     - output stream
     - low
   * - register gate
     - control and status registers
     - low
   * - descriptor gate and the 14 entry gates of the replica table
     - descriptor register and the table entries
     - low
   * - lookup gate of the replica table
     - lookup registers of the front entry
     - low
   * - 8 beat slot gates and the pass gate of the segment intake
     - beat queue and pass settings
     - low
   * - 2 record gates of the block tracker
     - block number and waiting entries of each record
     - low
   * - sample gate, skid gate, 16 skid slot gates and read hold gate of the
       input framer
     - sample register, skid buffer and overlap RAM read hold
     - low
   * - segment gate of the rotator
     - phase step and gains
     - low
   * - operand gate of the subtractor
     - received and replica operands
     - low
   * - lower bin gate and read hold gate of the received store
     - lower bin of a received pair and the engine read hold
     - low
   * - even, pair and sum gates of the accumulator
     - even bin, pair and sum registers
     - low
   * - 4 queue slot gates of the output stream
     - output queue
     - low
   * - chip enables of the overlap RAM, the quarter-wave and delay tables
       and the four banks
     - seven single-port macros
     - low
   * - read and write enables of the three FFT delay macros
     - FFT feedback delays
     - high

The register gates hang below the unit gates and open only in the cycles
in which their registers take new data, so they are low when idle as well.
The FFT delay macros shift one word at every engine step, so their enables
are tied high, and their clock pins, which hang on the engine clock, stay
still instead. The port watch registers of ``rx_``, ``rep_`` and
``desc_``, the event capture of the status counters, the core side of the
register port and the reset synchronizers run on the ungated clock and have
no enable. ``make check-idle`` runs the testbench's workload run on the RTL
and fails when one of the low enables is high, or one of the FFT delay
clock pins toggles, anywhere in its idle window of 2,500 cycles.

The skew target is 30 ps and the insertion delay must stay under 350 ps,
which needs LVT clock buffers (an RVT tree was estimated at about 380 ps).
``cfg_clk`` has a separate small tree.

The tree is built with BUFx12f, BUFx8 and BUFx6f in LVT on M5 wire values,
with leaf clusters of at most 16 sinks within 20 um. The SRAM clock pins
are taken off the clock before the tree is built, because the tree builder
would give them a tree of their own, clocked well ahead of the registers.
Afterwards each SRAM gets a BUFx12f of its own on the parent net of its
nearest leaf. Its clock pins are about 25 fF each, and hung straight on a
leaf with 30 flops they took that leaf's slew to 160 ps.

In run release-4 the registers of ``clk`` see 231.4 to 246.4 ps of
insertion at SS (15.0 ps of skew), the SRAM clock pins 245.8 to 265.1 ps,
and the registers of ``cfg_clk`` 67.2 to 68.6 ps. The largest register
clock slew at TT is 20.9 ps against the 60 ps limit.

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 every
2.7 um and on M7 every 5.4 um, and a mesh on M8 and M9 of
straps 2 um wide, one VDD and one VSS every 7.2 um, joined by via stacks.
M5 straps every 1.35 um also run over each macro and join its M4 supply
pins. M8 and M9 carry no signals, so their straps are as wide as the rules
allow.

The static drop must stay within 3% of 0.63 V, which is 18.9 mV on each
rail, measured from M9 bumps on a staggered grid of 40 um with VDD and VSS
alternating. Each bump is a 16 um pad that feeds every strap of its net
under it. The ten macros draw 3 mW each by the requirement, 30 mW in all.
The standard cells were estimated at 13 mW at full load and measured at
26.2 mW by the sign-off command (run power-full): 12.0 mW in the flops,
9.5 mW in the logic and 4.6 mW in the clock tree, with 0.4 mW of leakage.

A first grid with M5 and M6 every 5.4 um, M7 every 10.8 um and 1.6 um
straps on M8 and M9 every 20 um dropped 18 mV in the open rows and 63 mV
beside the FFT delay macros, against 18.9 mV. The denser M5 straps shorten
the thin M2 rails between vias, and the wide top straps spread the bump
current. That grid, with M6 still every 5.4 um, gave 18.6 mV (2.95%) on
VSS in run release-2, which left 0.3 mV of margin. Halving the M6 pitch as well brought the
drop to 14.3 mV (2.27%) on VSS and 12.9 mV (2.05%) on VDD in runs
release-3 and release-4, 4.6 mV inside the limit. The worst point is at the supply pins of
the 32-deep FFT delay macro on the north edge. The analysis charges each
SRAM the kit's Liberty power and the requirement's 3 mW on top of it:
6.1 mW for each single-port SRAM and 9.1 mW for each of the three register
files, whose two clock pins draw 3 mW each. It is therefore pessimistic
against the requirement's 30 mW by 40 mW in all.

Scan
----

The block has full scan in eight chains. Seven chains are on ``clk``. The
plan estimated about 1,000 flops each and none longer than about 1,100, for
7,000 flops. The synthesized design has 8,750 flops, 8,663 of them on
``clk``, and eight scan ports allow only seven clk chains, so the chains are
balanced at 1,237 and 1,238 flops.
One chain is on ``cfg_clk`` and holds the register port's configuration
side. No chain mixes clocks, so no lockup latches are needed, and no chain
ends on the first stage of a synchronizer. Each clock gate takes
``scan_en`` on its test enable, so that the shift clock reaches all
flops. A load of 1,238 flops at 5 ns takes 6.2 us.

Flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement. The RTL declares ``scan_in``
and ``scan_out`` and ties ``scan_out`` low until the chains are stitched.
Note that the kit's scan flop has only an inverted output, so data inverts
at each stage of a chain, and the shift simulation predicts the pattern
from the chain length.

Threshold voltage
-----------------

LVT is used for most logic and for the clock tree, RVT where timing allows
and SLVT only on paths that need it, on at most 35% of cells. Idle
standard-cell power (no input, empty table) must stay under 15% of full
load at SS and 100 C, where leakage is highest. At the 35% SLVT ceiling,
leakage alone is estimated at 1.4 mW against an idle allowance near 2 mW,
so the idle limit, not the SLVT ceiling, bounds SLVT use. SLVT cells are
swapped back where slack allows after closure.

Release 2.0 power plan
----------------------

Release 2.0 lowers the full-load power and changes nothing else that you
can see at the ports. The clock, latency, throughput, idle ratio, gating
share, SLVT share, fanout, IR drop and outline targets of this
specification stay as they are, and the testbench and the model stay as
they are.

Basis
~~~~~

Run power-1 (``make power-analysis`` on release 1.1's routed database,
recorded in Full-load power of release 1.1, by unit, macro, register and
clock branch) measured 66.3 mW at SS in the workload's full-load window:
26.3 mW of standard cells and 40.0 mW of the kit's SRAM views, within 0.2%
of the sign-off power of the same window. The limits' fixed charge of 3 mW
for each SRAM (30 mW) is left out of the base, because no change of the
design moves it. Of the 66.3 mW, 17.2 mW serves no function:

* 12.2 mW in macro clock edges without a read or a write. The kit's views
  charge 1.345 pJ for each edge on every SRAM clock pin, whatever the
  enables do, and the seven single-port SRAMs are clocked in every cycle
  while they are used in 7% (received banks) to 87.5% (tables) of them.
  The three FFT delay macros use every edge at full load.
* 4.4 mW in the clock pins of flops that load a value they already hold,
  1.9 mW of it in the replica table, whose descriptors change once per
  packet and whose phase and next block change once per pass, and which
  is clocked in every cycle.
* 0.6 mW in the FFT butterflies, whose sums are dropped in the half of each
  stage's frame in which the stage passes its feedback.

The rotator and the ramp hold their inputs outside their passes and draw
nothing there, and the twiddle multipliers work in every cycle of the
window.

Measures
~~~~~~~~

Savings are at SS in the full-load window, from run power-1's activity.
Costs count cells of synthesis and the hold buffers that the flow's repair
is expected to add.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - Measure
     - Saving (mW)
     - Of it, SRAM views
     - Cost in cells
   * - M1. Per-access clock gates on the seven single-port SRAMs
     - 12.22
     - 12.17
     - 7 clock gates in place of 7 clock buffers, and up to about 340 hold
       buffers at SRAM inputs
   * - M2. Clock gates on registers that load without new data
     - 4.38
     - none
     - 57 clock gates and their enable logic, against about 1,670 hold
       and write-select multiplexers that the gates replace
   * - M3. Operand isolation in the butterflies of FFT stages 1 to 4
     - 0.22
     - none
     - 256 AND gates and 16 flops
   * - Sum
     - 16.82
     - 12.17
     - 1,470 standard cells fewer at synthesis (45,131 against 46,601)

**M1, SRAM clock gates.** Each single-port wrapper (``sram_1rw_*``) gets a
gate wrapper of its own, ``sram_clock_gate``, between its clock input and
the macro's clock pin. It holds one ICGx8DC_ASAP7_75t_L, with the wrapper's
``enable`` on its enable and a new ``test_enable`` input, tied to
``scan_en`` as at every other gate, on its test enable. The macro then sees
an edge only in the cycles in which it is read or written. The flow places
each gate at its macro's clock pin, and the gate's clock pin (about 5.7 fF)
is a sink of its unit's register tree, which is built to the gates. The
clock buffer that each of these SRAMs gets after the tree today goes.
``clock_gate`` keeps its x1 cell, which into a macro clock pin and its
wire (about 27 fF) would give about 190 ps of delay and a 385 ps
transition at SS, over the sign-off slew limit of 320 ps and the macros'
227 ps.

The saving is the clock-edge charge of each pin times its share of cycles
without an access (overlap RAM 2.69 mW, received banks 2.77 and 2.72,
replica banks 1.75 and 1.51, tables 0.37 each), 12.17 mW in all. It rests
on the kit's typical-only SRAM views, so it is an estimate. From the kit's
SS Liberty, each gate draws 3.7 to 7.1 uW of its own, which is its internal
power at its macro's access rate, the charge of its clock pin on the tree
in every cycle and its leakage. The seven gates draw 0.036 mW, and their
output nets, which today's buffers drive in every cycle, switch at the
access rate (0.035 mW). The seven buffers that go drew 0.121 mW in run
power-1. M1 thus saves 12.17 mW of SRAM views and 0.05 mW of standard
cells.

The design reads a macro's data only in the cycle after a read, and the
macro holds it between accesses, so the function does not change as long
as every consumer keeps to that rule. The macro models make their read data
unknown on each edge without a read, and that is how the testbench finds a
consumer that takes the data late, for example after an engine stall
between read and use. Once the gate stops those edges, the models can no
longer do so, and M2 regates ``store.engine_hold``, which takes the
received banks' read data, in the same release. Assertions in the RTL
therefore keep the rule, on each unit's own clock (the wrapper's clock
input, ahead of the SRAM gate). In each single-port wrapper the gate's
enable and the macro's chip and write enables must equal the wrapper's
``enable`` and ``write`` in every cycle, and in the input framer, the
received store, the replica accumulator and the subtractor, read data may
be taken only on the edge right after a read of its macro.

No checker sits beside the testbench, because the sign-off does not let a
testbench bind into the design. A rule on the ungated core clock would
also fail the correct RTL, because each of these SRAMs and its consumers
stall together on their unit's clock. The assertions run on the RTL only,
since the netlists keep no unit clock at the macros, and the equivalence
check proves both netlists equal to the RTL instead. The quarter-wave and
delay tables load a word on every edge, and only the callers' valid
pipelines select the words that follow a read, so they have no assertion
of their own. Each fault under ``tests/cases`` that the sign-off
configuration lists (a wrapper that skips a read of a word its macro still
holds, and a late or unread take in each of the four consumers) must fail
the testbench.

In release 1.1 each SRAM's buffer took its input from the parent net of
the nearest leaf buffer, so the macro's clock arrived about level with the
registers of that leaf (258 to 266 ps at SS). The gate's clock pin is
clocked where those registers are, and into about 27 fF at 10 to 30 ps of
input slew the kit's Liberty gives the gate 32 to 36 ps of delay and a
43 ps transition at SS, and 17 to 19 ps and a 20 ps transition at FF. With
the 5% derate and the gate's own load on its leaf, the macro's clock
arrives about 32 to 41 ps later at SS than in release 1.1 (about 290 to
307 ps), and 17 to 21 ps later at FF.

Setup into the macros from the address, data and write inputs gains at
least 32 ps. The enable now ends at the gate, whose setup time at SS
(about 80 ps) is about 30 ps longer than the macro's, so the enable keeps
the slack it has at the macro today less about 30 ps, at least about
90 ps. Hold into the macros loses the shift at FF and the read paths
lose the shift at SS. With the larger shift at each corner on release
1.1's figures from run power-1 (the flow's parasitics, the macros' 10%
derate), the estimate is:

=======================  ===============  ====================  =====================  ==========================
Macros (ps)              Hold at FF, 1.1  Hold at FF, estimate  Read slack at SS, 1.1  Read slack at SS, estimate
=======================  ===============  ====================  =====================  ==========================
replica banks            22.4, 25.6       1.4, 4.6              434, 438               393, 396
received banks           34.5, 36.8       13.5, 15.8            254, 249               212, 208
overlap RAM              28.8             7.8                   506                    464
rotator and ramp tables  25.2, 27.7       4.2, 6.7              572, 576               530, 535
=======================  ===============  ====================  =====================  ==========================

Hold stays positive at every macro, but the replica banks, the tables and
the overlap RAM fall under the 12 ps margin to which the flow repairs hold.
The repair is expected to buffer some of their 338 input pins that are not
tied, up to about 340 cells drawing up to about 0.1 mW. Run power-1 reports
only the worst pin of each macro, so that count is a bound. All macro
timing rests on the typical-only views with their 10% derate, so these
figures are estimates. The placed and routed timing of every SRAM clock pin
and its paths at SS and FF, in release 2.0's record, replaces them.

The FFT delay macros keep their clocks and their buffers. They shift one
word at every engine step, so a per-access gate would save nothing at full
load, and the engine gate already stops them when the engine is idle. A
gate there would also delay their clock by about 35 ps at SS, which sets
their read timing (557 to 566 ps of slack), and take about 20 ps from
their input hold (22.3 to 31.7 ps at FF). Their clock pins stay on the
FFT's register tree.

**M2, register clock gates.** Each group below gets a ``clock_gate`` whose
enable covers every condition on which its flops load, computed from
registered state, so its flops see an edge only in cycles in which one of
them loads. The saving
is the flops' clock-pin power (about 1.0 uW each) in their unchanged loads,
plus an estimated 70% of the clock tree below the new gate, less about
3 uW for each gate.

The groups as built are below. The saving of each assumes about 0.55 uW of
tree for each flop, which is run power-1's tree power of the branch over its
flops.

.. list-table::
   :header-rows: 1
   :widths: 46 30 8 8 8

   * - Registers
     - Gate enable
     - Flops
     - Gates
     - Saving (mW)
   * - replica table entries, one gate an entry
     - ``entry_written`` of the entry, or reset
     - 1,722
     - 14
     - 2.34
   * - descriptor register
     - ``desc_ready``
     - 96
     - 1
     - 0.13
   * - table lookup registers
     - not ``lookup_fresh``
     - 88
     - 1
     - 0.12
   * - framer skid buffer, one gate for the buffer and one below it for
       each slot
     - ``sample_taken``, then ``sample_taken`` and the slot's tail
     - 512
     - 17
     - 0.70
   * - framer sample and read hold
     - ``rx_tready``, ``read_issued``
     - 64
     - 2
     - 0.08
   * - intake beat slots, one gate a slot
     - ``beat_taken`` and the slot's tail
     - 264
     - 8
     - 0.30
   * - intake pass settings
     - ``dispatch_use``
     - 70
     - 1
     - 0.09
   * - tracker block and waiting set, one gate a record
     - reset, or a grant, close or freed entry of the record
     - 56
     - 2
     - 0.07
   * - rotator phase step and gains
     - ``in_valid`` and ``in_first``
     - 48
     - 1
     - 0.06
   * - subtractor operands
     - ``fetched``
     - 80
     - 1
     - 0.10
   * - store lower bin and ``engine_hold``
     - even received bin, ``engine_read_issued``
     - 96
     - 2
     - 0.12
   * - accumulator lower bin, pair registers and write registers
     - ``bin_even``, ``bin_odd``, ``pair_valid``
     - 307
     - 3
     - 0.24
   * - output queue slots, one gate a slot
     - ``read_data_valid`` and the slot's tail
     - 132
     - 4
     - 0.03
   * - Sum
     -
     - 3,535
     - 57
     - 4.38

Each replica-table entry gate opens on every load of its entry and while
reset is asserted. The entry loads on a descriptor, on the advance of a
pass or of a late segment, on a retire at a close or by a pause and on
the free at its last block, and on each change of its drain count, which
together make ``entry_written``. A gate that missed the retire would leave
``entry_valid`` set, so that the entry never frees and the descriptor port
stalls, one that missed the reset would leave the entry valid after a core
reset in mid-traffic, one that missed the late advance would leave the
phase short by 128 D, and one that missed a drain update would take a
retired packet's segment as the next packet's. The table clock runs in
every cycle with such a load, because a drop or a pause needs a segment
in the intake and a close needs a block in the tracker. At full load the entries are
written in about 130 of the window's 36,864 cycles, so opening on every
write costs under 1 uW.

The accumulator's lower bin register (``lower_bin``) loads on ``bin_even``
and its pair registers (``pair_lower``, ``pair_upper`` and ``pair_old``) on
``bin_odd``, a cycle before ``pair_valid``, so each group has a gate on its
own condition.

``subtractor.feed_data`` and ``scheduler.rx_feed`` stay ungated and out of
the saving (0.06 mW). They load zero in every engine cycle without data, so
a gate on their load condition would save nothing, and a gate on
``operands_valid`` or ``rx_pending`` would miss the load that clears them
and OR the stale value into every later FFT input sample.

The lookup registers loaded in every cycle, and their gate opens only when
the looked-up entry changed or was written or reset in the cycle before.
Outside that they would reload the value they hold, so they hold the same
sequence of values. ``registers.access_read_data`` and the table write data
stay ungated, because the register gate above them is open in only 9 cycles
of the window.

A gate sits above the leaf buffers of its flops, so its clock arrives about
60 to 80 ps ahead of theirs. Its enable path has that much less time than
the flop inputs it replaces, which is ample for a decode of registered
state at 904 ps. A flop loses its hold multiplexer only where its own load
condition is its gate's enable. The skid buffer's word flops keep their 512
write selects under the buffer's one gate, and entry fields that load on
fewer events than their entry's gate keep theirs, so at most about 1,400 of
the 2,600 hold multiplexers in these groups go. As built, about 1,670 flops
lost their hold or write-select multiplexer, because the skid, beat and
queue slots got gates of their own, while the table entries, the lookup and
the tracker records keep theirs. The port watch registers,
the event capture and the reset synchronizers (225 flops, 0.18 mW) stay
ungated, as the idle enables require.

**M3, operand isolation.** In the butterflies of stages 1 to 4, whose
select bit holds for 128, 64, 32 and 16 cycles, both adder operands are
ANDed with the select bit, so the adders hold at zero while the stage
passes its feedback. This removes about 95% of those stages' switching on
unused inputs (0.28 mW), less about 0.03 mW in the AND gates themselves.
Stages 5 to 8 switch their select every 8, 4, 2 and 1 cycles, where
isolation would switch about as often as it saves, so they stay as they
are. The select bit reaches the AND gates from a registered copy in each
stage (16 flops in all, about 0.03 mW), so that the wide fan-out leaves the
select logic's own path, and the saving is about 0.22 mW. The AND gate adds
about 10 ps at SS to the butterfly paths, which had 61 to 107 ps of setup
slack in stages 1 to 4 on the flow's parasitics.

Effects
~~~~~~~

* Timing. M1 moves the single-port SRAMs' clocks about 32 to 41 ps later
  at SS and 17 to 21 ps later at FF, M2 adds clock-gate enable paths of
  ample slack, and M3 adds one gate to paths with at least 61 ps of slack.
  The setup target at SS (release 1.1 at +27.7 ps) and the hold target at
  FF (release 1.1 at +12.6 ps) must hold as before.
* Latency and throughput. No measure adds a register stage, so the latency
  stays at 807 cycles (limit 900) and the block interval at 4,096 cycles.
* Scan and the shift mode. Every new gate takes ``scan_en`` on its test
  enable, so in shift mode every flop and every SRAM sees the shift clock
  as today. M3's 16 select copies and six tracker flops that now feed a
  gate enable join the chains, which hold 1,239 and 1,240 flops on the core
  clock and 87 on the configuration clock. 64 more test-enable pins join
  the ``scan_en`` tree.
* Idle. Every new gate sits below a unit gate that is off when idle, so the
  idle standard-cell power stays at about 0.96 mW, and its share of full
  load rises from 3.6% to about 4.3% (limit 15%). The new gate enables join
  the idle enables table, low when idle, and ``make check-idle`` checks
  them.
* Gating share and SLVT. Every flop behind a gate today stays behind one,
  so the share stays near 97% of about 8,770 flops. The new cells are LVT or RVT
  unless timing needs SLVT, so the SLVT share stays near 6%.
* Fanout. The entry and slot enables keep the multiplexer selects they
  drive today, less those that go, and each drives one gate more, so the
  register fanout (24) is not expected to grow.
* IR drop. The analysis charges each SRAM its Liberty power plus 3 mW, so
  M1 lowers the drawn power by 12 mW. The worst point is at the supply
  pins of the 32-deep FFT delay macro, whose power does not change, so the
  drop there is expected to stay at about 2.27% (limit 3%). This is an
  estimate until the release's sign-off measures it.
* Outline and size. The outline is fixed. The 1,470 fewer cells at
  synthesis leave more room in the same core. Cells are a figure of the
  release, not a target.

Target
~~~~~~

From the base of 66.3 mW, the measures save an estimated 16.2 mW, which
gives 50.2 mW, of which 22.3 mW are standard cells and 27.9 mW SRAM views.
The measures as built save an estimated 16.8 mW, which gives 49.5 mW
(21.6 mW of standard cells), with a margin of 4.5 mW.
Release 2.0's full-load target, at SS on the workload's full-load window
and without the limits' fixed 30 mW, is:

=================  =========  ========  ======
Part               Estimate   Target    Margin
=================  =========  ========  ======
Standard cells     22.3 mW    24.0 mW   1.7 mW
SRAMs, kit views   27.9 mW    30.0 mW   2.1 mW
Total              50.2 mW    54.0 mW   3.8 mW
=================  =========  ========  ======

The margin, about a quarter of the estimated saving, covers the clock tree
that the flow builds below the new gates (70% of it is assumed to stop),
the hold buffers at the SRAM inputs (up to about 0.1 mW), the flow's timing
repair and glitch power, which the zero-delay activity leaves out. The SRAM
part of the estimate and of the target, and with it 12.17 mW of M1's
saving, rests on the kit's typical-only views, so it is an estimate. With
the limits' 30 mW on top, the sign-off command's power figure would be at
most 84 mW. ``make power-analysis`` on release 2.0's routed database judges
the release on the same basis as run power-1.

Compact derivative
------------------

The compact derivative is release 2.0's netlist laid out again at a
smaller fixed outline, for chips that carry many of these blocks. Its
function, clocks, modes, ports, pin sides, routing and supply layers,
macros and targets are the standard block's. Only the outline, the macro
placement, the supply bumps and the placement density differ, and each
configuration sets them in its own outline file
(``flow/outlines/standard.toml`` and ``flow/outlines/compact.toml``). The
floorplan, power grid and placement scripts and the floorplan check read
that file, and the sign-off's supply sources are generated from it
(``make supply-sources``). You build the compact block with
``make CONFIG=compact`` into ``build/flow_compact``. Both configurations
take the standard build's synthesized netlist.

Compact outline
~~~~~~~~~~~~~~~

The outline counts release 2.0's synthesized area of 6,467 um² of
standard cells and 5,884 um² of macros at 60% starting utilization:
(6,467 + 5,884) / 0.60 = 20,585 um² of core. At 1.4:1 the core needs
sqrt(20,585 / 1.4) = 121.3 um of height, which is 450 rows of 0.27 um
(121.500 um), and 1.4 × 121.5 = 170.1 um of width, which is 3,150 sites
of 0.054 um (170.100 um). With the standard block's pin margin of 2.16 um
on every side, the die is 174.420 × 125.820 um (21,946 um²), 10.3% less
than the standard die of 24,476 um². The floorplan stage reports 59.8%
starting utilization for release 2.0's netlist.

Compact macro placement
~~~~~~~~~~~~~~~~~~~~~~~

The standard block stacks each replica bank over a received bank in a
column on the east edge. Such a column is 84 + 42 = 126 um high, and the
compact core is 121.5 um high, so no column can hold a replica bank and a
received bank. The banks can't be turned either, because their pins are
on M4 along one side. The compact placement therefore keeps the replica
pair on the east edge and moves both received banks into one column of
their own, just west of replica bank A:

* The accumulator reads and writes both replica banks in consecutive
  cycles, so the replica banks still face each other across the 30 um
  channel, flush with the north edge. Bank A is mirrored (pins east) and
  bank B sits flush with the east edge (pins west). Below them the rows
  run 37.5 um high across the whole east side, which joins the channel to
  the south edge.
* The store writes the received spectrum from the FFT output and reads it
  back for the subtractor and the output stream. The two received banks
  are stacked in a column flush with the north edge, with their pins west
  (R0), toward the FFT output and the store logic. Their 42 + 42 um leave
  a band of 4.5 um, which is blocked and cut like the bands in the
  standard columns. The column's back abuts the back of replica bank A.
* The column ends 33 um above the south edge. Below it the rows of the
  west side run on into the rows under the replica banks, so the east
  side is reached through a passage 16.72 um wide and 31 um high (after
  the row cut), as well as over the macros on M6. Without the passage,
  the received column and replica bank A would form a wall of 33.4 um from
  the south edge to the north edge.
* The store's address and write data and the received banks' read data
  now cross the column or run through the passage. In release 2.0 the
  received banks' inputs have 235.2 and 279.0 ps of setup slack at SS and
  their read paths 341.4 and 343.4 ps (run power-3), against about
  50 um that the new position adds.

Positions are lower-left corners in um from the core's lower-left corner.

=================  ===================  =================  ======
Macro              Master               Position (x, y)    Orient
=================  ===================  =================  ======
replica bank B     fakeram_256x128      153.380, 37.500    R0
replica bank A     fakeram_256x128      106.660, 37.500    MY
received bank B    fakeram_256x64       89.940, 33.000     R0
received bank A    fakeram_256x64       89.940, 79.500     R0
quarter-wave       fakeram7_256x32      0.000, 79.500      MY
overlap RAM        fakeram7_256x32      16.000, 0.000      MY
FFT delay 128      fakeregfile_128x64   26.360, 87.900     R0
FFT delay 64       fakeregfile_64x64    55.100, 93.500     R0
FFT delay 32       fakeregfile_32x46    63.460, 104.700    MY
delay table        fakeram7_256x32      63.580, 0.000      R0
=================  ===================  =================  ======

The arithmetic, with the same rules as the standard block (a macro lies
flush with an edge or at least 14 um from it, no open row band beside a
macro is under 14 um, rows are cut 2 um around each macro, and each
macro has a soft halo of 5 um on its pin side):

* East side: 16.72 + 30 + 16.72 = 63.44 um for the replica pair, so bank
  A starts at 170.1 − 63.44 = 106.66 um, and the received column at
  106.66 − 16.72 = 89.94 um. The replica banks start at
  121.5 − 84 = 37.5 um, received bank A at 121.5 − 42 = 79.5 um and
  received bank B at 79.5 − 4.5 − 42 = 33 um. Both received banks abut
  bank A's back, received bank B over 37.5 of its 42 um. Abutting macros
  must meet back to back, and these do.
* North edge: the quarter-wave table lies flush in the north-west corner
  (0 to 8.36 um). The standard rule, which spreads the three FFT delays
  evenly between the table and the bank column with gaps of at least
  18 um, no longer fits: between 8.36 + 18 = 26.36 um and
  89.94 − 18 = 71.94 um there are 45.58 um for 22.8 um of macros, which
  leaves gaps of 11.4 um. The 64-deep and 32-deep delays therefore abut
  back to back, the 64-deep one with its pins west (R0) and the 32-deep
  one mirrored with its pins east (MY). The 128-deep delay starts 18 um
  from the table (26.36 um), the pair starts at 55.1 um, which leaves
  gaps of 20.38 um to the 128-deep delay and 20.4 um to the received
  column, in stage order from west to east.
* South edge: the overlap RAM lies 16 um from the west edge as in the
  standard block, and the delay table lies 18 um west of the received
  column (63.58 to 71.94 um), with its pins toward the ramp logic. It
  overlaps received bank B in height by 9 um, across a band of 18 um.
  Between the overlap RAM and the delay table the south edge has 39.2 um
  of rows.
* West side: 79.5 − 42 = 37.5 um of rows remain between the overlap RAM
  and the quarter-wave table for the framer and the rotator, against
  44.5 um in the standard block.

The only band under 14 um is the 4.5 um band of the received column. It
is a hard blockage of 16.72 × 4.46 = 74.6 um², with its rows cut. The
floorplan script finds such bands by query between any two stacked
macros, so the standard block's two bank-column bands (83.5 um² in all)
come from the same code.

Row area and density
~~~~~~~~~~~~~~~~~~~~

The figures below were measured on each configuration's database after the
scan swap and at placement. Cells exclude taps, and row area excludes the
taps' sites. The wall is the west face of the bank complex: received
bank A's column at 116.49 um in the standard block and the received
column at 89.94 um in the compact block. Free rows are rows less the soft
halos.

=================================  ==========  ================
Figure                             Standard    Compact
=================================  ==========  ================
Core (um²)                         23,124      20,667
Row area after cuts (um²)          15,377      13,148
Hard blockages (um²)               83.5        74.6
Soft halos (um²)                   2,282       2,282
Free rows west of the wall (um²)   11,134      6,819
Free rows east of the wall (um²)   2,078       4,146
Cells after the scan swap (um²)    7,106       7,106
Row fill after the scan swap       46.2%       54.0%
Row fill at placement              47.4%       55.4% (estimate)
Row fill at the end                50.1%       58.5% (estimate)
Placement density                  0.62        0.71
=================================  ==========  ================

The compact estimates take the standard block's growth of the cell area
from the scan swap to placement (2.5%) and to the end (8.3%). The
standard density of 0.62 sits 12 points above its final row fill, which
leaves the clock tree and timing repair room where the placer put the
cells. The compact density keeps the same headroom, 58.5 + 12 = 71%
rounded up.

The compact block moves area from the west to the east of the wall. The
standard placement put 6,053 um² of cells west of its wall and 1,233 um²
east of it. At a density of 0.71, the compact west side holds at most
4,840 um², so about 1,200 to 1,500 um² of the logic that sat west goes
through the passage or into the rows under the replica banks. The logic
that feeds the banks goes there first: the FFT's last stages, the delay
ramp, the store and the subtractor, all of which run from the FFT output
toward the banks in the data flow. The floorplan check fails a placed
design whose rows are fuller than the density on either side of the wall
or in the whole core, or whose cells and macros take 70% of the core or
more (about 63% expected at placement).

Compact pins
~~~~~~~~~~~~

The pins keep their edges and layers. Along the shorter edges there is
less room for each pin:

=====================================  ======  ====  ==============
Interface                              Edge    Pins  Edge per pin
=====================================  ======  ====  ==============
``rx_``, ``rep_``, ``desc_``           west    171   0.71 um
``out_``                               east    35    3.47 um
register port, clocks, resets, scan    south   104   1.64 um
=====================================  ======  ====  ==============

These are capacities, not the spacing. A west pin has room for 11 tracks
of M6 at 0.064 um, or 10.6 without the 5 um kept free at each corner. The
pin placer packs the pins toward the logic that they serve, so in the
compact floorplan the west pins lie between 7.6 and 59.2 um from the
south edge of the die (13.8 to 66.6 um in the standard block), some only
two M6 tracks apart, and none passes over the quarter-wave table. East pins pass over replica bank B on M6.

Port budgets
~~~~~~~~~~~~

Every port is registered at the boundary, as in the standard block, and
the port budgets of the integration notes stay as they are. The longest
path from a pin to its register shrinks with the die: 174.4 um of width
and 125.8 um of height against 184.2 and 132.8 um. The ``out_`` registers
sit in the east channel or under replica bank B, and the received banks'
data reaches them across replica bank A, through the output stream's
registers. No path from a port gains a macro or a longer route.

Compact power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid's straps are the standard block's, counted from the core's
lower-left corner: M9 straps 2 um wide, one VSS and one VDD every 7.2 um,
with VSS centres at 4.16 + 7.2k um and VDD centres at 7.76 + 7.2k um in
die coordinates. The compact core ends with a VDD strap at 166.16 um and
a VSS strap at 169.76 um.

The bumps follow the chip's staggered grid of 40 um, with VDD and VSS
alternating every 20 um along a row. For the compact die the grid is
centred: rows at y = 23, 63 and 103 um, and nominal centres at
x = 7.21 + 20k um, k = 0 to 8. Each bump moves to the nearest point that
lies on a strap of its net or midway between two, so that its 16 um pad
covers two or three straps of its net. This gives centres at 7.76, 25.76,
47.36, 68.96, 86.96, 108.56, 126.56, 148.16 and 166.16 um, 27 bumps as on
the standard die, each fed at three points 6 um apart along every strap of
its net under it. The floorplan check finds every source point on an M9
strap of its net.

The same power over a core 10.6% smaller raises the current density by
about 12%, so the compact block's drop is estimated at about 2.5% on VSS,
from the standard block's 2.26%. The requirement allows 3% on each rail at
the block's bumps. Of that, the standard block uses 2.26% (VSS) and
2.03% (VDD) in release 2.0.

The compact grid is judged before routing with ``make grid-drop`` on the
clock tree stage, after ``make stage-power`` and ``make power-analysis``
on it. That reading charges the cells' full-load power and the SRAMs'
Liberty power only (49.7 mW), where the sign-off adds 3 mW for each SRAM.
It gave 1.60% on VSS and 1.47% on VDD for the compact block (run
compact-2), and 1.52% and 1.20% for release 2.0's routed database with
run power-3's activity. Scaled by the standard block's sign-off figures,
the compact block's sign-off drop is about 2.4% on VSS and 2.5% on VDD.
The integration notes give each outline's share of the 3%.

Compact clock tree
~~~~~~~~~~~~~~~~~~

The tree is built by the same script as the standard block's, with the
same buffers, clusters and targets (skew under 30 ps, insertion under
350 ps, register clock slew under 60 ps). The SRAM clock gates are placed
at their macros' clock pins, on the pin side just outside the row cut,
so the received banks' gates sit west of the received column, and the
FFT delay macros hang on the FFT's register tree. ``clk`` enters at the
south edge, 9.8 um nearer the far corners than in the standard block in
width and 7 um in height, so insertion is expected to be a little shorter.

Spare cells and decoupling
--------------------------

Release 2.2 adds spare cells and decoupling cells to both configurations
before routing. The RTL, the outlines and the targets stay as they are.
Spare cells let a functional fault found after the base layers are made be
mended by a change of metal and via masks only. Decoupling cells add
capacitance between VDD and VSS where the supply is drawn hardest. Both are
steps of the shared layout scripts, and each outline file holds their
settings under ``[spares]`` and ``[decap]``.

Spare cell kinds
~~~~~~~~~~~~~~~~

Spares come in clusters, and every cluster holds every kind, so that a
fix finds all of them at one place. The kinds cover the small fixes that a
datapath and control block of this sort needs: a changed condition, an
inverted or swapped select, a missing enable term, one more register stage
and a new gated register group.

=============  ========================  =====  ====================================
Kind           Master                    Count  Use
=============  ========================  =====  ====================================
nand2          ``NAND2x1_ASAP7_75t_R``   2      conditions, AND with an inverter
nor2           ``NOR2x1_ASAP7_75t_R``    2      conditions, OR with an inverter
inv            ``INVx2_ASAP7_75t_R``     2      polarity, mux select
buf            ``BUFx2_ASAP7_75t_R``     1      repeater, delay on a short path
aoi21          ``AOI21x1_ASAP7_75t_R``   1      enable or clear term in one stage
oai21          ``OAI21x1_ASAP7_75t_R``   1      set or hold term in one stage
mux            ``AO22x1_ASAP7_75t_R``    1      two-input mux with an inverter
flop           ``SDFHx1_ASAP7_75t_R``    1      register stage, the design's flop
clock_gate     ``ICGx1_ASAP7_75t_R``     1      gate for a new register group
tie            ``TIELOx1_ASAP7_75t_R``   2      holds the inputs of the others
=============  ========================  =====  ====================================

The kit has no two-input mux cell, so the mux kind is an AO22 whose
select comes from one of the cluster's inverters. A cluster holds 12 spare
cells and 2 tie cells in 5.994 um of row (1.618 um²), laid in two rows of
about 3 um.

All spares are RVT. Of the 51,600 placed cells of release 2.1, 68% are
RVT, and so are the design's flops (``SDFHx1``) and clock gates
(``ICGx1``). A fix on a path that needs LVT or SLVT to meet timing is not a
metal-only fix.

Ties and states
~~~~~~~~~~~~~~~

Every spare input is tied low, the flop's clock pin aside. A cluster has
27 tied inputs, so its first tie cell holds 14 inputs and its second 13.
A tie net stays inside its cluster, a few um long, and 14 loads are well
under the fanout limit of 32. With its inputs low a NAND2 or an AOI21
holds its output high through the off series stack, which leaks least,
and every spare output is left unconnected. The clock gate's clock,
enable and test enable are all tied low, so its output never toggles and
it is on no clock: the tree, the skew figures, the clock checks and the
gating count never see it.

The spare flop's D, scan enable and scan input are tied low, and its QN is
left open. Its clock pin is on the root net of ``clk``, so the tree
builder gives it a leaf like any other register, and it holds 0 after the
first edge. A flop with a tied clock would be a register without a clock
to the sign-off's clock and constraint checks, and a fix that takes it
would have to add it to a balanced leaf by hand. The spare flops are
created after the scan stitch, so they are on no chain. They are ungated
registers: the 84 and 78 of them move the gated share of release 2.1's 8,766
flops from 97.4% to about 96.5%, against the target of 90%. Their clock
was first estimated at 0.05 mW, for the clock pins alone. Because the
flops are spread over the whole core, the tree builder gives them about
60 leaf buffers of their own, and the ungated branch of ``clk`` rose from
0.30 to 0.68 mW in the standard block (runs power-3 and power-5), in the
full-load and the idle window alike. Gating them with their cluster's
clock gate would save most of that, but would put the spare gates on the
tree.

Every spare, the clock gate and the tie cells and tie nets are marked
dont_touch, so that timing repair neither resizes, buffers nor removes
them. The flops are not, because the tree builder must connect their clock
pins (it stops on a dont_touch register). Repair has nothing to mend on
them, since no path reaches their D pins.

Spare cells are named ``spare_c<cluster>_<kind>_<n>``, their tie cells
``spare_c<cluster>_tie_<n>`` and the tie nets ``spare_c<cluster>_low_<n>``,
with clusters numbered from 0 in the order that they are placed. A net
must not share its tie cell's name, because the netlist reader of the
sign-off's gate-level checks stops on a cell whose name a net already
holds. Scripts find spares by that name and by the masters
that the outline's ``[spares]`` table gives.

Cluster placement
~~~~~~~~~~~~~~~~~

Clusters lie on a square lattice of 16 um, starting 8 um from the core's
lower-left corner, and are created after the incremental global placement
that follows the scan stitch, then legalized with every other cell by the
detailed placement. Their cells are then fixed (FIRM), so that the clock
tree and repair stages never move them.

* A lattice point is kept if a box 4 um wide and two rows high from it
  lies on rows and at least 1 um from each keep-out. A point that fails
  moves to the nearest point within 8 um that passes, on a grid of
  0.5 um, and is dropped if there is none. A box of this size fits the
  8 um of free rows between the quarter-wave table's halo and the FFT
  delay's halo in the north-west corner, where a single-row cluster of
  6 um with 2 um of clearance did not.
* Keep-outs are the macros with their 2 um row cut, the hard blockages of
  the narrow bands, the soft halos of 5 um on the macros' pin sides, which
  are kept for hold buffers, and the areas that the outline lists. The
  compact outline lists its passage under the received column
  (x from 89.94 to 106.66 um, y from 0 to 31 um), which the plan keeps for
  the wires and the logic that run to the east side.
* Where the logic is densest the lattice is doubled. After global
  placement the lattice squares that are at least half covered by rows
  are ranked by their row fill, and the fullest 15% get a cluster at
  their centre. Ranking, not a fill threshold, gives both outlines their
  share, although the compact rows are fuller throughout.
* A row point that is then still more than 18 um from a cluster point
  (the reach less 2 um for the spread of the cells) gets a cluster at the
  nearest point that passes within 12 um (the reach less half the
  pitch), which reaches past a keep-out such as the compact passage. The
  step counts the row points that find none.

Reach is measured as the Manhattan distance along the wires, from any row
site to the nearest spare of each kind. On the lattice the farthest row
point lies at the corner of a lattice square, 8 + 8 = 16 um from the
nearest cluster point. A cluster's cells lie up to 2 um east of its point
and legalization moves them by about 1 um, so the reach is set to 20 um
in both outlines, measured to each kind's own cell. A spare at 20 um
adds about 20 um of M2 and M3 wire to a fix, some 6 ps at SS with the
wire values of the flow, so a fix on a path with less than 30 ps of slack
must use the nearest cluster and be timed before it is taped out.

The lattice has 11 × 8 = 88 points on either core. Those that fall on a
macro, a halo or a keep-out and find no fitting point within 8 um are
dropped, 12 in the standard core and 23 in the compact one, and the rows
beside them are what the reach pass covers. The dense pass ranks about
55 squares on each core and adds the fullest 10%. The placement step run
on release 2.1's placements counted:

=======================  ==========  ==========
Clusters                 Standard    Compact
=======================  ==========  ==========
On the lattice           76          65
In the fullest squares   6           5
For the reach            2           8
Total                    84          78
Spare cells              1,008       936
Share of placed cells    1.9%        1.8%
Area (um²)               136         126
=======================  ==========  ==========

The share counts the spares against release 2.1's 51,600 and 51,300
placed cells at the end, within the 1 to 2% that a block of this kind
carries. The area raises the row fill by 0.9 and 1.0 point. The
placement step reports the counts of each build, and the floorplan check
holds them to the rules.

Decoupling
~~~~~~~~~~

The kit's decoupling cells are pairs of cross-coupled transistors between
VDD and VSS with no signal pin. The kit has no Liberty view of them, so
their capacitance and leakage come from the kit's cell netlists and
transistor models in ngspice: ``scripts/decap_capacitance.py`` writes
``flow/decap_cells.toml``, and the layout reads the SS figures from it.
The figures cover the transistors only, not the wiring inside the cell.

==============  ==========  ==============  ==============  ===========
RVT cell        Area (um²)  C at SS (fF)    C at TT (fF)    fF/um² (SS)
==============  ==========  ==============  ==============  ===========
``DECAPx1``     0.058       0.32            0.40            5.6
``DECAPx2``     0.087       0.65            0.79            7.4
``DECAPx4``     0.146       1.30            1.58            8.9
``DECAPx6``     0.204       1.95            2.37            9.5
``DECAPx10``    0.321       3.24            3.96            10.1
==============  ==========  ==============  ==============  ===========

SS is 0.63 V and 100 C, TT 0.70 V and 25 C. The LVT and SLVT cells hold 1
to 3% more capacitance for 1.3 and 1.8 times the leakage, so the decaps
are RVT. Their leakage is gate current only, 9.6 pA per fF at SS, which
is 0.12 uA or 0.07 uW for the whole budget, and it is left out of the
power figures.

Budget
^^^^^^

At full load the block switches about 113 pF a cycle
(49.5 mW / (0.63 V)² / 1,105.92 MHz), and the clock edge starts most of
it at once, faster than the bumps can follow. The budget is set by the
room that the fuller outline has. The compact rows end 58.3% full in
release 2.1, and the spares add 1.0 point. Up to 2 points below its
placement density of 0.71, that leaves about 9.8 points of 13,148 um²,
or 1,290 um². The budget is 12 pF at SS (14.6 pF at TT), about 1,190 um²
of RVT decaps, which is about 11% of the charge switched in a cycle. The
standard block carries the same 12 pF, since it draws the same current,
and its rows then end about 59% full against its density of 0.62. The
capacitance of the cells that do not switch in a cycle comes on top and
is not counted here.

Placement
^^^^^^^^^

Decaps are inserted after global routing, timing repair and antenna
repair, just before detailed routing, and are then locked, so that no
later legalization moves them, the post-route repair's filler removal
keeps them (the stage fails if their count changes), and the router
routes around them. They take free sites only, never in a macro's halo,
which stays free for the hold buffers of later repairs. They are placed
in three passes:

1. Four ``DECAPx10`` in the gaps nearest each SRAM clock pin, within 9 um,
   since each such pin loads its driver with about 25 fF at every edge.
2. One ``DECAPx6`` in the gap nearest each clock buffer and clock gate of
   the tree, within 3 um, about 920 drivers and 1.8 pF.
3. The rest of the budget, about 10 pF, along the drop map of the placed
   grid. The grid analysis feeds VDD at the outline's bumps with the
   default activity, and ``insert_decap`` fills the rows with the largest
   drop first, with ``DECAPx10`` down to ``DECAPx1``.

A pin or driver with no free gap in reach gets none, and the stage
reports how many. On release 2.1's global-route databases the first two
passes placed 52 and 40 of 52 SRAM decaps and 881 of 918 and 799 of 870
driver decaps (standard and compact). The third pass then reached the
budget of 12 pF, with 1,294 and 1,305 um² of decaps in all.

Decaps have no function, so the netlists that the flow writes leave them
out with the fillers and taps.

The stage fails if the rows end fuller than the placement density with
the decaps in (``max_fill`` in each outline). Decaps change no static
drop, so the sign-off's IR figure does not show them. No check here
measures dynamic drop, and the gain from the decaps is not measured.

Metal-only fix
~~~~~~~~~~~~~~

A fix through the spares changes metal and via masks only. It follows
these steps, which have not been run, since no fault has called for them.

1. Change the RTL, pass the bench and the sign-off's function checks on it,
   and synthesize it to find the changed logic cone.
2. Map the cone onto spare kinds in clusters within the reach of the
   registers that it joins, nearest cluster first. A fix that needs more
   spares than one cluster holds takes them from the next one.
3. In a scripted stage on the released routed database, disconnect each
   chosen spare's inputs from its tie net, connect its pins to the fix's
   nets, remove the wires of every touched net, and route those nets
   again incrementally. A spare flop keeps its leaf of the clock tree. A
   spare clock gate's clock pin joins the nearest leaf net of the tree.
4. Sign the fixed block off with a configuration that includes the
   released one and adds

   .. code-block:: toml

      [frozen]
      start = "<the released 6_final.def>"
      keep = ["base_layers", "pins", "pin_order", "outline"]
      reason = "a metal-only fix rewires spare cells in their places"

   so that the sign-off fails any cell that was added, removed, resized or
   moved, fillers and decaps included. The spares need no exception,
   because base_layers compares cells and their places, not their
   connections. An exception for ``spare_*`` would also pass a spare that
   was resized or moved, which changes the base layers. The functional checks then
   run on the fixed RTL, and every target of this release holds as before.

Effect on the checks
~~~~~~~~~~~~~~~~~~~~

=================  ===========================================================
Check              Spares and decaps
=================  ===========================================================
floorplan          every cluster complete, every spare input tied, reach,
                   no spare in a keep-out; the decap stage itself stops on
                   rows fuller than the outline's ``max_fill``
gating             spare flops are counted, as ungated registers
scan               spare flops are on no chain and are not counted in them
fanout             counts register outputs only: spare flops drive nothing,
                   and the floorplan check holds each tie to 14 inputs
vt_mix             spares are RVT and are counted, decaps are not cells
                   with a function and are left out with the fillers
clock_tree         spare flops are sinks of the tree and are counted
latency, idle      the gate-level run carries the spares, which hold their
                   outputs; the idle check runs on the RTL, which has none
power              spares are in the sign-off's power through their
                   Liberty views; decaps have no Liberty view, and their
                   0.07 uW of leakage is left out
=================  ===========================================================

In the sign-off, the spares' inputs are all driven and their outputs
unconnected, so structure finds no undriven net or unread input. No spare
reaches a register or a port, so equiv and rtl find them unobservable, and
the spare flop, which reads a constant, is no crossing. The spare flops
are clocked and their D pins constant, so constrained and clocks find
them timed. Placement sees spares and decaps as row cells.

Speed grade
-----------

The speed grade is a third configuration, ``replica_subtractor_fast``,
for the gateway's faster bin, which runs ``clk`` at 1,228.8 MHz
(40 × 30.72 MHz, 813.8 ps). It is the standard block laid out again on the
standard outline at the shorter period. Its RTL differs only in the reset
values of ``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT`` (section ECO 2: speed
grade reset values). Its function, ports, pins, macros, grid, bumps,
spares and decaps are the standard block's, and so are the configuration
clock, the scan shift mode at 200 MHz, the
uncertainty (27 ps setup, 8 ps hold), the 5% OCV and the port budgets in
ps. The budgets stay in ps because the neighbouring blocks' delays do not
shrink with the clock. The throughput and latency bounds stay in cycles.

You build it with ``make CONFIG=fast`` into ``build/flow_fast``. Its
outline file, ``flow/outlines/fast.toml``, takes the standard outline as
its base and sets ``period_ps = 813.8``. Each outline sets the core
period, its RTL list and design description, and names the configuration
whose synthesized netlist it lays out. The speed grade is synthesized from
its own RTL list at the standard period of 904 ps, so its netlist is the
standard one but for the reset values, and the layout's repair closes it
at 813.8 ps. The functional constraints read the period from ``CORE_PERIOD_PS``, which
the flow exports from the outline. The sign-off's modes take it from the
configuration's generated supply file, and its power run clocks the bench
at the same period (``+period_ns``), so one constraint file serves all
three configurations.

Trial
~~~~~

Release 2.2's netlist, synthesized at 904 ps, was laid out at 813.8 ps on
the standard outline with scan, clock gates, spares, OCV and uncertainty
in (run fast-trial). ``make endpoint-slack`` lists the worst path to every
endpoint of a stage by unit and class. At placement, with ideal clocks,
the worst endpoint had +18.5 ps and none failed. After the clock tree,
before timing repair, eight endpoints failed by 70.5 ps in total:

==========================  =======  ==========  ==========  ===================================
Class                       Failing  Total (ps)  Worst (ps)  Worst endpoint
==========================  =======  ==========  ==========  ===================================
register port and control   3        −50.7       −26.5       ``registers.event_capture``
rotators (gain and phasor)  3        −16.9       −8.2        ``rotator.phasor_multiplier.low_ii``
FFT twiddle multipliers     2        −2.9        −1.6        ``fft.twiddle3.multiplier.low_ir``
==========================  =======  ==========  ==========  ===================================

Every other class that the plan named had no failing endpoint. Their
worst slack after the tree was +5.0 ps for the port paths (the core reset
input), +9.6 ps for the delay ramp, +10.9 ps for the FFT butterflies and
delay lines, +14.7 ps for the scheduler and table, +30.4 ps for the clock
gate enables, +33.6 ps for the FFT's stage control and mode fan-out,
+53.2 ps for the bank read-modify-write and +70.0 ps for the subtractor.
The worst SRAM read path had +215.6 ps and the worst write path +170.0 ps
(delay table), with the typical-only views derated by 10%.

The three failing classes are single paths, not whole units, and each is
short by less than the tree's skew on it. ``registers.event_capture``
latches the scheduler's front entry for the status registers and sits
across the die from ``intake``. The phasor multiplier's worst paths start
at the quarter-wave lookup registers. The twiddle multiplier's start at
the twiddle registers of stage 3 and capture 37 ps earlier than they
launch.

The flow's setup repair after the tree then reached +14.7 ps, and the
routed database read +11.1 ps in the repair stage, which left it
unchanged. The sign-off read the final database at +15.6 ps of setup at
SS and +11.3 ps of hold at FF, and every check but the record, which had
no entry for the speed grade yet, passed (run fast-trial).

Fixes by class
~~~~~~~~~~~~~~

Each fix is physical, and none changes the RTL or the flow's repair.

========================  ===================================================
Class                     Fix
========================  ===================================================
register port and         Sizing and Vt swaps by the flow's setup repair
control, rotators, FFT    after the tree, as in release 2.2. The three
twiddle multipliers       classes are single paths, and each was short by
                          less than the tree's skew on it.
every other class         None needed; the repair on global routes and on
                          the routed database covers any path that routing
                          moves below 0.
========================  ===================================================

Placement regions, macro and pin moves, useful skew and RTL pipelining
were not used, because no class fails by more than the repair reaches.
Synthesizing at 813.8 ps was not needed either, and would add cells and
power to a netlist that already closes after the tree. A register stage
in a twiddle multiplier would add one cycle to each FFT pass, two to the
latency, and is kept as the answer should a later change fail there. The
speed grade therefore takes the standard block's netlist and flow with
only the period changed.

The router's own timer read the final database at −1.8 ps, at two
endpoints of ``fft.twiddle3.multiplier``, when ``scan_en`` is held low as
in the functional constraints. With the scan enable free, as the repair
stages judge setup, it read +11.9 ps, and the sign-off, which holds
``scan_en`` low, reads the same path at +16.0 ps. A change that judged
setup repair with ``scan_en`` held low, with a 10 ps margin after the
tree, was tried (run fast-1). It gained nothing at the sign-off (+14.8 ps)
and cost the standard block 7.2 ps of setup (run rel30-s), so it was
taken back (design review, row T1).

Hold
~~~~

Hold does not depend on the period, but the repair's faster cells shorten
hold paths as well. Hold is repaired after setup at each stage, on the
fast corner, with the scan enable free so that shift paths are included:
to 12 ps after the tree, to 14 ps on global routes, and to 5 ps on the
routed database where extraction shows less. Run fast-trial reads +31.9,
+20.2 and +11.3 ps of hold at SS, TT and FF, in both modes, with 3,763
hold buffers against the standard block's 3,239.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

No stage is added, so the latency bound of section Latency stands in
cycles: 783 + P with P = 18, which the latency run measures as 807 cycles
against the bound of 900. At 813.8 ps that is 656.7 ns, against 729.5 ns
in the standard block. The block interval stays at 4,096 cycles, which
is 3.33 us at 1,228.8 MHz against the 128 samples' 4.17 us at
30.72 Msps, so the block keeps up with the samples with 20% to spare.

At 40 cycles per sample a block period is 5,120 cycles, or 20 frames, of
which 16 carry passes at 14 entries and 4 are spare. The skid buffer's 16
samples cover (256 + 256 + 64) / 40 = 14.4. ``BLOCK_TIMEOUT`` and
``PAUSE_LIMIT`` count cycles. In release 3.0 they kept the 904 ps reset
values, so software wrote 10,240 and 71 after reset to keep the standard
block's 8.33 us and 57.9 ns; release 3.1 makes these the speed grade's
reset values (section ECO 2; interface, section Registers).

The sign-off runs the bench at the design's period of 904 ps in every
configuration. The bench paces samples in cycles (one per 36) and times
only the configuration clock in ns, so at another period only the ratio of
the two clocks changes. ``make CONFIG=fast bench-period`` runs the twelve
runs at 813.8 ps. In release 3.0 eleven ended bit-exact to the model,
but the check read four of the twelve failing: three on the lines of the
FFT's pass-tag assertion in the four-state simulator (design review row
X1), and the latency run, which measures 807 cycles and then fails for a
reason of the bench's own. Its table loading is timed on ``cfg_clk``, so
at the shorter period its second phase starts one window later, after
window 15, and waits for block 16, whose samples (up to 2,303) the bench
never queues (it queues 2,176). The gate-level latency check therefore
ran at the design's period, since it counts cycles. Release 3.1 qualifies
the assertion, and the ECO's bench, which runs at 813.8 ps, queues the
samples of each phase (section ECO 2).

Power
~~~~~

Release 2.2's standard block drew 50.09 mW by ``make power-analysis``, of
which 48.35 mW is internal and switching power and 1.75 mW leakage. The
same netlist does the same work per cycle, so the dynamic part scales with
the clock by 1,228.8 / 1,105.92 = 1.111 and the leakage stays:

================================  ==============  ===============
Unit                              2.2 at 904 ps   Estimate, fast
================================  ==============  ===============
FFT                               30.02           33.29
rotator                           6.23            6.91
delay ramp                        5.58            6.18
accumulate                        3.71            4.09
clock trunk                       1.25            1.39
received store                    1.07            1.16
framer, intake, table, others     2.23            2.45
Total                             50.09           55.47
================================  ==============  ===============

The target is 60.0 mW, so 4.5 mW is left. The sign-off's figure of
80.0 mW, of which 30 mW is the SRAMs' fixed share, becomes about
30 + 50.0 × 1.111 = 85.6 mW against 90.0 mW. Run fast-trial and the
power analysis of its database read 85.5 mW and 55.63 mW.

The repair's Vt swaps add leakage at SS and 100 C. A ``NAND2x1`` leaks
3.6 nW in LVT and 23 nW in SLVT, and the scan flop ``SDFHx1`` 1.9 nW in
RVT and 81 nW in SLVT. The speed grade has 5,107 SLVT cells (9.5%) and
13,428 LVT (25.1%) against the standard block's 4,106 (7.8%) and 13,253
(25.1%), mostly small logic cells, and its leakage is 1.81 mW against
1.75 mW, so the Vt mix adds 0.06 mW. At the 35% SLVT ceiling the section
Threshold voltage estimates 1.4 mW of standard-cell leakage, about 1.0 mW
more than the standard cells leak today, which would still leave the full
load under 57 mW. Only the own Vt check holds the share, since the repair
takes SLVT wherever it gains. The idle share is the idle window's power
of the standard cells over the full load's, and both grow with the clock
except the leakage, so it stays near release 2.2's 6.6%: the power check
reads 6.5% (1.61 of 24.66 mW) against 15%.

Cost to the standard and compact blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None. Their RTL, netlist, function, latency, flow and layout stay
release 2.2's. The constraints read the period from the configuration,
which for both is 904 ps as before, and the layout stages only save one
more database, after the tree and before its repair. Both blocks are
built and signed off again with the speed grade, and their figures are
compared with release 2.2's in runs/. A metal-only fix of a release 2.2
chip starts from the databases that its own commit rebuilds.

Other figures
~~~~~~~~~~~~~

The grid and bumps are the standard block's, and the drop grows with the
current: run fast-trial reads 2.18% on VDD and 2.43% on VSS against 3%,
where the standard block reads 2.03% and 2.26%. Spares are as in release
2.2, but at 813.8 ps fewer paths leave room for a fix through an RVT
spare, which adds about 6 ps at 20 um. The
speed grade is built, checked and signed off by the same ``make``
targets as the other two, with ``CONFIG=fast``, and ``make signoff`` and
CI include it.

ECO 2: speed grade reset values
-------------------------------

``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT`` reset to 9,216 and 64 core cycles,
which suit 904 ps. In the speed grade they are 7.50 us (1.8 block periods
of 5,120 cycles at 40 cycles per sample) and 52.1 ns, so a segment whose
REP grant comes 9,728 cycles after its block's RX grant is used by the
standard block and retired by the speed grade unless software first
writes 10,240 and 71 (design review row F1). The speed grade has masks of
its own, so ECO 2 gives it the reset values 10,240 (0x2800) and 71
(0x0047) as a metal-only change of its release 3.0 routed database,
through the spare cells of section Spare cells and decoupling. The
standard and compact blocks keep release 3.0's masks and their 904 ps
reset values.

From release 4 the values are in the RTL. Each configuration's RTL list
names a package of reset values, ``rtl/register_resets.sv`` for the
standard and compact blocks and ``rtl/register_resets_fast.sv`` for the
speed grade, and every configuration is laid out again. The rest of this
section describes ECO 2 as release 3.1 made it. Its stages, patches and
make targets (``eco/eco.mk``) stay outside the build and run at commit
cdd6944.

The RTL change is two reset values in the settings of
``control_registers``. It is kept, with the bench and model changes, as
patches in ``eco/`` that make applies to a copy; ``eco/design.json``
describes the copy and runs its bench at 813.8 ps. Release 3.0's RTL,
scripts and layout stay as they are, so ``make CONFIG=fast`` rebuilds
the released database, and the ECO stage first checks its final DEF and
GDS against release 3.0's checksums in ``runs/``.

Registers and their reset logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

9,216 is 0x2400 and 10,240 is 0x2800, 64 is 0x0040 and 71 is 0x0047, so
five bits change: ``block_timeout`` bit 10 resets to 0 instead of 1, and
bit 11 and ``pause_limit`` bits 0 to 2 reset to 1 instead of 0. Each is an
``SDFHx1`` scan flop without set or reset, clocked by the register file's
gated clock. Synthesis made the reset synchronous in the data cone, from
the core reset synchroniser's last flop, ``core_reset.reset_n_out``, whose
inverted output is high in reset. The routed netlist holds:

==============================  ====================================================
Register                        Data cone in the routed database
==============================  ====================================================
``block_timeout[10]``           ``INVx1`` ``_052818_`` of ``AO32x1`` ``_052817_``
                                (hold term × inverted register, write term ×
                                inverted write data); reset 1
``block_timeout[11]``           ``AO32x1`` ``_052819_`` (write term × write data,
                                hold term × register); reset 0
``pause_limit[0]`` to ``[2]``   ``AO32x1`` ``_052762_``, ``_052764_``, ``_052767_``,
                                as bit 11; reset 0
==============================  ====================================================

The reset gates are shared by each register's bits: the hold term is an
``OA21x2`` (``_052805_`` for ``block_timeout``, ``_052757_`` for
``pause_limit``) whose ``B`` input is ``net2430``, low in reset, and the
write term is an ``OR3x1`` (``_052803_``, ``_052760_``) whose ``C`` input
is ``net2453``, high in reset, behind an inverter. Both terms are low in
reset, so each ``AO32`` gives 0 in reset: 0 at the data pin of bits 11 and
0 to 2, and 1 through the inverter of bit 10.

``net2453`` is driven by an ``INVx4`` in SLVT two inverters after the
synchroniser and already has two loads at x = 77 um, y = 19 to 20 um,
beside the five registers. It carries 11 loads before the change.

Logic change
~~~~~~~~~~~~

For a bit that now resets to 1, the released data net is ORed with the
reset: D = data OR reset. Out of reset this is the released function, and
in reset it is 1. For bit 10, which now resets to 0, the inverter is
replaced by a NOR of its input and the reset: D = NOT (``AO32`` OR reset),
the released function out of reset and 0 in it. Both take the reset from
``net2453``, which the released reset gates read in the same cycle, so
every bit of both registers still leaves reset on the same clock edge.

The spares hold no OR gate. An ``AO22`` (the mux kind) with both inputs of
each pair joined is an OR2 in one stage, and a ``NOR2`` followed by an
inverter is one in two. Each cluster has one ``AO22``, so the two bits
nearest a cluster's ``AO22`` take it and the others take a ``NOR2`` and an
inverter. The nearest clusters are c012, whose cells lie at y = 25.7 to
25.9 um, and c003, at y = 9.7 to 10.0 um, with the five registers between
them at x = 69 to 76 um, y = 16 to 26 um. Distances are from cell centre
to cell centre, along x and y:

=====================  ======  ======================================  ===========
Register bit           Reset   Spares used                             Distance
=====================  ======  ======================================  ===========
``block_timeout[10]``  1 → 0   ``spare_c012_nor2_1``                   6.3 um
``block_timeout[11]``  0 → 1   ``spare_c012_mux_0``                    1.6 um
``pause_limit[0]``     0 → 1   ``spare_c003_mux_0``                    10.2 um
``pause_limit[1]``     0 → 1   ``spare_c012_nor2_0``,                  10.0, 10.9 um
                               ``spare_c012_inv_0``
``pause_limit[2]``     0 → 1   ``spare_c003_nor2_0``,                  8.8, 9.6 um
                               ``spare_c003_inv_0``
=====================  ======  ======================================  ===========

Seven spares are used, all within the reach of 20 um, and seven pins join
``net2453``, which then has 18 loads against the fanout limit of 32. The
bit 10 inverter ``_052818_`` is released: its input moves to the tie net
``spare_c012_low_0`` and its output is left open, and it is marked
dont_touch, so it becomes a spare inverter that no later repair removes.
The ``AO32`` gates of the other bits now drive a net of their own into the
spares. The data pin of each register keeps its net, now driven by the
last spare.

Ties
~~~~

Every input of a used spare is taken off its tie net and connected, so no
used spare has an input tied or open. The four tie nets of clusters c003
and c012 lose 3 to 5 inputs each, and the released inverter joins one, so
they keep 11, 9, 10 and 9. Each tie cell still drives the unused spares of
its cluster and none is left without a load. The unused spares stay tied
as before.

Estimated timing
~~~~~~~~~~~~~~~~

The layout tool's timer on the flow's own extraction, before and after
the ECO stage (trial eco2-trial, and the stage's ``eco timing:`` lines in
run rel32-e, which agree), reads in ps, where the same timer reads the
whole block at −1.8 ps of setup and +11.2 ps of hold both before and
after:

=====================  ====================  ====================  =================
Register, data pin     Setup SS, before →    Hold FF, before →     Shift mode, hold
                       after                 after                 FF at SI
=====================  ====================  ====================  =================
``block_timeout[10]``  +258.2 → +217.3       +44.6 → +59.8         +36.9, unchanged
``block_timeout[11]``  +249.7 → +204.1       +48.3 → +57.4         +25.3, unchanged
``pause_limit[0]``     +264.5 → +186.1       +41.4 → +58.4         +25.3, unchanged
``pause_limit[1]``     +260.5 → +198.9       +41.7 → +60.3         +29.3, unchanged
``pause_limit[2]``     +261.6 → +195.9       +43.1 → +62.7         +19.6, unchanged
=====================  ====================  ====================  =================

Setup at these pins starts at the register port's state register and
stays at least 170 ps above the sign-off's worst of +15.6 ps. The spare
stage and up to 11 um of wire cost 41 to 78 ps, the most on
``pause_limit[0]``, whose ``AO22`` lies 10 um away with both inputs of
each pair on one net. Hold of the data paths rises by 9 to 20 ps, since
each gains a gate. The path from the reset is the exception: it passes one
spare in place of the ``OR3``, inverter and ``AO32``, so its setup at SS
falls from +332.9–344.1 to +260.8–301.5 ps and its hold at FF from
+108.0–113.7 to +58.7–66.7 ps, still above the data paths' hold, since it
starts 166 ps after the clock at FF at ``net2453``. In the shift mode the
data pins are timed against the 5 ns clock with setup above 4,370 ps and
the same hold as in the functional mode, and the scan inputs, which the
ECO leaves alone, keep their slack. The sign-off times all three corners.

Reset, scan and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset alone sets the new values on the first clock edge with the
  synchronised reset high, and the registers hold them while it stays
  high, since the data pin ignores the hold and write terms then.
* A configuration reset alone reaches only the configuration side of the
  register port. The settings live in the core domain and keep their
  values, whether reset or written.
* No write can reach the settings in the first cycle after a core reset:
  the register port's state and decode registers reset too, and the
  earliest write lands on the third edge. A write posted while the reset
  is held waits and lands then, through the released write term, since
  the reset input of each spare is low by then; the other register keeps
  its reset value. A read posted so that it is taken in the first cycle
  returns 10,240 and 71.
* Scan shift goes through the scan input, which the ECO does not touch,
  so the chains and their order stay. Scan capture, with ``scan_en`` low,
  goes through the data pin, now with the new reset logic, and is timed
  in the functional mode.
* ``block_timeout`` bits 12 to 15 and the other ``pause_limit`` bits keep
  their reset values, and no other register changes.

Frozen layout and masks
~~~~~~~~~~~~~~~~~~~~~~~

No cell is added, removed, moved, resized or swapped, fillers and decaps
included, so the sign-off keeps the ports, pins, pin order, outline, clock
tree, placement and base layers of the release 3.0 database. The nets that
change are the five data nets, six new nets from the released gates into
the spares and between them, the bit 10 ``AO32`` output, ``net2453`` and
the four tie nets: 17, which is the bound on ``nets_rerouted``. The trial
routed them with no violation and changed the metals and vias from V1 to
M7 and nothing below M1.
