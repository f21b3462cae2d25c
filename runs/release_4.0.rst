Release 4.0
===========

Release 4.0 repairs four faults in the RTL, at the register port, the
replica table and the block tracker (design review rows A1 to A4), and
lays every configuration out again from the repaired RTL. The speed
grade's reset values of ``BLOCK_TIMEOUT`` and ``PAUSE_LIMIT``, which
release 3.1 set by ECO 2's metal-only change, now come from its own RTL
list. ECO 2's stage, patches and make targets stay in ``eco/`` and
``flow/``, outside the build, and run at commit cdd6944.

Runs
----

============  =========  ==============================================  ===========================
Run           Commit     What                                            Result
============  =========  ==============================================  ===========================
old-rtl       dc9f5d6*   release 4.0's bench on release 3.1's RTL:       BENCH FAIL in each (26, 4,
                         core_reset, tables, span and pause runs         20 and 20 errors)
t2-s          25ee1dc    whole sign-off, clean clone, ``-j 4``, with     SIGNOFF PASS, 30 passed
                         the first version of the table's repair
t2-f          25ee1dc    the same, speed grade                           29 passed, record failed
ci-r4         785d900    ``HOME= .ci/run``, clean clone, beside rel4     17 passed, 0 failed,
                                                                         17 min 26 s
ci-r4b        35cb613    ``HOME= .ci/run``, clean clone, alone           17 passed, 0 failed,
                                                                         14 min 52 s
rel4-s/c/f    785d900    ``make signoff THREADS=8 SIGNOFF_JOBS=8         SIGNOFF PASS, 29 passed
                         SIGNOFF_ARGS=--record``, clean clone            each; own checks pass
power-4s/c/f  785d900    ``make power-analysis`` on rel4's databases     49.67, 49.58 and
                                                                         55.66 mW
views-4s/c/f  785d900    ``make handoff``, ``make views-check``          standard and speed
                                                                         grade fail, compact passes
rel4-s/c/f-r  dde47c9    ``--release`` on rel4's databases               SIGNOFF PASS, 30 passed
                                                                         each, side by side
============  =========  ==============================================  ===========================

Run old-rtl ran on a working tree holding release 3.1's RTL beside the
bench and model of the commit named. Run t2-f's record check failed
because the speed grade now has a synthesis of its own (44,026 cells
against the standard netlist's 45,131 that release 3.1 recorded); every
other check passed, and run rel4-f renews the record.

The faults and their tests
--------------------------

Each repair has a test in the bench that fails on the RTL before it. The
bench of commit dc9f5d6, release 4.0's but for a shared task, was run on release 3.1's RTL
(commit cdd6944) at 904 ps, its core_reset, tables, span and pause runs
(run old-rtl). The bench
stops printing sample mismatches after a few, and each run ends with
``BENCH FAIL``.

A core reset during a register acknowledge (row A1). A core reset cleared
the core side's state and acknowledge, while the request synchronizer,
``cfg_ack`` and the configuration side kept the old handshake, so the
core took the acknowledged access again after the reset, and in its idle
state loaded address and data on every edge on which it saw the stale
request. The core side now keeps the acknowledge through a core reset
until it sees the request fall, and the configuration side holds the
access levels from the edge that samples a request until one period after
it falls. The core_reset run's 23 trials, on release 3.1's RTL (26
errors)::

    ERROR at 60440.0 ns (cycle 66858): core reset of 10 cycles 1 cycles after cfg_ack, request held 0 edges more, then a read: cfg_ack is 0 after edge 3 with cfg_req low, expected to fall at edge 4
    ERROR at 61310.0 ns (cycle 67821): core reset of 10 cycles 1 cycles after cfg_ack, request held 1 edges more, then a read: cfg_ack is 0 after edge 2 with cfg_req low, expected to fall at edge 4

With the core side repaired and the levels still loaded on every edge, the
trial of a request dropped as the core leaves reset still failed::

    ERROR at 65920.0 ns (cycle 72920): PAUSE_LIMIT with its write set up and a request dropped with the core leaving reset at clk edge 1 after the drop reads 00000055, expected 00000040

A retired entry's late segments used as its next packet's (row A2). A
retire freed the entry, the waiting descriptor took it at once, and the
retired packet's later segments took their blocks from the new packet's
count. A retire now also adds the segments that its packet still owes to
the entry's drain count, and the entry's segments are dropped as unknown
until the count is spent. The first version held the retired entry busy
up to the RX grant of its last block + 2 instead; the review found that a
sender keeping the rules could then lose the next packet's first segment
(row B2), so it was replaced before any layout run took it. The span run's
reuse case, on release 3.1's RTL::

    ERROR at 61625.8 ns (cycle 68170): out_ started block 15 before every segment of its replica set was taken
    ERROR at 61625.8 ns (cycle 68170): block 15 sample 0 (window sample 64): expected 054807da, got 0b5a0a28

The pause run's reuse after a pause retire, on release 3.1's RTL::

    ERROR at 116786.1 ns (cycle 129188): block 22 sample 0 (window sample 64): expected fff8fc4a, got 0a4bf7bc

A descriptor's load behind the table's clock gate (row A3). The table
clock stopped with a taken descriptor's load pending, so the entry stayed
free. ``table_busy`` now includes the pending load. The tables run's two
lone descriptors, on release 3.1's RTL::

    ERROR at 87840.0 ns (cycle 97168): STATUS reads 00000009 100 cycles after the descriptor was taken, expected entry mask 0001
    ERROR at 92082.8 ns (cycle 101861): descriptor for busy entry 0 taken 23 cycles after the first

Two timeouts in one cycle counted as one (row A4). The tracker now gives a
count of the records that close by their timeout. On release 3.1's RTL the
span run stops at its 20th error before it reaches this case. The case
failed on the tracker before its repair alone (commit 1656e38, on entries 2
and 3, which the span run now takes as 7 and 8)::

    ERROR at 55570.0 ns (cycle 61471): BLOCK_TIMEOUTS after two timeouts in one cycle reads 00000001, expected 00000002

Layout
------

The three configurations were laid out again by the release flow, with
no flow script or setting changed. The floorplans, pin plans, grids,
bumps, spares and decaps are release 3.0's, and every stage ran without
a repair by hand. The table compares each configuration's sign-off with
release 3.1's (runs rel32-s, rel32-c and rel32-e).

=========================  ================  ================  ================  ================  ================  ================
Figure                     Standard 3.1      Standard 4.0      Compact 3.1       Compact 4.0       Speed grade 3.1   Speed grade 4.0
=========================  ================  ================  ================  ================  ================  ================
Setup at SS (ps)           +23.3             +19.7             +22.8             +29.2             +15.6             +18.9
Hold at FF (ps)            +11.5             +10.4             +11.7             +12.0             +11.3             +11.2
Power, sign-off (mW)       80.0              79.6              79.5              79.4              85.5              85.5
IR, worst rail             2.26% VSS         2.27% VSS         2.34% VDD         2.34% VDD         2.43% VSS         2.44% VSS
Synthesized cells          45,131            45,638            45,131            45,638            44,030            45,667
Placed cells               52,721            53,939            52,521            53,258            53,598            53,708
Wire length (um)           256,646           266,008           262,263           263,040           254,475           259,712
Register fanout            24                31                21                32                21                27
clk skew at SS (ps)        24.5              25.9              20.8              19.2              25.7              27.5
=========================  ================  ================  ================  ================  ================  ================

The 3.1 columns are runs rel32-s, rel32-c and rel32-e (ECO 2 on release
3.0's speed grade, whose netlist came from the ECO's synthesis of its
patched RTL); the 4.0 columns are runs rel4-s, rel4-c and rel4-f.

Setup slack moved by −3.6 ps in the standard block and by +6.4 ps in
the compact one, within what a new placement gives; hold at FF moved by
about 1 ps. The drain counts add 14 registers of 12 bits with their
decrement and lookup terms, and the synthesized netlist grew by 507
cells. The register with the largest fanout is now
``ramp.data_pipe[3][28]``, at 31 loads in the standard block and 32 in
the compact one, against the limit of 32.

Hand-off views
--------------

``make handoff`` and ``make views-check`` ran on each database (runs
views-4s, views-4c and views-4f). The compact block's views pass. The
standard block's fail on one port::

    views: FAIL func slow setup output in: views 82.4 ps against flat 84.7 ps, 2.3 ps apart (tolerance 2)
    views: FAIL shift slow setup output in: views 3135.7 ps against flat 3138.1 ps, 2.4 ps apart (tolerance 2)

The group is ``out_tready``, whose input buffer stands about 22 um west
of its pin, across received bank B. The speed grade's fail on the scan
inputs::

    views: FAIL func slow hold scan in: views 47.1 ps against flat 44.8 ps, 2.3 ps apart (tolerance 2)
    views: FAIL shift slow hold scan in: views 47.1 ps against flat 44.8 ps, 2.3 ps apart (tolerance 2)

Their buffers stand at their chains' first flops, about 5 to 115 um from
the pins (design review row V1). A Liberty view gives such a wire as one
pin capacitance. Both misses stay listed; the fix changes the placement
rules, which release 4.0 keeps.

Not run
-------

No gate-level run with delays, and no check of the views in a chip top.
The bench's cases ran at the design description's period only (904 ps,
813.8 ps for the speed grade). No run retires an entry in the same cycle
as its advance or drop, or while its drain count is not zero.

