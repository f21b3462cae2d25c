Release 2.2
===========

Release 2.2 adds spare cells and decoupling cells to both configurations
and signs both off again at every target of release 2.1. The RTL, the
bench, the outlines and the limits are release 2.1's. Spares are created
after the incremental global placement (``flow/spares.tcl``), decaps just
before detailed routing (``flow/decap.tcl``), with their settings in each
outline file, as the specification's section Spare cells and decoupling
describes.

Runs
----

Each run built with 8 threads. Slack is in ps, setup at SS and hold at FF.

============  =========  ==============================================  ======================
Run           Commit     What                                            Result
============  =========  ==============================================  ======================
base-f798d94  f798d94    Release 2.1 built again, both configurations    standard DEF equal
trial-sp      21688e5*   Spare step on release 2.1's placements          reach 40 um, then 18.4
trial-dc      21688e5*   Decap step on release 2.1's global routes       DPL-0054, then 12 pF
rel22-1       7540476    ``make signoff`` from a clean clone             standard failed
ci-1          800198d    ``HOME= .ci/run`` on a clean clone              13 passed
quick         e64a815*   Five sign-off checks on the renamed tie nets    5 passed
rel22-s       e64a815    ``make signoff SIGNOFF_ARGS=--record``,         SIGNOFF PASS
                         standard, from a clean clone
rel22-c       e64a815    the same run, compact                           SIGNOFF PASS
power-5       e64a815*   ``make power-analysis``, standard               50.09 mW
power-6       e64a815*   ``make power-analysis``, compact                49.65 mW
handoff-s     e64a815    Standard views written and read back            CHECK views PASS
handoff-c     e64a815    Compact views written and read back             CHECK views PASS
rel22-s-rel   20365c8    Standard sign-off with ``--release``            SIGNOFF PASS
rel22-c-rel   20365c8    Compact sign-off with ``--release``             SIGNOFF PASS
============  =========  ==============================================  ======================

Runs marked * ran on a working tree whose flow was committed in the
commit named. Runs power-5 and power-6 read databases that are byte-equal
to run rel22-s's and rel22-c's (final DEF sha256 ``54c48e90…`` and
``6b4934ea…``). The release runs read run rel22-s's and rel22-c's
databases; the commits after e64a815 change no flow script or setting.

Correction (release 3.1): ``54c48e90…`` is the standard DEF of run
rel22-1, built at commit 7540476 before e64a815 renamed the spare tie nets
from ``spare_c*_tie_*`` to ``spare_c*_low_*``; the two DEFs differ only in
those 168 net names. Run rel22-s's standard DEF was ``cc378e87…``, which
a sign-off run on its database read at the time and which every later
build of 55820fe gives. The ECO 2 record, section Reproducibility, gives
the trace.

Trials and the first sign-off
-----------------------------

The spare and decap steps ran first on copies of release 2.1's placed and
global-routed databases. Those trials found faults D1 to D3 of the design
review (no dense cluster in the compact block, the decap tool stopping on
the decaps already placed, and row points 38.6 and 40.2 um from a spare
clock gate in the north-west channel), and the reviewer's findings D4 to
D8 followed. After the fixes the floorplan check read::

    check floorplan: ok    84 spare clusters, each with every kind; 1008 spare cells, 2.07% of 48750 placed cells
    check floorplan: ok    every row point within 20.0 um of each spare kind, farthest 18.4 um (aoi21 at 26.4 28.2)
    check floorplan: ok    78 spare clusters, each with every kind; 936 spare cells, 1.93% of 48613 placed cells
    check floorplan: ok    every row point within 20.0 um of each spare kind, farthest 19.4 um (mux at 125.4 80.1)

Both configurations then ran from placement to GDS with 0 final
global-route overflow (one track short before the router's extra
iterations in each) and 0 detailed-route violations. Run rel22-1, the
whole sign-off of the standard block, failed::

    ERROR gatesim      12 of 13 items passed, 886 s
            error final/build: yosys exited with 1: .../layout/final.v:260112: ERROR: Cannot add cell `\spare_c000_tie_0' because a signal with the same name was already created at .../layout/final.v:56115.7-56
    FAIL  parasitics   0 of 3 items passed, 436 s
            fail SS: 168 of 56273 loaded nets have no or partial parasitics (unrouted or open?): spare_c000_tie_0, ...
    SIGNOFF FAIL replica_subtractor (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, goals; ...

Each tie net carried its tie cell's name. The netlist reader of the
gate-level, equivalence, structure, crossing and power checks stops on
such a pair, and the parasitics check matched the net's name to the cell.
The tie nets were renamed ``spare_c<cluster>_low_<n>`` (e64a815), and a
sign-off of the rebuilt block with ``--only`` structure, crossings,
equiv, parasitics and gatesim passed all five (run quick) before the
whole run. The compact sign-off of run rel22-1 was stopped.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of e64a815 built
both configurations from synthesis and signed them off one after the
other, in 73 min, with the own checks on each (``2 passed, 0 failed``
for each)::

    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The clean clone's final DEF files equal those of the working tree, byte
for byte. Then, on the same databases with the new ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Spares and decaps
-----------------

=================================  ==============  ==============
Figure                             Standard        Compact
=================================  ==============  ==============
Clusters (lattice, dense, reach)   84 (76, 6, 2)   78 (65, 5, 8)
Spare cells                        1,008           936
Tie cells                          168             156
Spare flops on the ``clk`` tree    84              78
Farthest row point from a kind     18.4 um         19.4 um
Decaps beside SRAM clock pins      51 of 52        41 of 52
Decaps beside clock drivers        942             847
Clock drivers without one          31              85
Decap cells                        7,539           7,830
Decap area                         1,298 um²       1,307 um²
Decap capacitance, SS (TT)         12.0 (14.6) pF  12.0 (14.6) pF
=================================  ==============  ==============

The reach figures are the floorplan check's. The decap counts are the
decap stage's report. The compact block's drivers have less free room
within 3 um, because its rows are fuller, so 85 got no decap of their
own; the drop-map pass then placed the rest of the 12 pF.

Before and after
----------------

The before column is release 2.1 (runs rel21-s, rel21-c, power-3 and
power-4), the after column release 2.2 (runs rel22-s, rel22-c, power-5
and power-6), by the sign-off command unless a check is named. Slack is
in ps.

=====================================  ==================  ==================  ==================  ==================
Figure                                 Standard, 2.1       Standard, 2.2       Compact, 2.1        Compact, 2.2
=====================================  ==================  ==================  ==================  ==================
Placed cells, decaps aside             51,596              52,721              51,297              52,521
Spare cells and ties                   0                   1,176               0                   1,092
Decap cells                            0                   7,539               0                   7,830
Decap capacitance, SS                  0                   12.0 pF             0                   12.0 pF
Row fill at placement (check)          47.4%               48.3%               55.4%               56.3%
Row fill at the decap stage            50.1% (end)         51.0%, 59.4% with   58.3% (end)         59.6%, 69.5% with
                                                           decaps                                  decaps
Detailed route wire length (um)        254,517             256,646             259,485             262,263
Global route overflow, final           0                   0                   0                   0
Detailed route violations              0                   0                   0                   0
Setup, func SS / TT / FF               +20.7 / +225.8 /    +23.3 / +216.4 /    +19.9 / +216.8 /    +22.8 / +215.2 /
                                       +276.2              +276.0              +260.9              +261.3
Hold, func SS / TT / FF                +30.8 / +19.8 /     +24.3 / +18.4 /     +25.7 / +17.4 /     +30.5 / +20.0 /
                                       +12.1               +11.5               +11.1               +11.7
Setup, shift SS                        +3,176              +3,082              +3,150              +3,104
Hold, shift SS / TT / FF               as func             as func             as func             as func
clk insertion at registers, SS         222.4 to 242.9      216.2 to 240.7      216.4 to 237.8      217.5 to 238.3
(check)
clk skew at registers, SS (check)      20.5                24.5                21.5                20.8
Mean clk arrival, SS / TT / FF         222.7 / 162.1 /     220.2 / 159.5 /     217.6 / 157.4 /     219.2 / 158.8 /
                                       129.0               126.4               124.2               125.6
Register clock slew                    27.2                25.3                28.6                29.4
Power, ``make power-analysis`` (mW)    49.32 (21.47 +      50.09 (22.25 +      49.52 (21.63 +      49.65 (21.75 +
                                       27.85)              27.85)              27.90)              27.90)
Power, sign-off (mW)                   79.2                80.0                79.4                79.5
Idle standard cells (check)            4.7%                6.6%                4.6%                5.9%
IR drop VDD / VSS                      2.03% / 2.26%       2.03% / 2.26%       2.34% / 1.99%       2.34% / 1.99%
SLVT share (check)                     7.0%                7.8%                7.4%                6.2%
Flops behind clock gates (check)       97.4% of 8,766      96.5% of 8,850      97.4% of 8,766      96.5% of 8,844
Register fanout (check)                24                  24                  21                  21
Latency, routed netlist (check)        807                 807                 807                 807
DRC, LVS, antennas                     clean               clean               clean               clean
=====================================  ==================  ==================  ==================  ==================

The row fill at the end of release 2.1 was taken from its final
database. Release 2.2's is read by the decap stage, before the post-route
repair, which in the compact block added hold buffers to mend 2.6 ps of
hold at FF (``repair: extracted worst setup slack 15.4 ps, hold slack
2.6 ps``). The standard block needed no repair.

The earliest register of the standard tree is a spare flop
(``spare_c064_flop_0``, 216.2 ps), which sets its skew of 24.5 ps against
30 ps. The compact tree's extremes are functional registers.

Power
-----

The standard block's cells draw 0.78 mW more than in release 2.1 by the
analysis: sequential +0.17, combinational +0.30 and clock +0.30 mW. The
ungated branch of ``clk`` grew from 21 cells and 142 flops (0.30 mW) to
81 cells and 226 flops (0.68 mW): the 84 spare flops lie all over the
core, and the tree builder gave them about 60 leaf buffers. The
specification had estimated 0.05 mW, for their clock pins alone. The
same branch is 0.62 mW in the compact block, whose cells draw 0.12 mW
more in all. The spare flops' clock also runs in the idle window, which
took the idle share of the standard cells from 4.7% to 6.6% (standard)
and from 4.6% to 5.9% (compact), against 15%. The spare combinational
cells and ties draw 0.001 mW (the power analysis's unreached group of 924
cells). The decaps are not in any power figure, since the kit has no
Liberty view of them; their leakage is about 0.07 uW.

Replica bank A input path (compact)
-----------------------------------

In release 2.1 the worst input setup slack at replica bank A fell from
319.3 ps (standard) to 108.9 ps (compact). Both blocks' worst path runs
from the same register, ``accumulator.write_valid``, through the same
logic to ``addr_in[3]``. Of the 210.4 ps lost, 9.4 ps is the clock (bank
A's gated clock arrives 9.8 ps earlier), 59.6 ps is hold buffering (one
more buffer on the register's output and two more in the chain at the
pin) and 141.6 ps is wire, load and buffering.

What sets it is one net. AND2 ``_050295_``, in the channel east of bank A
at (130.6, 72.4) um, drives 105.9 um of wire in the compact block, because
one of its three loads, the inverter ``_050305_`` that feeds the OR4 of
``tracker.replicas_done``, sits at (88.2, 34.0) um, west of the received
column at the south-west mouth of the passage, beside the tracker's
registers. In the standard block those registers lie near the channel,
and the branch hangs behind an INVx4 and two buffers, so the AND2 drives
0.1 um. In the compact block the AND2 drives the long net itself
(100.4 ps, 121 ps of slew), and bank A's address and write enable hang on
two INVx1 that timing repair added at placement (70.8 and 94.7 ps, 147 ps
of slew). The same topology is in the placed database, so placement-stage
repair set it, and the register stands 57.5 um south of the pin, against
24.5 um in the standard block.

In release 2.2 the path is the same, with the same AND2 on 108.3 um, and
its slack is 145.1 ps (run power-6): the chain at the pin holds three hold
buffers instead of five. The standard block's is 282.3 ps (run power-5).
No fix was tried, since 145 ps is far from a miss; a buffer ahead of the
tracker branch at the AND2's output would take it back to the standard
block's figure.

Views
-----

``make handoff`` and ``make views-check`` wrote and read back both
configurations' views from runs rel22-s and rel22-c (17 files each, with
``spares.txt``)::

    views: 310 signal pins for 310 ports
    CHECK views PASS

Every interface group of both modes agreed with flat timing within
1.3 ps in the standard block and 1.1 ps in the compact block
(tolerance 2 ps).

Continuous integration
----------------------

``HOME= .ci/run`` on a clean clone of 800198d passed (``13 passed, 0
failed``) in 12 min 23 s, beside run rel22-1. It adds the decap table's
comparison with a fresh simulation, four spare cases of the floorplan
check on each outline and the scan check's spare case. On a clean clone
of the release commit 55820fe it passed (``13 passed, 0 failed``) in
12 min 34 s, with nothing else running.

Not checked
-----------

* No check measures dynamic drop, so the decaps' effect is not measured.
  The sign-off's static IR figures do not change with them.
* The metal-only fix procedure has not been run, since no fault has
  called for it.
* The decap capacitance counts the cells' transistors only, from the
  kit's netlists, without the wiring inside the cells.
* A spare at the reach limit adds about 20 um of wire to a fix. No fix
  was timed through a spare.
