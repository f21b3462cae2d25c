Full-load and idle power on one basis
=====================================

Run release-3 recorded ``power_mw`` 96.3 mW at SS on the workload window,
and the sign-off command computes the IR drop at that power. The own power
check of the same run gave 26.3 mW of standard cells, and the documents
added the requirement's 3 mW for each of the ten SRAMs, 56.3 mW in all.
The idle ratio of 3.5% rested on the 26.3 mW.

Both figures were compared on one layout: a whole run of commit 5a3e68d
(run base, the release-3 layout rebuilt from a clean checkout,
with the same recorded figures as release-3). Its sign-off ended in
``SIGNOFF FAIL`` on the lock check alone, because the locked limits had
gained the die-area goal after that commit.

Cause
-----

The standard cells agree. The difference is macro accounting. The
sign-off command takes each SRAM's power from the kit's Liberty and then
adds ``power.macro_mw`` of the locked limits (3 mW each) on top, as its
power check notes::

    note: the power of fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64, fakeregfile_32x46,
    fakeram7_256x32 and 1 more is only what Liberty and power.macro_mw state, if anything, so power
    and IR drop are estimates

The kit's SRAM views charge 1.345 pJ for each edge on every clock pin,
whatever the enables do, which is 2.98 mW for each clock pin at 904 ps.
The single-port SRAMs have one clock pin and the three FFT delay register
files have two (``rclk`` and ``wclk``). With 0.13 mW of leakage each, the
Liberty gives 40.1 mW, and the IR analysis charges 6.1 mW to each
single-port SRAM and 9.1 mW to each register file
(``ir/VDD.tcl`` of the run). The own check printed the Liberty figure
(``macros by Liberty 40.027 mW``) but left it out, and the documents
carried only the requirement's 30 mW.

Full-load window, 58,747 to 92,073 ns of the workload run, SS, mW:

============================  ===============  ===============
Group                         Own check        Sign-off
============================  ===============  ===============
Sequential                    12.047           12.050
Combinational                 9.456            9.512
Clock                         4.748            4.632
Standard cells                26.251           26.194
Standard-cell leakage         0.379            0.379
SRAMs by the kit's Liberty    40.027 (unused)  40.080
SRAMs by the limits           30.0 (in text)   30.0
Total                         56.3             96.274
============================  ===============  ===============

The sign-off's own split of the total is 55.40 mW internal, 9.20 mW
switching and 1.67 mW leakage, with the limits' 30 mW outside all three.
The standard cells differ by 0.2%, the clock group by 2.5%. The own check
took its activity from a separate gate-level simulation and the flow's
SPEF, the sign-off command from its own simulation and extraction, and
both annotated every net or pin.

Fix
---

The power window of the sign-off configuration is a variable
(``window``, default ``full``), so that ``-D window=idle`` measures the
idle window of the same workload run with the same netlist, parasitics,
corner and macro accounting. The own check now judges the requirement's
idle rule on the two sign-off reports. It fails when either report is of
another DEF, another window than the workload run prints, another corner
or mode, or when the groups do not add up to the total. Standard-cell
power is the sequential, combinational and clock groups. ``make
check-power`` makes the idle report after every new full-load report, and
the full-load figure of the hand-off is the sign-off command's.

Runs
----

``signoff run signoff/replica_subtractor.toml --only power -j 4`` on the
release-3 layout, with ``--out build/signoff/power-full`` (run power-full)
and with ``-D window=idle --out build/signoff/power-idle`` (run
power-idle), from commit f00c601. The idle run and then ``make
check-power`` on both reports gave::

    PASS  power        4 of 4 items passed, 669 s
            note: activity is counted from 96280 to 98540 ns of the run's 100120
    figures: power_mw=32.238

    power: full 96.274 mW on the run test=workload, mode func, corner SS: standard cells 26.194 mW (sequential 12.050, combinational 9.512, clock 4.632), macros 70.080 mW
    power: idle 32.238 mW on the run test=workload, mode func, corner SS: standard cells 0.949 mW (sequential 0.289, combinational 0.434, clock 0.226), macros 31.289 mW
    power: idle standard cells are 3.6% of full load, limit 15%
    CHECK power PASS

Run power-full gave the same 96.274 mW as run base and release-3.
In the idle window every SRAM clock is stopped, so the Liberty leaves only
the leakage of 1.29 mW and the limits' 30 mW remains.

====================================  ==============  ==============
Figure, SS                            Before          After
====================================  ==============  ==============
Full load, total (mW)                 56.3 (text)     96.3
Full load, standard cells (mW)        26.3            26.2
Idle, standard cells (mW)             0.92            0.95
Idle, total (mW)                      not given       32.2
Idle standard cells over full load    3.5%            3.6%
Source                                own check       sign-off, both
====================================  ==============  ==============

The bad-input case (``tests/cases/power_idle_busy``) is now a pair of
reports whose idle window keeps a clock gate open, and it fails::

    CHECK power FAIL: idle standard-cell power is 69.1% of full load, above 15%

Open
----

The ratio is taken on standard cells for both windows, as the
requirement's rule is written. Against the whole 96.3 mW the idle total
is 33.5%, because the limits' 30 mW does not depend on activity.

The SRAM figures count the same macros twice, once by the kit's views and
once by the limits, so the total and the IR drop (2.27% in release-3) are
pessimistic by up to 40 mW against the requirement's 3 mW for each SRAM.
The limits are locked, and the sign-off command does what its help
states, so neither was changed. All SRAM power rests on typical-only
views and is an estimate.

Idle standard-cell leakage is 0.57 mW against 0.38 mW at full load, in
both tools, which suggests leakage tables that depend on the held states.
It was not traced. The IR drop was not recomputed at idle power.
