Trial 3: detailed routing, final database and views
===================================================

The floorplan and placement are those of trial 2. These runs take the design
through detailed routing, the final database, the GDS stream, the views and
the picture (``make final views picture``).

Pin access at the FFT delay macros
----------------------------------

In trial 2 the router left 242 violations, all on M4 and V4 along the pin
edges of the FFT delay macros. The macros' signal pins are 24 nm squares on
M4, and their M4 supply straps start 24 nm further in, on the same rows. The
router dropped a via onto each pin from an M5 track and grew the M4 patch
that the minimum area (0.002 um²) asks for into the macro, where it touched
the strap::

    violation type: Short
        srcs: net:_006880_ net:VDD
        bbox = (28.5680, 106.6080) - (28.5850, 106.6080) on Layer M4
    [WARNING DRT-9910] 225 violations are left after 4 rounds; this layout does not close.

``flow/route.tcl`` now puts an 80 nm strip of M5 routing blockage over the pin
edge of every macro before global routing. Each pin then leaves on M4 away
from the macro and climbs to M5 at least one track out, where the patch can
grow outward. The router closed with no violation, and global routing showed
no overflow (11% of the tracks used, the fullest gcell at 98%).

Filler
------

The filler step stopped with ``No fillers found for LVTN``, because it was given
RVT fillers only. It now takes ``FILLER`` and ``FILLERxp5`` of all three
thresholds. Decaps were dropped from the list, because cells added after
routing can break spacing to the wires.

Clock slew at the SRAMs
-----------------------

The first routed layout met setup and hold at sign-off (+22.4 ps and +4.7 ps),
but the clock check failed at the typical corner::

    fail slew/func/TT: 110.99 ps (at most 60), fft.twiddle1.multiplier.sum_im_q[4]$_DFF_P_/CLK; 244 of 8750 pins over

All 244 pins sat on the few leaves that the clock tree step had given the SRAM
clock pins. Each SRAM pin loads its net with 25 fF, so the leaf of the first
FFT delay (a BUFx6f with 29 flops, ``rclk`` and ``wclk``) reached 160 ps at
the slow corner. ``flow/cts.tcl`` now gives each SRAM a BUFx12f of its own, on
the parent net of the nearest leaf, so its clock stays level with the
registers. The same run also built the tree with leaf clusters of 16 sinks
within 20 um, which lowered the largest register slew that the tree step
estimates from 45 ps to 34 ps.

Final database and views
------------------------

The kit has one set of extraction rules, so ``6_final_slow.spef`` and
``6_final_fast.spef`` hold the same parasitics, and the corners differ by their
Liberty files. Each corner's timing view is written in a session of its own,
from a copy of the functional SDC without ``set_driving_cell``. The picture is
drawn by the OpenROAD viewer offscreen, since its display controls exist only
once the viewer runs.

Results
-------

=================================  ==============  ==============  ==============
Figure                             Trial 2         Trial 3a        Trial 3b
=================================  ==============  ==============  ==============
Global route overflow              0               0               0
Detailed route violations          242             0               0
Setup WNS after the tree (ps)      +21.5           +21.5           +15.6
Hold buffers after the tree        1,807           1,807           1,428
Setup WNS, extracted (ps)                          +8.8            +10.3
Hold WNS, extracted (ps)                           +4.5            +5.7
Sign-off setup WNS, SS (ps)                        +22.4           +21.4
Sign-off hold WNS, FF (ps)                         +4.7            +6.3
Clock slew at TT (ps)                              111             21
Cells (no fill or taps)                            51,379          51,165
Design area (um²)                  13,583          13,630          13,633 (59%)
=================================  ==============  ==============  ==============

Trial 3a is the first routed layout, trial 3b the one with the SRAM clock
buffers. Extracted slack is the flow's own timer with both corners loaded in
one session. TNS was 0 at every stage.

Sign-off checks run on trial 3b:

====================  =======  ==========================================
Check                 Result   Note
====================  =======  ==========================================
placement             pass     taps, legality
grid                  pass     both supplies fed and connected
macros                pass     LEF, Liberty and models agree
routing               pass     no marker, open or short
antenna               n/a      the kit has no antenna rules
drc                   pass     54 of 266 windows, 0 markers beyond a stock block's
slack                 pass     func and shift, SS, TT and FF
electrical            pass
clocks                pass     skew 11 ps, port skew 6 ps
====================  =======  ==========================================

The DRC windows also cover the grid's via arrays above M6, so the cut
pitches of 0.078 um (M6 to M7) and 0.114 um (M8 to M9) meet the deck's V6
and V8 spacing. Paths through the SRAMs rest on their typical-only views and
are estimates. LVS, power and IR drop were not run.
