Release-4 and release 1.0
=========================

Release-4 is the whole run after the closure of the first release: two RTL
faults fixed, every port rule checked, power measured on the sign-off
command's basis and the outline fixed. Release-1.0 is the sign-off
command's release bars on the same build.

Commands
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 32e887d rebuilt the block from an empty build folder. The flow took
7 minutes, the sign-off command 23 and the own checks 11, of which the
idle power run of the sign-off command took about 9::

    PASS  slack        36 of 36 items passed, 467 s
    PASS  ir           2 of 2 items passed, 1350 s
    SIGNOFF PASS replica_subtractor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECK power PASS
    CHECK latency PASS
    ci: FAILED in 683 s: make --no-print-directory checks

Every own check passed in that run except ``make check-idle``, which could
not run: an earlier commit of the same closure had dropped the simulator's
activity call from the tools include, so the idle window wrote no activity
file. The call was restored in 3c5f91d, and ``make check-idle`` then
passed on the same clone (``CHECK idle PASS``). The power check gave::

    power: full 96.328 mW on the run test=workload, mode func, corner SS: standard cells 26.240 mW (sequential 12.030, combinational 9.600, clock 4.609), macros 70.089 mW
    power: idle 32.240 mW on the run test=workload, mode func, corner SS: standard cells 0.951 mW (sequential 0.297, combinational 0.423, clock 0.230), macros 31.289 mW
    power: idle standard cells are 3.6% of full load, limit 15%

A first attempt with ``SIGNOFF_ARGS="--release --record"`` stopped after
2 seconds, because the sign-off command writes the record only in a run of
its own. The recorded figures were committed (02dc189), and
``signoff run signoff/replica_subtractor.toml --release`` then ran on the
same build in that clone, pulled to commit 53aa648, whose later commits
change no input of the flow::

    PASS  slack        36 of 36 items passed, 324 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 20 minutes. Its figures equal release-4's, and the record check
held them within 2% of ``runs/signoff.csv``. ``signoff/pending`` is empty.
``make handoff HANDOFF_RUN=release-1.0`` and ``make views-check`` then ran
in the same clone (``runs/handoff_views.rst``).

Before and after
----------------

==========================================  ==============  ==============
Figure                                      release-3       release-4
==========================================  ==============  ==============
Standard cells synthesized                  46,340          46,539
Cells placed and routed                     51,429          52,385
Cell area (um²)                             7,648           7,733
Setup at SS (ps)                            +21.5           +27.7
Hold at FF (ps)                             +11.0           +10.5
Hold at TT, between registers (ps)          +17.7           +18.0
Scan shift setup at SS (ps)                 +3,178          +3,093
IR drop, VSS and VDD                        2.27%, 2.05%    2.27%, 2.05%
Clock slew at registers, TT (ps)            20.7            20.9
clk skew at registers, SS (ps)              18.3            15.0
clk insertion at registers, SS (ps)         218 to 236      231 to 246
SLVT share                                  7.7%            5.9%
Largest register fanout                     26              24
Full-load power, sign-off (mW)              96.3            96.3
Idle standard cells, share of full load     3.5% (own)      3.6% (sign-off)
Latency on the routed netlist (cycles)      807             807
Mutants caught, all and control             28/30, 18/20    28/30, 19/20
==========================================  ==============  ==============

The fixes of the timeout, pause limit and ``RETIRED`` count added 199
cells at synthesis (46,350 to 46,549 with the ten macros), all in two
comparators and the counter input. The starting utilization of the fixed
outline went from 53.8% to 53.9%.

Layout fixes between the runs
-----------------------------

Run dev-1, the first layout of the new RTL (working tree of c9ea0fd), failed
the sign-off's slew limit on 17 pins of one scan-enable branch, 3.8 ps
over the 320 ps limit at SS, and its hold was 9.7 ps on the inputs
``scan_in[5]`` and ``scan_in[6]``. Setup repair on global routes had
buffered that branch after the last design-rule repair, and nothing mended
it. The route stage now mends slew and capacitance with a 10% margin after
setup repair (dev-2: slew passes, hold 10.2 ps).

The two scan inputs were the shortest port paths. The constraints time a
port against the register nearest the mean clock arrival, chosen when they
are read. The route stage had read them before its global-route estimates,
and chose a register whose arrival made ``scan_in[6]`` look 14.97 ps
good where the same session, reading them again, gave 12.24 ps. The
route stage now reads the constraints again after the estimates and pads
the hold of the core clock's inputs by 5 ps in repair only, and repairs
hold to 14 ps in place of 12 (dev-3 to dev-5). The budgets that sign-off
times are unchanged.

After these fixes the shortest port path has 13.8 ps of hold (the
``cfg_`` inputs, ``runs/handoff_views.rst``), and the
worst hold path runs from ``fft.twiddle2.twiddle_im[7]`` to
``fft.twiddle2.multiplier.high_ii[3]`` at 10.5 ps, 0.5 ps below release-3.
The route stage repairs it to 14 ps on global-route estimates, and the
extracted parasitics take 3.5 ps off it. A repair on the extracted
parasitics would need an ECO stage on the routed database, which was not
run, so the margin is recorded as it stands. The worst setup path runs from
``fft.twiddle3.twiddle_im[9]`` into the third twiddle multiplier at
+27.7 ps, as in release-3.

Unchecked
---------

The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
draws them. Every SRAM timing and power figure rests on the kit's
typical-only views. The equivalence proof left 1,172 of 27,276 compare
points in the twiddle multipliers to 20,000 random cycles. Power leaves out
glitches, because its activity comes from a run without cell delays.
