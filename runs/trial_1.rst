Trial 1: first outline from the measured area
=============================================

The first synthesis of the full RTL (commit 9767f08) gave 46,350 cells,
8,750 flops and 6,560 um² of standard cells. With the 5,884 um² of
macros at 54% utilization and 1.4:1, the floorplan script sized the core at
179.9 × 128.5 um, smaller than the plan's estimate of 182.8 × 130.5 um.

The floorplan stopped::

    floorplan: cells 6559.8 um2, macros 5883.9 um2, core 179.93 x 128.52 um
    Error: floorplan.tcl, 154 floorplan: the FFT delay macros leave gaps of 16.664 um on the north edge

The three FFT delays lie on the north edge between the quarter-wave table
and replica bank A. With the table 16 um from the west edge and a channel
of 30 um between the bank columns, 56.1 um remained for 22.8 um of macros,
so each gap was 16.7 um, under the 18 um that keeps a 14 um row band after
the 2 um row cut on both sides.

A run with the channel narrowed to 26 um (trial 1a) placed and built the
clock tree, with 16.7 ps of setup slack and 5.7 ps of hold slack after
repair. It was dropped, because a 26 um channel leaves 12 um of rows
between the two 5 um pin halos and row cuts, under the 14 um rule. The floorplan
check also failed on the scan chains: seven clk chains of 1,238 flops
against the plan's "about 1,100".

Fixes, in commit d8c28a1:

* The quarter-wave table lies flush in the north-west corner, which the
  rule allows (flush with an edge, or at least 14 um from it). The channel
  stays 30 um, and the FFT delay gaps become 24.7 um. The west pins are on
  M6 and pass over the table.
* Eight scan ports give seven clk chains, so their length follows from the
  flop count: 8,750 flops, of which 8,663 are on clk, make chains of 1,237
  and 1,238. The plan's 1,100 assumed 7,000 flops. The check now holds the
  chains to the balanced length, and the specification records the count.

========================  =================  ==================
Figure                    Trial 1a           Trial 2
========================  =================  ==================
Core                      179.9 × 128.5 um   179.9 × 128.5 um
Channel                   26 um              30 um
FFT delay gaps            18.7 um            24.7 um
Floorplan check           7 failures         all passed
========================  =================  ==================
