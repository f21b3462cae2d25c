Release 2.1
===========

Release 2.1 adds the compact derivative: release 2.0's netlist laid out
again at a fixed outline 10.3% smaller (die 174.420 × 125.820 um,
21,946 um², against 184.248 × 132.840 um, 24,476 um²), signed off under
its own configuration, ``replica_subtractor_compact``. The RTL, the
synthesis and the standard block are release 2.0's. Each configuration
takes its outline, macro placement, grid straps, supply bumps and
placement density from its outline file, and ``make signoff`` builds and
signs off both.

Runs
----

Each run built with 8 threads. Slack is in ps, setup at SS and hold at FF.

============  =========  ==============================================  =================
Run           Commit     What                                            Result
============  =========  ==============================================  =================
base-190c887  190c887    Release 2.0 built again from a clean clone      reference
std-outline   73405bc*   Standard block from its outline file            DEF equal
rel21-s       73405bc    Standard sign-off from the new configuration    SIGNOFF PASS
compact-1     73405bc*   First compact macro plan, floorplan stage       walled, not placed
compact-2     1d60c29*   Compact block, placement to GDS                 +12.7/+9.2 (flow)
compact-2cts  1d60c29*   Sign-off power and IR on the tree stage's DEF   failed, no routes
rel21-c       1d60c29*   ``make CONFIG=compact signoff-config``          SIGNOFF PASS
power-4       1d60c29*   ``make power-analysis`` of the compact block    49.52 mW
rel21-s-rel   976ef60    Standard sign-off with ``--release``            SIGNOFF PASS
rel21-c-rel   d1c8863    Compact sign-off with ``--release``             SIGNOFF PASS
handoff-c     d1c8863    Compact views written and read back             CHECK views PASS
ci-1, ci-2    d1c8863,   ``HOME= .ci/run`` on clean clones               12 passed
              cef27db
============  =========  ==============================================  =================

Runs marked * ran on a working tree whose flow scripts and settings were
committed in the commit named. The compact layout of run compact-2 is the
one signed off: later commits changed only the floorplan check, the
documents and the outline file's wall position, which no stage reads.

Standard block
--------------

The floorplan, power grid and placement scripts now read the standard
outline from ``flow/outlines/standard.toml``, and the sign-off's supply
sources are generated from it. A clean clone of 190c887 built at 8
threads (run base-190c887) and the standard configuration built from the
outline file (run std-outline) wrote the same final DEF, sha256
``3a4dc433…``, which is also run rel2-b's. Their GDS files differ in 225
date fields of the library and structure headers only: with those fields
set to zero, both hash to ``dd1852d6…``, as does run rel2-b's GDS. The
generated supply sources equal release 2.0's 177 points in the same
order. The whole sign-off of the standard block from the new
configuration then passed, with its record check against
``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Compact block
-------------

Run compact-1 placed the macros of the first compact plan, with the
received column abutting replica bank A from the south edge and the
32-deep FFT delay above it. The floorplan, grid and scan stages passed,
and its rows were 54.6% full after the scan swap. Read against the
specification before any placement, the plan put a wall of macros
33.4 um wide from the south edge to the north edge, which left 7,784 um²
of free rows west of it where the standard placement had put 6,053 um² of
cells, more than the density of 0.71 allows (design review row N2). The
received column moved to the north edge, 33 um above the south edge, and
the 64-deep and 32-deep delays were set back to back on the north edge,
which leaves a passage of rows under the column. Run compact-2 is that
plan.

Run compact-2 was judged at each stage before the next:

* Placement: overflow 0.0985 at the end of global placement, rows 55.4%
  full (the plan estimated 55.4%), 55.9% west of the received column and
  54.5% east of it, setup +36.9 ps and hold −4.0 ps on placement
  estimates (the standard block had +44.3 ps and −2.6 ps), every floorplan
  check passing. The layout picture showed cells through the passage and
  under both replica banks.
* Clock tree: setup +16.9 ps and hold +12.0 ps (standard +20.9 and
  +12.0). ``make stage-power`` and ``make power-analysis`` on the tree's
  estimates gave 49.66 mW (21.77 mW of cells, 27.90 mW of SRAM views).
  ``make grid-drop`` gave 1.60% on VSS and 1.47% on VDD at that power.
  The same reading of release 2.0's routed database gave 1.52% and 1.20%.
* The sign-off's power and IR checks on the tree stage's DEF (run
  compact-2cts) failed, because its extraction reads only routed nets::

      error run: extraction found no routed net

  The placed grid was judged by ``make grid-drop`` instead.
* Route: the first global routes overflowed by 4,265 tracks, the
  congestion iterations left one track on one gcell edge, and the extra
  iterations ended at 0, with the tightest area at 106% of what detailed
  routing can fill (0.1% of the die above 100%) beside the received
  column's band. Detailed routing ended with no violation, and the repair
  stage found nothing to repair::

      repair: extracted worst setup slack 12.7 ps, hold slack 9.2 ps
      repair: nothing to repair, the routed database passes unchanged

Run rel21-c signed the compact block off with ``--record``, which added
its rows to ``runs/signoff.csv``::

    SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its own checks all passed (fanout 21, SLVT 7.4%, 97.4% of flops gated,
clk skew 21.5 ps, idle standard cells 4.6% of full load, eight chains
shifted through, no unknown after reset, latency 807 cycles on the routed
netlist, idle enables low). Before the release bars, ``make CONFIG=compact
final`` at d1c8863 rebuilt the compact block from the floorplan on and
wrote the same final DEF and netlist (sha256 ``f81800d6…`` and
``3ada8371…``), so the signed-off database is that commit's. The release
bars then passed on both databases, with nothing pending and the record
check against the committed ``runs/signoff.csv``::

    rel21-s-rel:  SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    rel21-c-rel:  SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Standard and compact
--------------------

The standard column is run rel21-s (release 2.0's database) and the
compact column run rel21-c, both by the sign-off command unless another
source is named. Slack is in ps.

=====================================  ==========================  ==============================
Figure                                 Standard                    Compact
=====================================  ==========================  ==============================
Die (um)                               184.248 × 132.840           174.420 × 125.820
Die area (um²)                         24,476                      21,946 (−10.3%)
Core (um)                              179.928 × 128.520           170.100 × 121.500
Row fill at placement (check)          47.4%                       55.4%
Row fill at the end                    50.1%                       58.3%
Detailed route wire length (um)        254,517                     259,485
Global route overflow, final           0                           0 (1 track before the
                                                                   extra iterations)
Setup, func SS / TT / FF               +20.7 / +225.8 / +276.2     +19.9 / +216.8 / +260.9
Hold, func SS / TT / FF                +30.8 / +19.8 / +12.1       +25.7 / +17.4 / +11.1
Setup, shift SS                        +3,176                      +3,150
Hold, shift SS / TT / FF               +30.8 / +19.8 / +12.1       +25.7 / +17.4 / +11.1
clk insertion at registers, SS         222.4 to 242.9              216.4 to 237.8
clk skew at registers, SS (check)      20.5                        21.5
Mean clk arrival, SS / TT / FF         222.7 / 162.1 / 129.0       217.6 / 157.4 / 124.2
Register clock slew                    27.2                        28.6
SRAM clock pins, SS (check)            242.2 to 269.8              241.8 to 268.9
Power, ``make power-analysis`` (mW)    49.32 (21.47 + 27.85)       49.52 (21.63 + 27.90)
Power, sign-off (mW)                   79.2                        79.4
Idle standard cells (check)            4.7%                        4.6%
IR drop VDD / VSS                      2.03% / 2.26%               2.34% / 1.99%
Cells synthesized / placed             45,131 / 51,596             45,131 / 51,297
Standard-cell area (um²)               7,698                       7,665
SLVT share (check)                     7.0%                        7.4%
Flops behind clock gates (check)       97.4% of 8,766              97.4% of 8,766
Register fanout (check)                24                          21
DRC, LVS, antennas                     clean                       clean
=====================================  ==========================  ==============================

The standard block's power by the analysis is run power-3's. The compact
block's is run power-4, on the routed database and extracted parasitics
of run compact-2.

SRAM pins
---------

Timing at the single-port SRAMs of the compact block on the routed
parasitics, from run power-4's macro table, with release 2.0's (run
power-3) in parentheses (ps):

===============  ==============  ==============  ==============  ==============
Macro            Clock, SS       Input setup,    Read slack,     Input hold,
                                 SS              SS              FF
===============  ==============  ==============  ==============  ==============
replica bank A   271.7 (283.3)   108.9 (319.3)   400.3 (436.4)   17.6 (22.9)
replica bank B   275.4 (279.9)   175.1 (167.6)   360.9 (435.4)   27.3 (23.3)
received A       271.4 (269.1)   306.3 (279.0)   342.2 (341.4)   23.0 (18.9)
received B       266.6 (269.1)   264.1 (235.2)   343.9 (343.4)   23.5 (18.5)
overlap RAM      282.4 (282.1)   99.8 (123.4)    414.7 (417.1)   28.3 (31.6)
rotator table    271.9 (279.7)   148.3 (197.4)   549.4 (556.4)   30.1 (23.8)
ramp table       274.4 (280.8)   234.6 (203.0)   540.5 (540.8)   31.5 (31.1)
===============  ==============  ==============  ==============  ==============

The received banks, whose column moved, gained 27 to 29 ps of input
setup slack. Replica bank A lost 210 ps of input setup and keeps
108.9 ps. Its worst input path was not traced. All of these figures rest
on the kit's typical-only SRAM views.

Views
-----

``make CONFIG=compact handoff HANDOFF_COMMIT=d1c8863 HANDOFF_RUN=compact-2``
wrote the compact block's 16 files into ``build/handoff_compact`` from
run compact-2's database, with run rel21-c's power reports and power
check. ``make CONFIG=compact views-check`` read them back (run
handoff-compact)::

    views: abstract 174.42 x 125.82 um
    views: 171 signal pins on the west edge on M6
    views: 310 signal pins for 310 ports
    CHECK views PASS

Every interface group of both modes agreed with flat timing within
1.1 ps (tolerance 2 ps), the largest being the scan inputs' hold at SS.

Continuous integration
----------------------

``HOME= .ci/run`` on a clean clone of d1c8863 passed
(``12 passed, 0 failed``) in 23 min 55 s, and on a clean clone of cef27db
in 22 min 28 s, while run rel21-c-rel used four cores beside each. The compact block's steps took 285 s of that: its flow
through placement on the standard synthesis (45 s), its early sign-off
(207 s), its floorplan check on the three bad inputs (23 s), its layout
checks on their bad inputs (9 s), and the supply sources of both outlines
against their files (1 s). The first step, the function checks, took
727 s under that load.

Not checked
-----------

* The compact supply was analysed with its bumps at the listed points
  only. A copy at another phase of the chip's bump grid was not analysed.
* The placed-grid reading counts the SRAMs' Liberty power only, and the
  sign-off's IR check was not run before routing, since it can't extract
  a placed design.
* No chip top placed or routed the compact abstract.
* The bench's twelve runs took 44.1 s with the two sign-offs side by side,
  which the sign-off notes without failing. They were not timed alone in
  this release.
