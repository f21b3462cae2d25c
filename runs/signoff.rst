Whole sign-off runs
===================

Full-1: the first layout through the sign-off command
------------------------------------------------------

The first whole run (layout of trial-3a, grid of the plan's first sketch)
passed 26 checks and failed three::

    FAIL  clocks  slew/func/TT: 110.99 ps (at most 60), fft.twiddle1.multiplier.sum_im_q[4]$_DFF_P_/CLK; 244 of 8750 pins over
    FAIL  ir      drop/VDD: 9.981 % (at most 3), 62.9 mV at fft.stage3.feedback.macro_delay.depth_32.memory.ram (97.608, 122.4)
                  drop/VSS: 8.3949 % (at most 3), 52.9 mV at fft.stage3.feedback.macro_delay.depth_32.memory.ram (97.608, 121.632)
    ERROR record  run: runs/signoff.csv has no row for replica_subtractor

Clock slew. All 244 pins sat on the leaves that had been given the SRAM
clock pins after the tree was built. Each SRAM clock pin is about 25 fF, and
a leaf with 30 flops and two such pins reached 160 ps at SS. Each SRAM now
gets a clock buffer of its own on the parent net of its nearest leaf, and
leaf clusters are held to 16 sinks within 20 um (``flow/cts.tcl``).

IR drop. A map of the cell supply voltages showed about 18 mV of drop in
the open rows, already at the 18.9 mV limit, and up to 63 mV in the row
bands between the FFT delay macros on the north edge. The grid was too thin
at every level. M5 straps now repeat every 2.7 um, M7 every 5.4 um, and the
M8 and M9 straps are 2 um wide, one pair every 7.2 um (``flow/pdn.tcl``).
The bumps were first given as single points; each is now a 16 um pad that
feeds every strap of its net under it, on a staggered 40 um grid
(``signoff/replica_subtractor.toml``).

Signoff-d: the fixes checked
----------------------------

``--only power,ir,clocks,slack,routing`` on the rebuilt layout:

============================  ==========  ==========
Figure                        Full-1      Signoff-d
============================  ==========  ==========
Register clock slew, TT       111 ps      20.7 ps
Pins over 60 ps               244         0
Drop, VDD                     9.98%       2.60%
Drop, VSS                     8.39%       2.95%
Setup slack, SS               +22.4 ps    +17.8 ps
Hold slack, FF                +4.7 ps     +6.6 ps
============================  ==========  ==========

The drop passes with 0.3 mV to spare. Its worst point is still the supply
pins of the 32-deep FFT delay, which the analysis charges 6.1 mW (3 mW on
each of its two clock pins) against the requirement's 3 mW for each SRAM.

Release-1: the whole run from a clean checkout
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d3bfa8e
rebuilt the block from synthesis to GDS and ran every check::

    SIGNOFF PASS replica_subtractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 12.6 minutes for the sign-off command on 8 threads, after about six
minutes of flow. Its figures are in ``runs/signoff.csv``, which the
``--record`` option writes. The project's own checks that followed gave:

======================================  =================  ===========
Check                                   Measured           Limit
======================================  =================  ===========
Largest register fanout, routed         28                 32
SLVT share of standard cells            6.3% of 51,283     35%
Flops behind clock gates                97.4% of 8,750     90%
clk skew at registers, SS               13.6 ps            30 ps
clk insertion at registers, SS          203.7 to 217.3 ps  350 ps
Idle standard-cell power, SS            3.4% of full load  15%
Latency on the routed netlist           807 cycles         900
Scan shift through eight chains         all pass
Four-state reset of the RTL             all pass
======================================  =================  ===========

Release-2: the whole run after the last RTL change
--------------------------------------------------

Commit 7fb8916 changed four comparisons in the replica table and scheduler
so that a 16-entry table works (``runs/entries.rst``). At the committed 14
entries synthesis gave the same 46,350 cells. ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 8f9d65d took 19 minutes
on 8 threads from an empty build folder and gave the same result and the
same recorded figures as release-1::

    SIGNOFF PASS replica_subtractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK fanout PASS
    CHECK vt_mix PASS
    CHECK gating PASS
    CHECK clock_tree PASS
    CHECK power PASS
    CHECK scan_chains PASS
    CHECK scan_shift PASS
    CHECK xcheck PASS
    CHECK latency PASS
    2 passed, 0 failed

``make handoff`` then collected the views in ``build/handoff/``.

Not checked: the DRC deck ran on 54 of the die's 266 windows, as the
sign-off command draws them, and the 13 rule classes that stock blocks
also break are not judged. The SRAM timing and power rest on the kit's
typical-only views and are estimates.

Signoff-e: the grid and hold margins widened
--------------------------------------------

Release-2 passed with 0.3 mV of IR margin and 6.6 ps of hold, too little
for a block whose SRAM figures are estimates. The worst drop stayed at the
supply pins of the 32-deep FFT delay, where the M6 straps every 5.4 um
carried the current from the M7 straps down to the dense M5 straps. The M6
pitch is now 2.7 um, like M5 (``flow/pdn.tcl``). Hold had been repaired
to 5 ps in the flow and came out 6.6 ps at sign-off. The flow now repairs
it to 12 ps after the tree and again at global route (``flow/cts.tcl``,
``flow/route.tcl``). ``--only power,ir,clocks,slack,routing`` on the
rebuilt layout gave:

============================  ==========  ==========
Figure                        Release-2   Signoff-e
============================  ==========  ==========
Drop, VSS                     2.95%       2.27%
Drop, VDD                     2.60%       2.05%
Setup slack, SS               +17.8 ps    +21.5 ps
Hold slack, FF                +6.6 ps     +11.0 ps
Register clock slew, TT       20.7 ps     20.7 ps
============================  ==========  ==========

Release-3: the whole run with the wider grid
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 87ff157 took 35 minutes from an empty build folder, of which 20 were in the
sign-off command and 12 in the own checks, and gave the same figures as
signoff-e::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  ir           2 of 2 items passed, 1171 s
    SIGNOFF PASS replica_subtractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    2 passed, 0 failed

The worst setup path runs from ``fft.twiddle3.twiddle_im[9]`` into the
third twiddle multiplier (+21.5 ps at SS). The worst hold path is the
``rx_tdata`` input budget into the framer (+11.0 ps at FF), and the worst
hold between registers is +17.7 ps at TT. The drop is 14.3 mV on VSS and
12.9 mV on VDD, both at the 32-deep FFT delay.

======================================  =================  ===========
Check                                   Measured           Limit
======================================  =================  ===========
Largest register fanout, routed         26                 32
SLVT share of standard cells            7.7% of 51,429     35%
Flops behind clock gates                97.4% of 8,750     90%
clk skew at registers, SS               18.3 ps            30 ps
clk insertion at registers, SS          218.1 to 236.4 ps  350 ps
Idle standard-cell power, SS            3.5% of full load  15%
Latency on the routed netlist           807 cycles         900
Scan shift through eight chains         all pass
Four-state reset of the RTL             all pass
======================================  =================  ===========

Against release-2 the SLVT share rose from 6.3% to 7.7%, the clock skew
from 13.6 to 18.3 ps and the cell area by 12 um² (7,648 um² against
7,636). The cause of the skew change was not traced. The recorded
figures are in ``runs/signoff.csv``. The same items as in release-2 went
unchecked.
