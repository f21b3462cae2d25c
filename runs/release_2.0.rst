Release 2.0
===========

Release 2.0 is release 1.1's function with the power recovery of the
specification's section Release 2.0 power plan: per-access clock gates on
the seven single-port SRAMs (M1), 57 clock gates on registers that load
without new data (M2) and operand isolation in the butterflies of FFT
stages 1 to 4 (M3). The block was laid out again from synthesis to GDS at
release 1.1's outline, pins and macro placement. Full-load power at SS
falls from 96.3 mW to 79.2 mW by the sign-off command, and from 66.3 mW to
49.3 mW without the limits' fixed 30 mW, against the target of 54.0 mW.

Runs
----

Each run below built the block from synthesis with 8 threads. Slack is in
ps, setup at SS and hold at FF.

========  ==========  =====================================  ============  ============
Run       Commit      What                                   Flow          Sign-off
========  ==========  =====================================  ============  ============
m1        39cdbc3*    M1 alone, SRAM gates at their pins     +14.2/+6.5    +20.9/+11.2
r2        d885805     M1 to M3, before the read assertions   +13.5/+10.8   +20.7/+12.1
rel2-a    d4f6738     ``make signoff``, clean clone          +13.5/+10.8   +20.7/+12.1
rel2-b    190c887     ``make signoff``, clean clone          +13.5/+10.8   +20.7/+12.1
========  ==========  =====================================  ============  ============

Runs marked * ran on a working tree whose flow scripts and RTL were
committed in the commit named. The flow column is the final stage's own
report on extracted parasitics, and the sign-off column the sign-off
command's slack.

Run m1 judged M1 alone: after the clock tree, ``make stage-power`` and
``make power-analysis`` on the tree's placement parasitics gave 54.28 mW
(26.42 mW of cells, 27.86 mW of SRAM views), so M1 saved the 12.2 mW it
was planned to save. Its sign-off timing passed, but the electrical check
failed on ``scan_in[7]``, which met its chain's first flop without a
buffer: the port buffers are inserted before the scan stitch, when the
scan inputs have no load. The stitch now buffers each scan input itself.

Run r2 added M2 and M3. After the clock tree the same early power
measurement gave 49.70 mW (21.85 mW of cells), and setup and hold were
+20.9 ps and +12.0 ps on the tree's estimates, so the block was routed. Its
sign-off passed every check but the record, whose figures were release
1.1's.

Run rel2-a was the first whole ``make signoff`` from a clean clone. Its
sign-off passed (``SIGNOFF PASS replica_subtractor: 29 passed``), but the
own checks stopped at the power check's workload run: the SRAM wrappers'
new access assertion compared inputs that are still unknown before reset,
which the four-state simulator of the own checks reports as a failed
assertion. The assertion now compares four-state values (190c887), and
rel2-b ran the whole build again from a clean clone of that commit.

The timing repair stage on the routed database found nothing to repair in
any run::

    repair: extracted worst setup slack 15.3 ps, hold slack 10.8 ps
    repair: nothing to repair, the routed database passes unchanged

Sign-off and release
--------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 4"`` in a clean clone of
commit 190c887 (run rel2-b)::

    PASS  slack        36 of 36 items passed, 1263 s
    PASS  bench        16 of 16 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1724 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 211 s
    SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The flow took about 6 minutes, the sign-off command 46 (its bench's twelve
runs 32.7 s) and the own checks 9

The own checks::

    power: full 79.217 mW on the run test=workload, mode func, corner SS: standard cells 21.323 mW (sequential 8.768, combinational 9.174, clock 3.381), macros 57.894 mW
    power: idle 32.283 mW on the run test=workload, mode func, corner SS: standard cells 0.994 mW (sequential 0.282, combinational 0.424, clock 0.288), macros 31.289 mW
    power: idle standard cells are 4.7% of full load, limit 15%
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
    2 passed, 0 failed

``make handoff HANDOFF_COMMIT=190c887 HANDOFF_RUN=rel2-b`` then wrote the
views from the same build, and ``make views-check`` read them back
(``CHECK views PASS``): every interface group of both modes lies within
2.0 ps of flat timing, against a tolerance of 2 ps, the largest being the
scan inputs' hold at FF. ``make final-picture`` drew ``layout.png``.

``signoff run signoff/replica_subtractor.toml --release -j 4`` then ran on
the same build, in the clone pulled to the commit that holds the recorded
figures::

    PASS  slack        36 of 36 items passed, 1022 s
    PASS  bench        16 of 16 items passed, 1371 s
    PASS  ir           2 of 2 items passed, 1957 s
    PASS  faults       5 of 5 items passed, 234 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and the record check held every figure within 2% of
the committed ``runs/signoff.csv``.

The sign-off runs its checks with four jobs, because the bench's twelve
runs are timed together against 40 seconds, and twelve runs side by side
on all cores read 39.7 s in one trial on a quiet machine against 33.5 s
with four jobs and 34.0 s with one.

Before and after
----------------

Release 1.1's figures are run release-5's (the ECO's database) and run
power-1's. Slack is in ps. The shift mode gives the same hold as the
functional mode in both releases.

===================================  ==============  ==============
Figure                               Release 1.1     Release 2.0
===================================  ==============  ==============
Setup, SS, functional                +27.7           +20.7
Setup, TT, functional                +205.4          +225.8
Setup, FF, functional                +250.7          +276.2
Hold, SS                             +32.2           +30.8
Hold, TT                             +20.0           +19.8
Hold, FF                             +12.6           +12.1
Setup, SS, shift                     +3,094          +3,176
clk skew at registers, SS            15.0            20.5
clk insertion at registers, SS       231 to 246      222 to 243
SRAM clock pins, SS                  246 to 265      242 to 270
Clock slew (sign-off)                20.9            27.2
IR drop, VSS / VDD                   2.27% / 2.05%   2.26% / 2.03%
Power, full load, sign-off           96.33 mW        79.22 mW
Standard cells, sign-off             26.25 mW        21.32 mW
Power, idle, sign-off                32.24 mW        32.28 mW
Idle standard cells / full load      3.6%            4.7%
Standard cells synthesized           46,519          45,131
Cells placed and routed              52,435          51,596
Cell area                            7,740 um²       7,698 um²
Flops                                8,750           8,766
Flops behind clock gates             97.4%           97.4%
SLVT share                           6.0%            7.0%
Register fanout                      24              24
Latency                              807 cycles      807 cycles
Block interval                       4,096 cycles    4,096 cycles
Bench, twelve runs                   30.1 s          33.5 s
===================================  ==============  ==============

Setup at SS lost 7 ps. The worst path now runs from the FFT's output
position into the ramp's phase register (+20.7 ps), just ahead of the
first and third twiddle multipliers (+22.0 and +24.2 ps), whose paths
bounded release 1.1. Hold at FF is 0.5 ps under release 1.1's, on a path
from the rotator's gain register, now behind one of M2's gates, into its
sample register. The clock skew at the registers grew from 15.0 to 20.5 ps
with the 57 new gates and their branches, under the plan's 30 ps.

Power by measure
----------------

``make power-analysis`` on rel2-a's routed database, the same as rel2-b's
(run power-3), at SS on the workload's full-load window, without the
limits' fixed 30 mW, against run power-1 on release 1.1:

==================  ========  =========  ========  ======
Part (mW)           1.1       2.0        Target    Margin
==================  ========  =========  ========  ======
Standard cells      26.290    21.471     24.0      2.5
SRAMs, kit views    40.037    27.847     30.0      2.2
Total               66.327    49.318     54.0      4.7
==================  ========  =========  ========  ======

The analysis and the sign-off's own power of the same window differ by
0.2% (49.318 against 49.217 mW). The saving of each measure, estimated in
the specification and measured:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Measure
     - Estimate (mW)
     - Measured (mW)
     - How it was measured
   * - M1, SRAM clock gates
     - 12.17 of SRAM views, 0.05 of cells
     - 12.19 of SRAM views
     - The SRAM views' total. The gates' own cells are in the cells' sum
       below, not apart.
   * - M2, register clock gates
     - 4.38
     - 4.69 with M1's cells
     - The standard cells' total, less M3's saving.
   * - M3, operand isolation
     - 0.22
     - 0.13
     - The dynamic power of the butterflies of stages 1 to 4, AND gates
       and select copies included (0.564 to 0.436 mW).
   * - Sum
     - 16.82
     - 17.01
     -

M3 saved less than planned: the butterflies of stages 1 to 4 still switch
on 21 to 25% of their toggles in cycles whose sums are dropped, against
50% before, because the operands fall to zero and rise again at each edge
of the select bit. The power that serves no function fell from 17.2 to
1.6 mW: 1.1 mW of flop clock pins on unchanged loads and 0.6 mW of
switching on unused inputs, most of it in stages 5 to 8 and the ramp
multiplier, which the plan leaves as they are.

By unit, the FFT draws 29.8 mW (18.3 mW of it in its delay macros), the
rotator 6.2, the ramp 5.5, the accumulator 3.7 and the clock trunk 1.3.
The replica table fell from 2.8 to 0.2 mW and the framer from 4.1 to
0.5 mW.

SRAM clock pins
---------------

The gates put the single-port SRAMs' clocks 5 to 24 ps later at SS than
in release 1.1 (run power-1's macro table against run power-3's), where
the plan estimated 32 to 41 ps, because each gate's clock pin hangs on a
leaf of its unit's tree and the gate drives its macro over a short wire.
These arrivals carry the 5% late derate, so they stand above the clock
tree check's 242 to 270 ps. Timing at the macros on the routed
parasitics, from run power-3's macro table (ps):

==============  ==============  ==============  ==============  ==============
Macro           Clock, SS       Input setup,    Read slack,     Input hold,
                                SS              SS              FF
==============  ==============  ==============  ==============  ==============
replica bank A  283.3           319.3           436.4           22.9
replica bank B  279.9           167.6           435.4           23.3
received A      269.1           279.0           341.4           18.9
received B      269.1           235.2           343.4           18.5
overlap RAM     282.1           123.4           417.1           31.6
rotator table   279.7           197.4           556.4           23.8
ramp table      280.8           203.0           540.8           31.1
==============  ==============  ==============  ==============  ==============

Every SRAM input keeps at least 18.5 ps of hold at FF, so the hold
buffers that the plan allowed for at the macros were not needed. All of
these figures rest on the kit's typical-only SRAM views with their 10%
derate, so they are estimates.

Function
--------

The RTL with all three measures passed design, bench, coverage, mutants
and the five stale-read faults before the layout (``signoff run ...
--only design,bench,coverage,mutants,faults -j 6``, run eqx: lines 99.85%,
branches 99.86%, mutants 28 of 30 and 19 of 20). The same three mutants
survive as in release 1.1. Each stale-read fault fails the bench through
the SRAM read assertions, and the wrapper fault and the framer fault pass
the bench without them.

What was not run or is weak
---------------------------

* The SRAM read assertions run in the RTL simulations only. The sign-off
  bars a testbench from binding into the design, a rule on the ungated
  core clock fails the correct RTL because each SRAM and its consumer
  stall together on their unit clock, and the netlists keep no unit clock
  at the macros. The netlists are proven equal to the RTL instead. The
  locked bench never stalls the engine right after a framer or store read,
  so the case that the assertions guard is not exercised.
* The bench's twelve runs take 33.5 s of the 40 s, against 30.1 s for
  release 1.1's RTL, because the simulator evaluates each gated clock as a
  clock of its own.
* All SRAM power and timing rests on the kit's typical-only views.
* Glitch power is not counted, and the power was measured only in the
  full-load window by the analysis and in the idle window by the sign-off.
