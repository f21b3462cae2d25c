Full-load power of release 1.1, by unit, macro, register and clock branch
=========================================================================

Release 1.1 draws 96.3 mW at SS in the workload's full-load window (run
release-5). Of this, 30 mW is the limits' fixed charge of 3 mW for each
SRAM, which no change of the design can move. This record breaks down the
other 66.3 mW and finds the part that serves no function. The plan that
follows from it is the specification's section Release 2.0 power plan.

Basis
-----

``make power-analysis`` runs on a finished database folder
(``POWER_DB``, by default ``build/eco/flow``, release 1.1's routed
database) and only reads it. It takes three steps.

1. The workload run of the bench on the RTL gives the full-load window
   (``FIGURE full_start_ns 58747``, ``FIGURE full_end_ns 92073``), the
   window the sign-off power uses. The same run on the folder's netlist,
   with the kit's cell models and no delays, then writes the activity of
   that window and, from a monitor bound into the bench, counts per cycle
   (``scripts/power_monitor.py`` generates the monitor from the netlist).
   The monitor samples every net on the falling edge of ``clk``.
2. A layout session (``scripts/power_report.tcl``) reads the database, the
   SS Liberty of cells and macros, the flow's SS parasitics and the
   activity, and writes each instance's internal, switching and leakage
   power. It fails when under 95% of pins are annotated or when a clock's
   toggle rate misses its constrained period. A second session
   (``scripts/macro_timing.tcl``) reports the clock arrival and the slack
   at each SRAM clock pin, for the plan's timing estimates.
3. ``scripts/power_units.py`` assigns each instance to a unit and a clock
   branch, and ``scripts/power_tables.py`` writes
   ``$(POWER_DIR)/summary.txt`` with the tables below.

Run power-1 ran the target at commit 451073c on release 1.1's database,
rebuilt from the committed scripts (the same database as run release-5),
with the sign-off report of run release-1.1 given for comparison::

    make power-analysis THREADS=4 POWER_SIGNOFF=<run release-1.1>/replica_subtractor-eco1/report.json

The gate-level run takes about 11 of its 12 minutes. Two earlier runs at
commit 6384d03, which lacked only the table of nets, wrote the same
figures to the letter, one of them with a CI run beside it. The
activity covers 213,734 of 214,031 pins (99.86%) over 33,326 ns, which is
36,865 cycles of ``clk``. Both clocks toggle at their constrained periods
(904.0 ps and 10,000.0 ps).

The figures agree with the sign-off command's power on the same window:

======================  ======  ========  ==========
Group (mW)              Here    Sign-off  Difference
======================  ======  ========  ==========
Sequential              12.027  12.030    0.0%
Combinational           9.543   9.605     −0.6%
Clock                   4.720   4.610     +2.4%
Standard cells          26.290  26.245    +0.2%
Macros by Liberty       40.037  40.089    −0.1%
Cells and macros        66.327  66.334    0.0%
======================  ======  ========  ==========

Run power-2 ran the same target on release 1.0's database at commit
1391a4c (``POWER_DB=build/flow``, with run release-1.1's sign-off report of
release 1.0). It gave 66.321 mW against the sign-off's 66.328 mW, 0.006 mW
under release 1.1, as the sign-off figures of the two differ, and the same
17.172 mW that serves no function. The target thus runs on another
finished folder as it will on release 2.0's.

The clock group differs as in the earlier comparison of the two
(``power_basis.rst``), most likely because the flow's extraction is not the
sign-off command's own. That was not traced.

Units
-----

Registers, macros and named cells take the unit of the first element of
their name (9,120 cells, 52.1 mW). Clock buffers take the unit of the flops
they clock, or "clock trunk" when their sinks lie in several units (636
cells, 4.7 mW). The other 42,689 combinational cells (9.5 mW) are assigned
by a walk back from every register input, macro input, clock-gate enable
and output port, where the nearest sink wins. Their split between units
rests on that rule.

==============  ======  ========  =========  =======  ======  ======  ==========
Unit (mW)       Cells   Internal  Switching  Leakage  Total   Macros  Clock tree
==============  ======  ========  =========  =======  ======  ======  ==========
fft             18,988  24.997    4.392      0.548    29.937  18.287  1.263
accumulator     2,026   6.645     0.457      0.267    7.369   6.227   0.146
store           1,223   6.301     0.141      0.260    6.703   6.213   0.098
rotator         7,341   5.092     1.405      0.190    6.686   3.108   0.291
ramp            4,194   4.520     1.043      0.165    5.727   3.116   0.141
framer          2,548   3.713     0.225      0.135    4.073   3.087   0.369
replicas        8,600   2.317     0.399      0.035    2.751   0       0.657
clock trunk     170     0.536     0.966      0.004    1.506   0       1.506
intake          1,693   0.578     0.144      0.006    0.728   0       0.124
other 15 units  5,662   0.685     0.112      0.050    0.846   0       0.125
==============  ======  ========  =========  =======  ======  ======  ==========

Each single-port SRAM draws 3.11 mW and each FFT delay register file
6.09 to 6.10 mW, of which 2.976 mW is each clock pin (2.955 mW for the
overlap RAM, whose clock runs in 99.3% of cycles) and 0.129 mW leakage. The
thirteen macro clock pins draw 38.7 mW. These figures are the kit's
typical-only views, so they are estimates.

Macro accesses
--------------

The monitor counts, for each macro clock pin, the cycles in which its clock
edge reaches the pin and those in which the macro is read or written.

==========================  ============  ==========  ======================
Macro (clock pin)           Access share  Idle edges  Idle power (mW)
==========================  ============  ==========  ======================
FFT delays, rclk and wclk   1.000         0           0
rotator and ramp tables     0.875         4,608 each  0.372 each
replica bank A              0.413         21,633      1.746
replica bank B              0.493         18,689      1.509
received bank A             0.070         34,292      2.768
received bank B             0.086         33,678      2.718
overlap RAM                 0.091         33,282      2.686
==========================  ============  ==========  ======================

Every macro clock but the overlap RAM's runs in every cycle of the window.
The counts follow the schedule exactly: per nine blocks, 16,128 bank
writes (9 × 14 × 128), 17,280 bank reads and 32,256 table reads. The window
runs one block every 4,096 cycles, so the FFT works in every cycle and its
delay macros use every edge. The clock edges without a read or a write
cost 12.17 mW, all of it by the kit's views.

Register loads
--------------

The design has six clock gates, one for each group of units. The monitor
counts, for each gate, unit and register, the cycles in which the register
is clocked and those in which it is clocked but no bit of it changes.

======================  ======  ==========  ===============
Gate and unit           Flops   Load share  Unchanged loads
======================  ======  ==========  ===============
engine: fft             2,810   1.000       0.000
control: replicas       1,937   1.000       0.990
engine: rotator         738     1.000       0.123
framer                  610     0.993       0.908
engine: ramp            597     1.000       0.000
control: intake         437     1.000       0.124
engine: accumulator     353     1.000       0.000
store gate              88      1.000       0.819
engine: subtractor      127     1.000       0.936
output                  218     0.188       0.619
register                248     0.000       0.000
======================  ======  ==========  ===============

A flop's clock pin draws about 1.0 uW with its other pins still (the
internal power that remains when the session holds them). Multiplied by
each register's share of unchanged loads, the registers that load without
new data cost 4.43 mW:

=============================================  =====  ===============  =========
Registers                                      Flops  Unchanged loads  mW
=============================================  =====  ===============  =========
replica table fields and descriptor register   1,822  0.997 to 1.000   1.920
framer skid buffer, 16 words                   525    0.998            0.511
intake beat slots, 8 of 33 bits                264    0.891            0.227
ungated port watch, event capture and resets   225    1.000            0.183
accumulator pair registers                     192    0.56 to 0.59     0.109
others with over 80% unchanged loads           1,277  0.80 to 1.00     0.979
the rest                                       4,445                   0.499
=============================================  =====  ===============  =========

The replica table holds fourteen descriptors that change once per packet
and a phase and next block that change once per pass, yet it is clocked in
every cycle. The figures leave out the clock tree above these flops.

Switching on unused inputs
--------------------------

For each multiplier and adder tree, the monitor counts toggles of its nets
(the cells between its operand registers and its result registers) in the
cycles whose result a later stage uses and in the others. The qualifier of
a butterfly is its stage's select bit and input valid, of a twiddle
multiplier its stage valid, of the rotator ``rotator.sample_valid``, of the
ramp ``ramp.valid_pipe``, of the accumulator ``accumulator.pair_valid`` and
of the subtractor ``subtractor.operands_valid``.

=========================  =====  ======================  ============  ==========
Tree                       Cells  Unused toggles (share)  Dynamic (mW)  Unused (mW)
=========================  =====  ======================  ============  ==========
FFT butterflies, 8 stages  3,146  27.7 M (0.50)           1.107         0.553
FFT twiddle multipliers    8,999  0 (0)                   3.342         0
rotator, all three trees   5,916  22 k (0.0003)           1.846         0
ramp phase                 195    0.32 M (0.124)          0.058         0.007
ramp multiplier            2,785  0.33 M (0.008)          1.205         0.009
accumulator adders         564    0.11 M (0.024)          0.112         0.003
subtractor                 307    155 (0.0005)            0.008         0
=========================  =====  ======================  ============  ==========

A butterfly's adders work in every cycle, but in the half of each stage's
frame in which its select bit is low, the stage passes the feedback and the
sums are dropped. The twenty nets that toggle most while unused all lie in
the stage-8 butterfly, whose select changes every cycle. The summary lists
the three busiest nets of each tree, with their driving cells:

=====================  ========  ===================  ==============  ================
Tree                   Net       Driving cell         Unused toggles  Per unused cycle
=====================  ========  ===================  ==============  ================
stage-8 butterfly      _048490_  OA33x2 (_086435_)    18,432          1.00
stage-8 butterfly      _049736_  OA21x2 (_087552_)    18,432          1.00
stage-8 butterfly      _049745_  AND2x2 (_087561_)    18,432          1.00
stage-1 butterfly      _049177_  OR2x2 (_087047_)     9,420           0.51
stage-7 butterfly      _047235_  FAx1 (_085312_)      9,432           0.51
accumulator adders     _037034_  OA332x1 (_076576_)   8,194           0.40
ramp phase             net929    BUFx2 (rebuffer929)  4,607           1.00
ramp multiplier        _009820_  INVx2 (_051673_)     2,352           0.51
=====================  ========  ===================  ==============  ================

Each of these cells draws under 5 uW over the whole window, so the waste is
spread over the trees' cells rather than held in a few nets. The rotator
and the ramp hold their inputs outside their passes, so they draw nothing
there.

Clock tree by branch
--------------------

"Tree" is the gate and the buffers of the branch with the switching of the
nets they drive. The flop clock pins belong to the sequential group.

================  =====  =====  =====  ===============  ================
Branch (mW)       Cells  Tree   Flops  Flop clock pins  Macro clock pins
================  =====  =====  =====  ===============  ================
engine gate       337    2.663  4,742  4.745            29.757 (10 pins)
control gate      174    1.340  2,615  2.729            0
framer gate       53     0.377  610    0.596            2.955
store gate        12     0.118  88     0.088            5.951
output gate       18     0.024  218    0.040            0
register gate     17     0.003  248    0.000            0
trunk of clk      8      0.079
ungated clk       16     0.112  142    0.179
ungated cfg_clk   7      0.004  87     0.008
================  =====  =====  =====  ===============  ================

Timing at the SRAM pins
-----------------------

From ``macro_timing.tsv`` of the same run, on the flow's parasitics, with
the macros' 10% derate:

=======================  ===================  ==============  ==============  ================
Macros                   Clock arrival, SS    Input setup,    Read setup,     Input hold,
                                              SS              SS              FF
=======================  ===================  ==============  ==============  ================
replica banks            260.6, 263.7 ps      287, 270 ps     434, 438 ps     22.4, 25.6 ps
received banks           259.1, 264.2 ps      208, 156 ps     254, 249 ps     34.5, 36.8 ps
overlap RAM              258.1 ps             122 ps          506 ps          28.8 ps
rotator and ramp tables  265.6, 260.1 ps      144, 226 ps     572, 576 ps     25.2, 27.7 ps
FFT delays (rclk, wclk)  272.6 to 278.3 ps    486 to 559 ps   557 to 566 ps   22.3 to 31.7 ps
=======================  ===================  ==============  ==============  ================

Power that serves no function
-----------------------------

=============================================  =======
Kind                                           mW
=============================================  =======
macro clock edges without a read or a write    12.172
flop clock pins on loads that change nothing   4.428
switching of trees on unused inputs            0.573
sum                                            17.172
=============================================  =======

That is 26% of the 66.3 mW. The macro part rests on the kit's
typical-only views, so it is an estimate. Of the flop part, 0.183 mW is in
registers that must run ungated by the idle rules (port watch, event
capture, reset synchronizers).

Bad inputs
----------

Each step fails on a bad input. A netlist without clock gates
(``tests/cases/power_monitor_no_gates.v``, run by ``make check-cases``)
gives ``power monitor: FAIL: tests/cases/power_monitor_no_gates.v has no
clock gate``. An activity file whose scope is renamed gives ``CHECK
power_report FAIL: read ..., scope replica_subtractor_tb/dut: STA-0169``,
and one without the design's net entries gives ``CHECK power_report FAIL:
only 33.75% of pins annotated ... below 95%``. A monitor log without counts
and a table with a short row stop the table steps with a FAIL line
(``tests/cases/power_tables_short_row`` gives ``power_tables: FAIL: ...
line 2 has 4 fields, not 11``). The netlist without clock gates and the
short row are in ``make check-cases``. The other two need a routed
database and were run by hand.

Not measured
------------

* Glitches. The activity comes from a run without delays, as the sign-off
  power's does, so switching power is a floor.
* SRAM power beyond the kit's typical-only views, which charge every clock
  edge the same whatever the enables do. Every macro figure is an estimate.
* Partial load and the idle window. Only the full-load window was measured,
  in which the FFT works in every cycle, so no switching between passes
  shows in the FFT.
* The ramp multiplier outside its passes. Its table's read data is unknown
  (X) in the project's macro model outside reads, and an unknown bit counts
  as no toggle (14.1 M such bit samples), so its unused figure is a floor.
* The clock tree above the flops that load without new data, which the
  register table leaves out.
* 297 pins (0.14%) got no activity and are not listed.
* The split of the 9.5 mW of walked combinational cells between units
  follows the walk's rule, and register rows split names only at their last
  index.
