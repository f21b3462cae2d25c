ECO 1 and release 1.1
=====================

ECO 1 corrects the retire accounting of the segment intake in release 1.0
(design review row S9) on release 1.0's routed database. Release 1.1 is
that database.

Fault
-----

A block that times out while a pause holds its entry's segment for the
block before retires the entry. When the pause then ends that segment,
release 1.0 retires the entry again, because the intake only asked whether
the segment was the entry's last. The pause run of the patched bench
(``eco/retire_once_tests.patch``) fails on release 1.0::

    ERROR at 106790.0 ns (cycle 118131): RETIRED after the pause reads 00000005, expected 00000004
    ERROR at 113950.0 ns (cycle 126051): STATUS reads 00080014 after the pause, expected entry mask 000a
    ERROR at 114119.3 ns (cycle 126238): rep_ took 17 beats of entry 1 for block 22 before window 22 was complete
    ERROR at 121820.0 ns (cycle 134757): RETIRED after the pause reads 00000009, expected 00000007

The second and third lines are the worse case: a descriptor took the entry
between the two retires, the second retire freed it, and the new packet's
segment was dropped. A timeout and a pause end in the same cycle also
counted the entry twice (seen with a temporary probe, because the bench
stops printing after 20 errors). The same run passes on the patched RTL,
with every other run of the bench.

Change
------

The RTL patch (``eco/retire_once.patch``) keeps a released flag for the
pass in place of the last-segment flag: it is set at the grant of the
entry's last segment, as before, and once the entry has been free for a
cycle. A pause retires the entry only if the pass is not released and the
entry is valid, and the close count of the block tracker leaves out an
entry that the pause retires in the same cycle. The pause's own count
stands for both.

The ECO's first stage finds its objects in the routed database by query:
the register ``intake.pass_last``, the gate that drives its data pin, the
AND gate that combines it with the pause, and for each entry the OA33
gate that synthesis built for the inverted close term, between the
entry's valid and waiting bits and the popcount adder. It then adds 42
cells:

=====  ============================================================
Cells  Function
=====  ============================================================
4      the pass's entry number, inverted
14     the entry's valid bit, selected by the pass's entry number
1      released flag held low while the entry is valid, into the flag's
       hold mux and the retire gate
1      copy of the retire gate for the count
8      the entry number decoded in two halves
14     each entry's close term raised when the pause retires the entry,
       at the adder's input
=====  ============================================================

The released cells are locked, the fillers in a window round each new
cell are taken out, and the new cells are legalized. The fillers that no
new cell covers are put back under their own names. The 76 nets whose pins
changed are routed again.

A select of each entry's close term by the pass's entry number, the first
form tried, put four gates into the path from the block timer to the
counter capture and missed setup by 259 ps. Decoding the pause after its
valid gate missed by 50 ps. The form above leaves the pause's path into the
adder as long as before and adds one gate to each close term.

Repair
------

The second stage reads the first stage's extracted parasitics. Three
paths from the block timer through a close term into the counter capture
had slack under 21 ps, release 1.0's worst slack as the layout tool's
timer reads it (the sign-off command read +27.7 ps). The 22 released
cells on them took the same cell in the fastest threshold voltage, which
has the same outline and pins, so nothing moved and no wire changed.

Release-4 lost 3.5 ps of hold between global routing and extraction on a
scan path in the second twiddle multiplier (10.5 ps at sign-off). The
eight scan inputs with hold under 13 ps each got a buffer, placed at the
register, which lifted hold at FF to 12.6 ps at sign-off.

Bounds
------

The ECO's configuration bounds the change:

================  =====  ===============================================
Figure            Bound  Reason
================  =====  ===============================================
``cells_moved``   0      no released cell may move
``cells_removed`` 0      the change removes no cell, and fillers that give
                         way are not counted
``cells_added``   52     the 42 cells of the logic, and up to ten hold
                         buffers where eight were needed
``cells_resized`` 30     threshold swaps on the late paths, 22 needed
``nets_rerouted`` 110    76 nets of the logic, 16 of the padding, and up
                         to 18 neighbours that the router moves
================  =====  ===============================================

Whole run
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 53afc35 (run release-5) rebuilt release 1.0 from an empty build
folder, then the patched copy, its synthesis and the ECO, and signed off
both. The release's database came out as before: every recorded figure of
release 1.0 was written again unchanged. The flow and the ECO took 5
minutes, the release's sign-off 23, the ECO's 21 and the own checks on
the ECO 18, of which the sign-off command's idle power run took about 9::

    SIGNOFF PASS replica_subtractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 339 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS replica_subtractor-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    CHECK fanout PASS
    CHECK vt_mix PASS
    CHECK gating PASS
    CHECK clock_tree PASS
    CHECK power PASS
    CHECK scan_chains PASS
    CHECK scan_shift PASS
    CHECK xcheck PASS
    CHECK latency PASS
    CHECK idle PASS
    3 passed, 0 failed

The own checks ran on the ECO's database and on the patched RTL. The power
check gave::

    power: full 96.334 mW on the run test=workload, mode func, corner SS: standard cells 26.245 mW (sequential 12.030, combinational 9.605, clock 4.610), macros 70.089 mW
    power: idle 32.244 mW on the run test=workload, mode func, corner SS: standard cells 0.955 mW (sequential 0.297, combinational 0.427, clock 0.231), macros 31.289 mW
    power: idle standard cells are 3.6% of full load, limit 15%

The frozen check found no change of ports, pins, pin order, outline,
clock tree or placement. Equivalence proved the ECO's netlist equal to the
synthesized patched RTL, and the rtl check compared it with the patched
RTL (1,172 of 27,276 points, in the twiddle multipliers, rest on random
cycles there, as in release 1.0). The patched bench passed on the patched
RTL and on both netlists, and the mutant and coverage checks ran on the
patched RTL and bench.

Before and after, both from run release-5 (slack in ps, functional mode;
the shift mode gives the same hold):

=========================  =============  =============
Figure                     Release 1.0    Release 1.1
=========================  =============  =============
Cells added                               50
Cells removed                             0
Cells resized                             22
Cells moved                               0
Nets rerouted                             95
Placed cells               52,385         52,435
Cell area                  7,733 um²      7,740 um²
Setup, SS                  +27.7          +27.7
Setup, TT                  +205.6         +205.4
Setup, FF                  +250.7         +250.7
Hold, SS                   +29.1          +32.2
Hold, TT                   +18.0          +20.0
Hold, FF                   +10.5          +12.6
Scan shift setup, SS       +3,093         +3,094
IR drop, VSS / VDD         2.27% / 2.05%  2.27% / 2.05%
Power, full load, SS       96.33 mW       96.33 mW
Leakage, SS                1.657 mW       1.660 mW
Power, idle, SS            32.24 mW       32.24 mW
Wire length                258,816 um     259,150 um
=========================  =============  =============

The worst setup path is the same in both (into the third twiddle
multiplier), since the ECO's own paths now have more slack than it. The
worst hold path at FF moved from the padded scan input in the second
twiddle multiplier to a scan input of the replica table at 12.6 ps.

Release 1.1
-----------

The recorded figures were committed (b87a14d), and the release bars first
ran on the same build at that commit, both configurations at once (29 and
30 minutes), and passed. The repair stage then gained the slew and
capacitance repair (d6d4211). It found no violation, and the rebuilt ECO's
DEF, netlist and SPEF equal release-5's byte for byte, so the release bars
ran again on the clone pulled to d6d4211, whose other new commits change
only documents and the picture target. The first try ran the two
configurations beside a CI run, and the ECO's was killed by the kernel for
want of memory. Run alone, it passed in 21 minutes, and the release's
passed in 26::

    signoff run signoff/replica_subtractor.toml --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/replica_subtractor_eco1.toml --release
    PASS  frozen       6 of 6 items passed, 365 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is commit d6d4211 with the ECO's database of that build, named
run release-1.1. Not applicable in both: antenna (the kit has no antenna
rules), rebuilt (no committed view is listed), levels (no hardened block)
and faults (no planted fault is listed).

``make handoff HANDOFF_COMMIT=d6d4211 HANDOFF_RUN=release-1.1`` then
wrote the views of the ECO's database in the same clone (5 minutes), and
``make views-check`` read them back (10 minutes), with the same table as
at b87a14d. Every interface group of
both modes agreed with flat timing within 1.1 ps at both corners
(``runs/handoff_views.rst``)::

    handoff manifest: 16 files in build/handoff/MANIFEST.txt
    CHECK views PASS

Unchecked
---------

* The ECO's logic was placed next to the cells it connects to, but the
  sign-off command's DRC deck ran on 54 of the die's 266 windows, as it
  draws them, and they need not cover the new cells.
* The mapping of the close terms rests on the structure that synthesis
  gave release 1.0. The first stage stops with an error if it finds
  anything other than one OA33 gate for each entry with one adder input,
  and the equivalence check proves the result.
* The model's block-close rule differs from the specification where a
  pause retires an entry of a later block, so the pause-run cases do not
  let the pause end first.
