Release 3.0
===========

Release 3.0 adds the 1,228.8 MHz speed grade, ``replica_subtractor_fast``:
the standard block's netlist laid out on the standard outline at a core
period of 813.8 ps, signed off at its own limits. The standard and compact
blocks stay at 904 ps with every target of release 2.2. The RTL, the
bench, the model, the synthesis and the layout stages are release 2.2's.
What changed is that the functional constraints take the core period from
the configuration, each outline names its period and the synthesis it lays
out, and the bench's power, idle and workload runs clock the core at the
configuration's period. The specification's section Speed grade gives the
plan, and the design review its rows T1 to T3 and F1 to F10.

Runs
----

Each run built with 8 threads. Slack is in ps, setup at SS and hold at FF,
by the sign-off unless a stage is named.

============  =========  ================================================  ==========================
Run           Commit     What                                              Result
============  =========  ================================================  ==========================
fast-trial    79b249e    Release 2.2's netlist and flow at 813.8 ps,       tree −26.5 (8 failing),
                         through placement, the tree and routing, then     signed off +15.6, record
                         the whole sign-off                                not yet written
power-t       79b249e    ``make power-analysis`` of fast-trial's database  55.63 mW
fast-1        e513fd8*   The speed grade with setup repaired under         +14.8, record not yet
                         ``scan_en`` held low, whole sign-off              written
std-t1        e513fd8*   The standard block with that repair, timing       +16.1
bench-fast    4c3f9f8*   ``make CONFIG=fast bench-period``                 11 of 12 runs pass
checks-fast   cfb0d39*   ``make CONFIG=fast checks`` on fast-1             idle check failed (T3)
ci-1          a90c19e    ``.ci/run`` on a clean clone                      17 passed, 0 failed
rel30-s       a90c19e    ``make signoff SIGNOFF_ARGS=--record``, standard  SIGNOFF PASS, +16.1;
                                                                           stopped after it
rel22-b       55820fe    Release 2.2 rebuilt to GDS, both configurations   flow figures as release 2.2
rel31-s       60621e4    ``make signoff SIGNOFF_ARGS=--record`` from a     SIGNOFF PASS, +23.3
                         clean clone, standard
rel31-c       60621e4    the same run, compact                             SIGNOFF PASS, +22.8
rel31-f       60621e4    the same run, speed grade                         SIGNOFF PASS, +15.6
power-s3      55820fe    ``make power-analysis`` of rel22-b's standard      50.09 mW, as power-5
                         database, equal to rel31-s's
power-c3      55820fe    the same, compact                                 49.65 mW, as power-6
handoff-s     60621e4    Standard views written and read back              CHECK views PASS
handoff-c     60621e4    Compact views written and read back               CHECK views PASS
handoff-f     60621e4    Speed grade views written and read back           CHECK views FAIL, scan
                                                                           inputs 5.0 ps apart
rel31-s-rel   7963f0d    Standard sign-off with ``--release``              SIGNOFF PASS, nothing open
rel31-c-rel   7963f0d    Compact sign-off with ``--release``               SIGNOFF PASS, nothing open
rel31-f-rel   7963f0d    Speed grade sign-off with ``--release``           SIGNOFF PASS, nothing open
ci-2          7963f0d    ``HOME= .ci/run`` on a clean clone                17 passed, 0 failed
============  =========  ================================================  ==========================

Runs marked * ran on a working tree whose flow was committed in the
commit named.

Trial
-----

Run fast-trial laid out release 2.2's netlist, synthesized at 904 ps, at
813.8 ps on the standard outline (commit 79b249e), with scan, clock gates,
spares, decaps, OCV and uncertainty in. ``make endpoint-slack`` then
listed the worst path to each endpoint below a slack limit by unit and
class, at placement (ideal clocks, 50 ps limit) and after the clock tree
before timing repair (``4_1_tree.odb``, 150 ps limit)::

    worst slack max 18.5            (placement)
    endpoint slack: 175 endpoints of 3_3_place below 50 ps
    worst slack max -26.5           (tree, before repair)
    tns max -70.4
    endpoint slack: 2114 endpoints of 4_1_tree below 150 ps

No endpoint failed at placement. After the tree, eight did:

==================================  =======  ==========  ==========  ===========================================
Class                               Failing  Total (ps)  Worst (ps)  Worst endpoint
==================================  =======  ==========  ==========  ===========================================
register port and control           3        −50.7       −26.5       ``registers.event_capture``
rotators (gain and phasor)          3        −16.9       −8.2        ``rotator.phasor_multiplier.low_ii``
FFT twiddle multipliers             2        −2.9        −1.6        ``fft.twiddle3.multiplier.low_ir``
port paths                          0        0           +5.0        ``core_reset.first_stage``
delay ramp                          0        0           +9.6        ``ramp.multiplier.high_ir``
FFT butterflies and delays          0        0           +10.9       ``fft.stage7.feedback.flop_delay.taps``
scheduler and table                 0        0           +14.7       ``tracker.record.waiting``
clock gate enables                  0        0           +30.4       ``replicas.entry.gate.gate``
FFT stage control and mode fan-out  0        0           +33.6       ``fft.stage1.feedback.macro_delay.write_register``
bank read-modify-write              0        0           +53.2       ``accumulator.write_sum``
subtractor                          0        0           +70.0       ``subtractor.feed_data``
framer                              0        0           +73.0       ``framer.free_slots``
rotator control and table           0        0           +131.8      ``rotator.lookup.phasor_re``
All                                 8        −70.5       −26.5
==================================  =======  ==========  ==========  ===========================================

The classes follow the endpoint's unit, except that a path from a port,
into a clock gate's enable, from or into an SRAM, or from an FFT stage's
control register into its data is a class of its own. The register port
class's three endpoints are ``registers.event_capture``, which latches the
scheduler's front entry (``intake.front_entry``) across the die. The
rotators' start at the quarter-wave lookup registers, and the twiddle
multiplier's at the twiddle registers of stage 3, whose clock arrives
37 ps after the capturing register's.

===========  =================  ===========
Slack (ps)   Placement          Tree
===========  =================  ===========
−40 to −20   0                  2
−10 to 0     0                  6
0 to 10      0                  17
10 to 20     4                  44
20 to 30     18                 59
30 to 40     72                 98
40 to 50     80                 100
50 to 75     above the limit    377
75 to 100                       480
100 to 150                      930
===========  =================  ===========

No SRAM path was within 150 ps at the tree. The worst of each, with the
typical-only views derated by 10%:

======================================  ==================  =========  ==========  ==========================
SRAM                                    Master              Read (ps)  Write (ps)  Own clock gate enable (ps)
======================================  ==================  =========  ==========  ==========================
``accumulator.replica_bank_a``          fakeram_256x128     346.5      346.5       384.8
``accumulator.replica_bank_b``          fakeram_256x128     347.9      297.6       267.1
FFT delay, 128 (``fft.stage1``)         fakeregfile_128x64  465.6      536.0       none (on the tree)
FFT delay, 64 (``fft.stage2``)          fakeregfile_64x64   454.7      553.5       none (on the tree)
FFT delay, 32 (``fft.stage3``)          fakeregfile_32x46   454.1      558.6       none (on the tree)
``framer.overlap_ram``                  fakeram7_256x32     297.8      179.8       219.3
``ramp.lookup`` (delay table)           fakeram7_256x32     445.3      170.0       379.9
``rotator.lookup`` (quarter-wave)       fakeram7_256x32     461.5      197.6       202.7
``store.received_bank_a``               fakeram_256x64      217.2      274.9       200.2
``store.received_bank_b``               fakeram_256x64      215.6      224.2       193.6
======================================  ==================  =========  ==========  ==========================

The speed grade's picture in runs/ is ``make CONFIG=fast final-picture``
of that database, scaled to 480 pixels like the other two.

Repair order
------------

Run fast-trial's final database read −1.8 ps in the router's own timer,
at two endpoints of ``fft.twiddle3.multiplier``, with ``scan_en`` held low
as the functional constraints hold it. The repair stages had judged setup
with the scan enable free, where the same timer read the path at
+11.9 ps::

    fft.twiddle3.multiplier.low_ir[24]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  965.6  967.5   -1.8 (VIOLATED)
    fft.twiddle3.multiplier.low_ir[24]$_DFF_P_/D ...                                  11.9 slack (MET)   scan_en free

Commit e513fd8 made the tree, global-route and routed repair stages judge
setup with ``scan_en`` held low, with a 10 ps margin after the tree. The
speed grade then read +11.2 ps in the router's timer and signed off at
+14.8 ps (run fast-1), and the standard block at +16.1 ps (run rel30-s),
7.2 ps less than release 2.2's +23.3 ps. The sign-off of the trial's own
database, which had not been run when the change was made, then read
+15.6 ps, with the same twiddle path at +16.0 ps::

    Startpoint: fft.twiddle3.twiddle_re[2]$_SDFF_PP1_
    Endpoint: fft.twiddle3.multiplier.low_ir[24]$_DFF_P_
                                            0.0160   slack (MET)

So the router's timer reads that path 17.8 ps worse with the scan enable
held low than the sign-off does, and the change only moved cells. It was
taken back (60621e4), which also keeps the standard and compact blocks at
release 2.2's flow and layout. The release takes the trial's database for
the speed grade. The cause of the router's reading under case analysis was
not traced.

Bench and checks at 813.8 ps
----------------------------

``make CONFIG=fast bench-period`` runs the bench's twelve runs on the RTL
at 813.8 ps (the sign-off runs them at the design's 904 ps in every
configuration). Eleven pass, bit-exact to the model::

    bench runs: FAIL  latency: BENCH FAIL
    CHECK bench_runs FAIL: 1 of 12 runs at 0.8138 ns failed

The latency run measures 807 cycles and then hangs::

    [46410.0 ns] lookup tables loaded
    FIGURE latency_cycles 807
    [66288.5 ns] burst after the last sample of window 15
    ERROR at 229089.3 ns (cycle 281436): hang waiting for the end of block 16 on out_
    state: rx sent 2176 of 2176, windows 16, desc pending 0, rep job 3 of 4 beat 8, out blocks 16 started 16 done

Its table loading is timed on ``cfg_clk`` and takes the same 46 us at
either period, which is more core cycles at 813.8 ps, so its second phase
starts after window 15 instead of 14. That phase queues a segment for the
next block, 16, whose samples (up to 2,303) the run never queues: it
queues 2,176. At 0.85, 0.88 and 0.904 ns the run passes, at 0.82 ns it
hangs the same way. The bench is the customer's and stays as it is, so
the target stays out of the checks, and the gate-level latency check
runs at the design's period, as it counts cycles. In the four-state
simulator the FFT's pass-tag assertion also fires in this run at every
period, 0.904 ns included, while the tag's delay field still holds an
unknown value after reset; the sign-off's two-state runs pass it.

The own checks on run fast-1's database passed except the idle check,
which took the activity of a run that stopped 143 ps before the window's
printed end for one that misses part of the window (row T3, fixed in
a90c19e).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 60621e4 built
the three configurations from synthesis and signed them off one after the
other, with the own checks on each (``2 passed, 0 failed`` for each, the own checks taking about 7 min each)::

    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-offs took 35, 32 and 33 min, beside the other runs of the table.

The standard block's final DEF equals, byte for byte, that of release
2.2's commit 55820fe built again today (run rel22-b), and its sign-off
figures equal run rel22-s's. Both DEFs differ from the checksum that
release 2.2 recorded for run rel22-s (``54c48e90…`` against
``cc378e87…``); the cause was not traced in this release. Release 3.1
traced it to a checksum taken from the failed run rel22-1's database (the
ECO 2 record, section Reproducibility). The compact block's final DEF
has release 2.2's recorded checksum (``6b4934ea…``). Then, on the same
databases with the new ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The three release runs ran side by side, with four jobs each, in the same
clone moved to commit 7963f0d. Between 60621e4, which built the databases,
and 7963f0d only documents, the report scripts that no layout stage reads
and the new rows of ``runs/signoff.csv`` changed.

Before and after
----------------

Slack is in ps, by the sign-off, and a failing count is the number of
endpoints below 0 at that corner and mode. The standard and compact
blocks are compared with release 2.2 (runs rel22-s, rel22-c, power-5 and
power-6), the speed grade with the standard block at 904 ps, since it is
the same netlist and flow, and with run fast-1, the repair order that was
taken back.

Standard and compact:

=====================================  ===============  ===============  ===============  ===============
Figure                                 Standard, 2.2    Standard, 3.0    Compact, 2.2     Compact, 3.0
=====================================  ===============  ===============  ===============  ===============
Placed cells, decaps aside             52,721           52,721           52,521           52,521
SLVT / LVT share (check)               7.8% / n.r.      7.8% / 25.1%     6.2% / n.r.      6.2% / 19.3%
Setup, func SS                         +23.3            +23.3            +22.8            +22.8
Setup, func TT / FF                    +216.4 / +276.0  +216.4 / +276.0  +215.2 / +261.3  +215.2 / +261.3
Hold, func SS / TT / FF                +24.3 / +18.4 /  +24.3 / +18.4 /  +30.5 / +20.0 /  +30.5 / +20.0 /
                                       +11.5            +11.5            +11.7            +11.7
Setup, shift SS                        +3,082           +3,082           +3,104           +3,104
Hold, shift SS / TT / FF               as func          as func          as func          as func
Failing endpoints, any corner or mode  0                0                0                0
clk insertion at registers, SS         216.2 to 240.7   216.2 to 240.7   217.5 to 238.3   217.5 to 238.3
(check)                                
clk skew at registers, SS (check)      24.5             24.5             20.8             20.8
Mean clk arrival, SS / TT / FF         220.2 / 159.5 /  220.2 / 159.5 /  219.2 / 158.8 /  219.2 / 158.8 /
                                       126.4            126.4            125.6            125.6
Register clock slew                    25.3             25.3             29.4             29.4
Power, ``make power-analysis`` (mW)    50.09            50.09            49.65            49.65
Power, sign-off (mW)                   80.0             80.0             79.5             79.5
Idle standard cells (check)            6.6%             6.6%             5.9%             5.9%
IR drop VDD / VSS                      2.03% / 2.26%    2.03% / 2.26%    2.34% / 1.99%    2.34% / 1.99%
Latency, routed netlist (check)        807              807              807              807
Detailed route wire length (um)        256,646          256,646          262,263          262,263
DRC, LVS, antennas                     clean            clean            clean            clean
=====================================  ===============  ===============  ===============  ===============

n.r.: not recorded in release 2.2. Release 3.0's power analyses ran on
run rel22-b's databases, which equal rel31-s's and rel31-c's byte for
byte (runs power-s3 and power-c3).

Speed grade:

=====================================  ==================  ==================  ==================
Figure                                 Standard, 904 ps    fast-1, taken back  Speed grade, 3.0
=====================================  ==================  ==================  ==================
Placed cells, decaps aside             52,721              53,558              53,598
SLVT / LVT share (check)               7.8% / 25.1%        9.9% / 25.3%        9.5% / 25.1%
Setup, func SS / TT / FF               +23.3 / +216.4 /    +14.8 / +148.0 /    +15.6 / +147.5 /
                                       +276.0              +196.0              +196.1
Hold, func SS / TT / FF                +24.3 / +18.4 /     +30.2 / +19.6 /     +31.9 / +20.2 /
                                       +11.5               +10.5               +11.3
Setup, shift SS                        +3,082              +3,194              +3,198
Hold, shift SS / TT / FF               as func             as func             as func
Failing endpoints, any corner or mode  0                   0                   0
clk insertion at registers, SS         216.2 to 240.7      209.6 to 235.1      209.9 to 235.7
(check)
clk skew at registers, SS (check)      24.5                25.5                25.7
Mean clk arrival, SS / TT / FF         220.2 / 159.5 /     216.4 / 156.5 /     215.7 / 156.1 /
                                       126.4               123.6               123.3
Register clock slew                    25.3                26.3                27.0
Hold buffers                           3,239               3,737               3,763
Power, ``make power-analysis`` (mW)    50.09 (22.25 +      55.63 (24.84 +      55.63 (24.84 +
                                       27.85)              30.79)              30.79)
Power, sign-off (mW)                   80.0                85.5                85.5
Idle standard cells (check)            6.6%                6.5%                6.5%
IR drop VDD / VSS                      2.03% / 2.26%       2.18% / 2.43%       2.18% / 2.43%
Latency, routed netlist (check)        807                 807                 807
Detailed route wire length (um)        256,646             256,314             254,389
DRC, LVS, antennas                     clean               clean               clean
=====================================  ==================  ==================  ==================

The speed grade's column is run fast-trial's database, which run rel31-f
signs off again from the clean clone (its final DEF equals fast-trial's byte for byte, and every sign-off figure is the same). Against the
standard block it trades 7.7 ps of setup at SS, on a period 90.2 ps
shorter, for 877 cells more (524 hold buffers among them), 1,001 SLVT
cells more and 5.5 mW more at the sign-off. Its power by unit agrees with
the specification's estimate within 0.1 mW for every unit (FFT 33.37 mW
against 33.29, rotator 6.96 against 6.91, ramp 6.19 against 6.18).



Replica bank A input path (compact)
-----------------------------------

The compact block's placement, and so the AND2 ``_050295_`` that drives
108 um of wire to the tracker logic, are release 2.2's. Its worst input
setup slack at replica bank A is 145.1 ps, as in release 2.2
(``make power-analysis`` of run rel22-b's compact database, equal to run
rel31-c's). The speed grade, whose placement differs from the standard
block's, keeps 245.6 ps at bank A and 160.5 ps at bank B (run power-t).

Views
-----

``make handoff`` and ``make views-check`` wrote and read back each
configuration's views from the clean clone's databases, 18 files each with
the manifest, the speed grade's Liberty views and constraints at 813.8 ps
(runs handoff-s, handoff-c and handoff-f). The standard and compact views
passed, every interface group within 1.3 ps and 1.1 ps of flat timing.
The speed grade's failed on one group::

    func   setup SS  scan          in     +115.6    +124.9    +119.9    -5.0
    shift  setup SS  scan          in     +3251.8   +3261.6   +3256.6   -5.0
    CHECK views FAIL: func slow setup scan in: views 119.9 ps against flat 124.9 ps, 5.0 ps apart (tolerance 2)

The columns are the sign-off, flat timing with the project's constraints,
and the views. Flat timing with the hand-off constraints reads the same
124.9 ps, so the rewritten constraints are not the cause: the timing
model's setup arcs of the scan inputs are 5.0 ps (SS) and 4.1 ps (FF)
more pessimistic than the flat block. Every other group agrees within
0.6 ps. The difference is on the safe side, and the sign-off itself reads
115.6 ps, but the check's 2 ps is missed. Its cause in the model was not
traced, and it stays a listed miss.

The speed grade's LEF abstract has the standard block's size and pins,
byte for byte in every ``PIN`` block.

Continuous integration
----------------------

``HOME= .ci/run`` on a clean clone of a90c19e passed (``17 passed, 0
failed``) in 20 min, beside the first release run, with the speed grade's
placement, equivalence and early sign-off and the compact block's
equivalence added (47, 19, 105 and 20 s). On a clean clone of 7963f0d it passed again (``17 passed, 0 failed``, run
ci-2) in 21 min 42 s, beside the three release runs, and on a clean clone
of the record commit fe46e55, with nothing else running (run ci-3), in
16 min 0 s (``17 passed, 0 failed``).

Not checked
-----------

* The sign-off runs the bench at 904 ps in the speed grade too. At
  813.8 ps the latency run fails for a reason of the bench, and the other
  eleven pass. Correction (release 3.1): the other eleven end with
  ``BENCH PASS``, but ``make CONFIG=fast bench-period`` read 4 of 12 runs
  failing, since the ordering, span and random runs also print the FFT
  pass-tag assertion's lines in the four-state simulator (design review
  row X1).
* No run places a segment between the two block timeouts (9,216 and
  10,240 cycles), since the bench paces samples at 36 cycles, so the
  register values given for the speed grade are derived, not run.
* The router's own timer disagrees with the sign-off on some multiplier
  paths under the functional case analysis; the cause was not traced.
* The metal-only fix procedure has not been run for any configuration.
* No chip top has placed the speed grade's abstract.
