Trial 2: placement and clock tree of the full design
====================================================

Commit d8c28a1, floorplan with the quarter-wave table in the north-west
corner (``runs/layout.png``). Synthesis gave 46,350 cells, 8,750 flops and
12,306 um² with the macros, at an estimated worst slack of −86.8 ps with
ideal clocks and fanout-based wires. The placed design met timing without
any setup repair, so that estimate was pessimistic.

==================================  ==============  ==============
Figure                              Placement       Clock tree
==================================  ==============  ==============
Setup WNS, SS (ps)                  +32.8           +21.5
Setup TNS, SS (ps)                  0               0
Hold WNS, FF (ps)                   −4.8            +5.5
Design area (um²)                   13,375          13,583
Utilization                         58%             59%
clk insertion (ps)                                  219 to 228
clk skew at registers (ps)                          8.7
cfg_clk insertion (ps)                              56
Hold buffers                                        1,807
==================================  ==============  ==============

The worst setup path after the tree runs through the second twiddle
multiplier of the FFT, from a twiddle register to a partial-product
register, with 15.7 ps to spare::

    Startpoint: fft.twiddle2.twiddle_im[10]$_SDFF_PP0_
    Endpoint: fft.twiddle2.multiplier.high_ri[23]$_DFF_P_
    1074.3   data arrival time
    1090.0   data required time
      15.7   slack (MET)

Most of the 1,807 hold buffers sit on scan paths (the worst hold endpoint
before repair was a scan input, −73.4 ps), because the shift paths between
neighbouring flops have almost no logic.

Detailed routing of this run left 242 violations after four rounds (131
metal spacing, 66 shorts and 43 end-of-line keep-outs on M4, 2 cut spacing
on V4), all along the pin edges of the FFT delay macros, and the filler step
then stopped on a missing filler class. The router's pin access at the
macros is the next fix.
