ECO 2 and release 3.1
=====================

ECO 2 gives the speed grade, ``replica_subtractor_fast``, the reset values
10,240 of ``BLOCK_TIMEOUT`` and 71 of ``PAUSE_LIMIT`` (design review row F1)
as a metal-only change of its release 3.0 routed database, through the
spare cells of release 2.2. Release 3.1 is that database for the speed
grade; the standard and compact blocks stay release 3.0's, mask for mask.
The specification's section ECO 2 is the plan, and design review rows E1
to E9 are a reviewer's findings on it.

Runs
----

============  =========  ==============================================  ========================
Run           Commit     What                                            Result
============  =========  ==============================================  ========================
repro-f       53cfcc2    ``make CONFIG=fast final``, clean clone         DEF and dateless GDS
                                                                         equal to release 3.0's
eco2-trial    c13ec7b*   ECO stage by hand on repro-f's database         17 nets, 0 violations
eco2-try      c13ec7b*   ECO sign-off on the trial                       26 passed; power, ir,
                                                                         goals, record failed
eco2-check    49dc845    ``--only power,ir,faults`` on rel32-e's         power 85.5 mW, IR and
                         database                                        faults pass
rel32-s/c/f   f1628c1    ``make signoff THREADS=8                        SIGNOFF PASS, 29 passed
                         SIGNOFF_ARGS=--record``, clean clone            each
rel32-e       49dc845    ``make CONFIG=fast eco-signoff                  SIGNOFF PASS, 30 passed;
                         SIGNOFF_ARGS=--record``, clean clone            own checks failed to start
rel32-e-c     a9161a2    ``make CONFIG=fast eco-checks`` on rel32-e      every own check passes
rel32-e-h     a9161a2    ``make CONFIG=fast eco-handoff``,               see Hand-off
                         ``eco-lef-check``, ``eco-views-check``
============  =========  ==============================================  ========================

Runs marked * ran on a working tree whose stage was committed in the
commit named.

The fault
---------

In release 3.0's speed grade both registers reset to the 904 ps values,
9,216 and 64 cycles, which at 813.8 ps are 7.50 us and 52.1 ns. With the
samples paced at 40 core cycles, as the speed grade's chips pace them, a
segment granted 9,728 cycles after its block's RX grant is retired by the
block's timeout, and a pause of 68 cycles ends its segment. The ECO's bench
(``eco/reset_values_tests.patch``) adds these cases to the latency run,
which then runs with ``+reset_values +sample_interval=40`` at 813.8 ps and
writes no register until its last case. On release 3.0's RTL it fails
(151 errors; the bench prints the first five sample mismatches)::

    ERROR at 240.0 ns (cycle 295): BLOCK_TIMEOUT reads 00002400, expected 00002800
    ERROR at 330.0 ns (cycle 405): PAUSE_LIMIT reads 00000040, expected 00000047
    ERROR at 72740.0 ns (cycle 89361): BLOCK_TIMEOUT in the first core cycle after a core reset reads 00002400, expected 00002800
    ERROR at 72830.0 ns (cycle 89472): PAUSE_LIMIT in the first core cycle after a core reset reads 00000040, expected 00000047
    ERROR at 87070.0 ns (cycle 106966): BLOCK_TIMEOUT in the first cfg cycle after a cfg reset reads 00002400, expected 00002800
    ERROR at 87160.0 ns (cycle 107076): PAUSE_LIMIT after a cfg reset reads 00000040, expected 00000047
    ERROR at 93047.6 ns (cycle 114309): out_ started block 1 before every segment of its replica set was taken
    ERROR at 93510.0 ns (cycle 114877): BLOCK_TIMEOUTS with a REP grant 9728 cycles after the RX grant reads 00000001, expected 00000000
    ERROR at 93600.0 ns (cycle 114988): RETIRED after the late segment reads 00000001, expected 00000000
    ERROR at 93690.0 ns (cycle 115098): SEG_UNKNOWN after the late segment reads 00000001, expected 00000000
    ERROR at 98100.0 ns (cycle 120516): BLOCK_TIMEOUTS with a REP grant 10240 cycles after the RX grant reads 00000002, expected 00000000
    ERROR at 98650.0 ns (cycle 121192): PAUSES after two pauses of 68 cycles reads 00000001, expected 00000000
    ERROR at 99140.4 ns (cycle 121794): block 3 sample 0 (window sample 64): expected 00cff7c4, got 0100f7aa
    BENCH FAIL

Release 3.0's routed speed grade netlist, at gate level without delays,
gives the same lines, time for time. The patched RTL and the ECO's routed
netlist pass the same run (``5 blocks checked, 0 mismatching samples, 0
errors``, latency 807 cycles, ``BENCH PASS``); these four runs were made on
the bench of commit c13ec7b, before its last case was added. The last case
posts a write to each register while ``rst_n`` is low and reads it back
after the reset. A copy of the patched RTL that holds the settings in
reset four cycles longer fails it::

    ERROR at 101760.0 ns (cycle 125012): BLOCK_TIMEOUT written through a core reset reads 00002800, expected 00002c00
    ERROR at 102040.0 ns (cycle 125356): PAUSE_LIMIT written through a core reset reads 00000047, expected 00000050

The same patch lets each phase of the latency run queue the received
samples it needs, which ends its hang at 813.8 ps (row T2), and takes
813.8 ps as the bench's default period, so that the sign-off's power run,
named ``test=workload`` by the shared configuration, finds its run.

The change
----------

The stage ``flow/eco_reset_values.tcl`` checks the rebuilt database's DEF
and dateless GDS sums against ``runs/release_3.0_masks.txt``, finds the
five register bits, the reset gates in their data cones and the core reset
net that is high in reset by query, and rewires seven spares:

=====================  ==========  ============================  ===========================  ======
Register bit           Released    Spares used                   Data pin, setup SS / hold    Reach
                       gate                                      FF, before → after (ps)
=====================  ==========  ============================  ===========================  ======
``block_timeout[10]``  ``INVx1``   ``spare_c012_nor2_1``         +258.2 → +217.3 /            6.3 um
                                                                 +44.6 → +59.8
``block_timeout[11]``  ``AO32x1``  ``spare_c012_mux_0``          +249.7 → +204.1 /            1.6 um
                                                                 +48.3 → +57.4
``pause_limit[0]``     ``AO32x1``  ``spare_c003_mux_0``          +264.5 → +186.1 /            10.2 um
                                                                 +41.4 → +58.4
``pause_limit[1]``     ``AO32x1``  ``spare_c012_nor2_0``,        +260.5 → +198.9 /            10.9 um
                                   ``spare_c012_inv_0``          +41.7 → +60.3
``pause_limit[2]``     ``AO32x1``  ``spare_c003_nor2_0``,        +261.6 → +195.9 /            9.6 um
                                   ``spare_c003_inv_0``          +43.1 → +62.7
=====================  ==========  ============================  ===========================  ======

The figures are the layout tool's timer on the flow's extraction in the
functional mode (stage logs ``eco_timing_*``, run rel32-e); the same timer
reads the whole block at −1.8 ps of setup and +11.2 ps of hold, before and
after, where the sign-off reads +15.6 ps. The path from the core reset into
the data pins now passes one spare instead of the ``OR3``, inverter and
``AO32``: its setup at SS falls from +332.9–344.1 to +260.8–301.5 ps and its
hold at FF from +108.0–113.7 to +58.7–66.7 ps. The scan inputs keep their
slack. The released inverter of bit 10 is tied low on ``spare_c012_low_0``
with its output open, and the four tie nets of clusters c003 and c012 keep
11, 9, 10 and 9 inputs. ``net2453`` goes from 11 to 18 loads.

Frozen layout and masks
-----------------------

The ECO's sign-off compares its final DEF with the speed grade's rebuilt
release 3.0 DEF (run rel32-e): ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` 0, ``nets_rerouted`` 17 against the
bound of 17, and ports, pins, pin order, outline, clock tree, placement
and base layers kept (frozen, 7 of 7). The 17 are the five data nets, the
six new nets from the released gates into the spares and between them, the
``AO32`` output of bit 10, ``net2453`` and the four tie nets; the router
moved no other net. The bound is these nets, counted before the trial
and then measured at 17 in runs eco2-try and rel32-e.

``make CONFIG=fast eco-masks`` XORs release 3.0's GDS with the ECO's, layer
by layer (``scripts/gds_layer_diff.py``). Twelve layers differ, every one a
metal or via from V1 to M7, which are the new masks:

=========  ==============  ========  ===========
GDS layer  Name            Polygons  Area (um²)
=========  ==============  ========  ===========
20/0       M2 drawing           216        0.306
21/0       V1 drawing            58        0.019
25/0       V2 drawing            84        0.027
30/0       M3 drawing           199        0.733
35/0       V3 drawing            44        0.019
40/0       M4 drawing           125        0.673
45/0       V4 drawing            33        0.019
50/0       M5 drawing           105        1.408
55/0       V5 drawing            22        0.017
60/0       M6 drawing            47        3.473
65/0       V6 drawing             7        0.007
70/0       M7 drawing            11        0.675
=========  ==============  ========  ===========

No layer below M1 differs, nor M1, V7, M8, V8 or M9. The mask check fails
on a GDS pair whose gate layer differs (``tests/cases/masks_case.py`` in
``make check-cases``), and the checksum check on a record that doesn't
match, as it did on the standard block's database named as the speed
grade's during the stage's trial.

Sign-off
--------

Last lines of the four sign-offs with ``--record``::

    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The first three are ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a
clean clone of f1628c1 (runs rel32-s, rel32-c, rel32-f), whose own checks
read ``2 passed, 0 failed`` after each. That clone's own ECO step, which
follows the three, failed at f1628c1: its configuration set the power
check's workload a second time, which the sign-off refuses (``SIGNOFF
ERROR: ... power.workload is already set, to another value, by an included
file``), and its own checks hit the copy rule's fault told below. 49dc845
drops that setting and lets the ECO bench run at 813.8 ps by default, so
that the shared workload name finds its run. The fourth is the ECO's step,
``make CONFIG=fast eco-signoff SIGNOFF_ARGS=--record``, in a clean clone
of 49dc845 (run rel32-e), which rebuilt the speed grade, matched release
3.0's masks and made the ECO. Its sign-off passed, the mask list passed,
and its own checks stopped before they began: the copy rule, run again by
the checks with ``RTL_LIST`` set to the copy's list, wrote that list from
itself and left it empty, and the workload run found no design. a9161a2
fixed the rule, and ``make CONFIG=fast eco-checks`` on the same database
(run rel32-e-c) passed every check: fanout 21, SLVT 9.5%, 96.5% of 8,850
flops gated, ``clk`` skew 25.7 ps with insertion 210.0 to 235.7 ps, idle
standard cells 6.5% of 85.5 mW, eight chains shifted with the 84 spare
flops off them, no unknown after reset, latency 807 cycles on the ECO's
routed netlist at 813.8 ps, and the idle enables.

The ECO's figures equal release 3.0's speed grade: setup +15.6 ps at SS,
hold +31.9, +20.2 and +11.3 ps at SS, TT and FF in both modes, shift setup
+3,198 ps, power 85.5 mW, IR drop 2.43%, clock slew 27.0 ps, 53,598
placed cells, DRC and LVS clean. Its equivalence check proves the final
netlist against the patched RTL's synthesis (44,030 cells, against the
released netlist's 45,131), and the rtl check against the patched RTL,
where 1,176 of 27,331 compare points in the FFT's first twiddle multiplier
rest on random runs, as the check notes. Gate simulation passes every run
of the ECO's bench, F1's case and the write through a reset among them, on
both netlists from random and all-ones starts (24 of 24). The design
faults pass 5 of 5 on the ECO's copy, coverage 99.8% of lines and 99.9% of
branches, and 28 of 30 mutants and 19 of 20 in control logic are caught.
The bench took 37.4 s for its twelve runs beside the other runs.

With ``--release`` on the same databases at the release commit
cdd6944 (runs rel32-s-r, rel32-c-r, rel32-f-r and rel32-e-r), which
adds the ECO's recorded figures::

    SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS replica_subtractor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS replica_subtractor_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Each read the record 21 of 21, and the ECO's frozen 7 of 7, goals 9 of 9
(cells added, removed, moved and resized 0, nets rerouted 17) and faults
5 of 5. The four ran side by side, on the databases of rel32-s and rel32-c
and of rel32-e's clone for the speed grade and the ECO, linked into a
clean clone of cdd6944.

Hand-off
--------

``make CONFIG=fast eco-handoff`` wrote ``build/handoff_eco2/`` from the
ECO's database with its sign-off (run rel32-e-h): the routed database,
GDS, DEF, netlist, SPEF at both corners, Liberty views of both modes at SS
and FF, the four SDC files, the LEF, the power figures, the spare list and
the mask list above, 18 files with their sums in the manifest. The spare
list marks the seven spares that the ECO uses with their pins and nets,
and ``_052818_`` as a released gate tied on ``spare_c012_low_0``.
``make CONFIG=fast eco-lef-check``::

    eco: abstract PASS outline and 312 pins equal to release 3.0's

Reproducibility
---------------

The ECO depends on rebuilding release 3.0's database exactly. A clean
build of release 3.0's commit at 8 threads (run repro-f) gives the speed
grade's final DEF ``4d81478c…`` and dateless GDS sum ``e781a8ee…``, the
release's; its raw GDS sum differs in the date records alone. Release 3.1's
only RTL change, the FFT assertion, gives a byte-equal netlist, and the
rebuilt databases of rel32-s, rel32-c and rel32-f match all three
configurations' recorded sums.

Release 2.2 recorded a standard DEF sum, ``54c48e90…``, that no build of
its commit gives. The databases of runs rel22-1 and rel22-s were both at
hand, and the two DEFs are of equal size and line count and differ only
in the names of the 168 spare tie nets (``spare_c*_tie_*`` against
``spare_c*_low_*``): ``54c48e90…`` is run rel22-1's, built at 7540476 before
e64a815 renamed the nets, and its sign-off failed. Renaming the nets back
makes the placed DEF, final DEF, netlist, parasitics and route guide
byte-equal. Every stage before placement is byte-equal, the stamps differ
only in ``flow/spares.tcl``, and rebuilding each commit from placement at
8 threads gives each DEF again. A sign-off run on rel22-s's database at the
time read ``cc378e87…``, so the record took the sum from the wrong folder;
release 2.2's record now says so.

Four-state assertion
--------------------

The FFT's pass-tag assertion fired 45,900 times in the four-state latency
run, and in the ordering, span and random runs, while the tag's delay,
first and parity fields held the unknown table entries of receive and
inverse passes (design review row X1). Only the assertion read them: from
0.4 to 46.6 us no output port and no decision that a valid qualifies saw an
unknown bit, and the output is bit-exact with the fields filled with zeros
or with ones. The assertion now compares with case equality. Synthesis
gives every configuration release 3.0's netlist (sha256 ``97bb1a62…``), and
a scheduler that loads the tag a step early still fails it. Release 3.0's
record gave 11 of 12 runs passing for ``make CONFIG=fast bench-period``;
the bench-run check also counts these assertion lines, so it read 4 of the
12 runs failing on release 3.0's logs.

Views check of the speed grade
------------------------------

``make CONFIG=fast views-check`` fails as in release 3.0, and the cause is
traced to the layout (design review row V1). The flat block and the
one-instance top agree within 0.15 ps with an ideal input edge, so the
written tables are right. ``scan_in[2]``, ``[3]`` and ``[4]`` reach their
input buffers, which stand at their chains' first flops, through 92 to
101 um of M4 along the south edge; the view gives each as one pin
capacitance, so its driver sees a light load while its arc counts the
wire's delay again. Per port, the views' slack less the flat block's (ps), from probe sessions of the views check's script, one port at a time, on release 3.0's views, with each pin's capacitance in the fast and standard views:

===============  ==============  ============  ============  ==========  ==========
Port             Pin cap (fF),   Setup SS      Setup FF      Hold SS     Hold FF
                 fast (std)
===============  ==============  ============  ============  ==========  ==========
``scan_in[2]``   16.5 (7.9)      −5.0          −4.1          +4.6        +3.9
``scan_in[3]``   23.4 (8.1)      −4.9          −5.0          +5.3        +4.6
``scan_in[4]``   15.6 (10.8)     −3.3          −2.7          +2.5        +2.7
``scan_in[0]``   1.2             +0.06
===============  ==============  ============  ============  ==========  ==========

Setup is pessimistic and hold optimistic by up to 5.3 ps, which the check
hid, since it judges each port group's worst port. Placing the buffers at
their pins would leave a stub of 1 to 2 fF, but it changes the placement of
all three configurations, which this release keeps, and a metal-only change
can't move a cell. The integration notes give the figures and a 6 ps hold
margin for those ports. On release 3.1's views (run rel32-e-h) the check
reads the same: scan inputs' setup 5.0 ps and 4.1 ps apart at SS and FF in
the functional mode and 5.1 and 4.1 ps in the shift mode, every other
group within 0.5 ps::

    CHECK views FAIL: func slow setup scan in: views 119.9 ps against flat 124.9 ps, 5.0 ps apart (tolerance 2)

What failed and what was not checked
------------------------------------

* ``make CONFIG=fast views-check`` fails on release 3.1's views, as on
  release 3.0's; the fix is a placement change, kept for a release that
  lays the blocks out again.
* ``make signoff`` ran as its steps in two clean clones, not as one
  command at one commit, as told under Sign-off; in the clone of f1628c1
  it ended ``1 passed, 2 failed`` at its ECO step, whose fixes came in
  49dc845 and a9161a2. No single ``make signoff`` has run at a commit that
  holds both fixes.
* Failed on the way: run eco2-try's power and IR checks (the workload run's
  name), an override of the workload in the ECO's configuration, which the
  sign-off refused, rel32-e's own checks (the copy rule), and the first
  version of the bench's new case, which Verilator would not compile (a
  ``fork`` block).
* The endpoint figures of the change table come from the layout tool's
  timer; the sign-off gives no figure per changed endpoint, and no TT
  figure of them was read.
* ``make power-analysis`` was not run on the ECO's database; the sign-off's
  power and the own power check were.
* The gate-level runs of F1's case on release 3.0's netlist and on the
  ECO's ran the bench of c13ec7b, before the write through a reset was
  added; the sign-off's gate simulation ran the final bench on the ECO's
  netlist.
* No chip top has placed the ECO's LEF or read its views, and the standing
  items of release 3.0 stay (typical-only SRAM views, glitch power, the
  SRAMs' IR charge, DRC on sampled windows, the 14-entry bench, the shift
  views' clock gates, three mutants that survive the bench).
