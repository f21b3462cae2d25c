Hand-off views read back
========================

Run base-5a3e68d: the routed database was built by ``make signoff`` in a
clean clone of commit 5a3e68d. ``make handoff HANDOFF_COMMIT=5a3e68d
HANDOFF_RUN=base-5a3e68d`` then wrote the views from that database with
the view scripts of this record's commit, and ``make views-check`` read
them back. The sign-off of that clone gave +21.5 ps of setup at SS and
+11.0 ps of hold at FF, and failed only its lock check, because the locked
limits file changed after that commit::

    PASS  slack        36 of 36 items passed, 323 s
    SIGNOFF FAIL replica_subtractor (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

``make views-check`` reads the abstract and one timing view into a
top with a single instance of the block, with the hand-off constraints of
the functional mode, in one OpenROAD session for each corner. It reports
the worst slack of each interface group, from its inputs to the registers
and from the registers to its outputs, and compares it with flat timing of
the hand-off netlist and SPEF under the project's constraints. It also
times the flat block with the hand-off constraints of both modes.

Views without wires
-------------------

The first readback missed the flat slack in every group, by up to 77 ps
on inputs and 241 ps on outputs. The view sessions had extracted the
parasitics, but in the router's session an extraction reaches timing only
through a written and read SPEF, as its log said. So both timing models were written without wires, with too little clock
latency and too short a path to each output. Each view session now reads
its corner's SPEF before the constraints (``flow/final.tcl``).

The reset inputs then still read 171 ps better from the view than flat at
SS. The flat constraints bound them by ``set_max_delay 904
-ignore_clock_latency``, but the model writes them as plain setup checks,
which credit the clock latency of the first synchronizer stage, the more
the slower the clock edge at the block's pin. The view session now gives
every row of their tables the row of an ideal clock edge plus that
latency::

    views: rst_n setup checks shifted by 160.65 ps
    views: cfg_rst_n setup checks shifted by 38.48 ps

The views carry no derate on their delay arcs, while their checks already
hold it. The hand-off constraints apply the 5% derate of the block, so
the top reads them as they stand.

=======================================  ============  =============
Largest difference, view against flat    First views   Now
=======================================  ============  =============
Inputs, setup at SS                      −73.0 ps      −1.1 ps
Outputs, setup at SS                     +240.7 ps     −1.1 ps
Inputs, hold at FF                       +44.6 ps      −0.6 ps
Outputs, hold at FF                      −99.3 ps      +0.5 ps
Resets, setup at SS                      +116.3 ps     −0.1 ps
=======================================  ============  =============

Readback
--------

Slack in ps. Sign-off is the sign-off command's own timing of the same
database, which extracts its parasitics afresh. Flat is OpenSTA on the
hand-off netlist and SPEF with the project's constraints, and Views is the
one-instance top. The difference is Views less Flat.

========  ============  =====  ========  ========  ========  ==========
Check     Group         Ports  Sign-off  Flat      Views     Difference
========  ============  =====  ========  ========  ========  ==========
setup SS  rx            in     +319.0    +317.8    +318.0    +0.2
setup SS  rx            out    +200.2    +197.3    +196.4    -0.9
setup SS  replica       in     +202.0    +201.9    +202.0    +0.1
setup SS  replica       out    +121.3    +118.4    +117.3    -1.1
setup SS  output        in     +156.7    +155.4    +155.9    +0.5
setup SS  output        out    +257.8    +254.9    +254.2    -0.7
setup SS  config        in     +5852.9   +5852.3   +5852.2   -0.1
setup SS  config        out    +5783.5   +5781.4   +5781.0   -0.4
setup SS  scan          in     +220.8    +222.1    +221.0    -1.1
setup SS  scan          out    +156.5    +149.8    +149.6    -0.2
setup SS  reset         in     +131.9    +131.5    +131.4    -0.1
setup SS  config reset  in     +323.0    +322.6    +322.5    -0.1
hold FF   rx            in     +11.0     +11.4     +10.8     -0.6
hold FF   rx            out    +101.8    +102.5    +102.7    +0.2
hold FF   replica       in     +11.3     +11.7     +11.4     -0.3
hold FF   replica       out    +136.9    +138.4    +138.9    +0.5
hold FF   output        in     +21.2     +21.7     +21.2     -0.5
hold FF   output        out    +55.5     +56.0     +56.3     +0.3
hold FF   config        in     +13.3     +13.1     +13.2     +0.1
hold FF   config        out    +54.8     +55.1     +55.1     +0.0
hold FF   scan          in     +14.3     +13.8     +13.6     -0.2
hold FF   scan          out    +53.5     +54.0     +54.0     +0.0
========  ============  =====  ========  ========  ========  ==========

Hold at SS and setup at FF agree as closely, at most 1.3 ps apart. The
hand-off constraints give the flat slack of every group in both modes at
both corners to 0.1 ps. Flat and sign-off differ by up to 6.7 ps (scan
outputs at SS), because the sign-off extracts its own parasitics. That is
a difference of the SPEF, not of the views.

The accepted difference is 2 ps, and ``make views-check`` fails beyond it.
What is left comes from the model's tables, which interpolate in the input
slew and the slew at the clock pin and stand a pin capacitance in for the
wire behind each pin. It came to at most 1.3 ps. Each fault of the view
stage seen here or in the sign-off notes moved a group by 25 ps or more
(no wires, a second corner loaded, a port driver counted into the arcs),
and 2 ps is less than a fifth of the 11 ps hold margin at FF. The hand-off
constraints are held to 0.2 ps, the rounding of the report.

The abstract is 184.248 × 132.84 um. ``write_abstract_lef`` already gives
VDD and VSS as pins, 25 straps each on M9, 2 um wide and running 128.5 to
129.0 um of the block's height, so no fix was needed. Its 310 signal pins
match the netlist's ports: 171 on the west edge and 35 on the east edge on
M6, and 104 on the south edge on M5. The fast view's clock-to-output delays
are 83 to 282 ps at the smallest load, against 159 to 514 ps in the slow
view, so it does not carry the slow corner.

``make handoff`` took 4 minutes and ``make views-check`` 8 on a shared
machine.

Release-1.0
-----------

``make handoff HANDOFF_RUN=release-1.0`` and ``make views-check`` ran again
in the clone of run release-4, after the release bars had passed on its
build (commit 53aa648, database of 32e887d). Every group agreed within
1.0 ps, and the check passed::

    CHECK views PASS

========  ============  =====  ========  ========  ========  ==========
Check     Group         Ports  Sign-off  Flat      Views     Difference
========  ============  =====  ========  ========  ========  ==========
setup SS  rx            in     +283.2    +282.8    +282.6    -0.2
setup SS  rx            out    +158.9    +155.8    +155.5    -0.3
setup SS  replica       in     +162.2    +161.5    +161.0    -0.5
setup SS  replica       out    +190.2    +183.4    +182.8    -0.6
setup SS  output        in     +120.2    +118.4    +118.4    +0.0
setup SS  output        out    +254.4    +249.9    +249.7    -0.2
setup SS  config        in     +5847.1   +5846.4   +5846.3   -0.1
setup SS  config        out    +5772.6   +5771.1   +5770.8   -0.3
setup SS  scan          in     +211.3    +210.4    +210.2    -0.2
setup SS  scan          out    +92.1     +92.3     +92.3     +0.0
setup SS  reset         in     +122.5    +121.1    +121.0    -0.1
setup SS  config reset  in     +323.1    +322.5    +322.5    +0.0
hold FF   rx            in     +28.4     +29.0     +28.7     -0.3
hold FF   rx            out    +117.5    +118.3    +118.4    +0.1
hold FF   replica       in     +20.8     +21.5     +21.8     +0.3
hold FF   replica       out    +93.2     +95.8     +95.8     +0.0
hold FF   output        in     +16.8     +18.1     +18.1     +0.0
hold FF   output        out    +66.3     +66.8     +66.8     +0.0
hold FF   config        in     +13.8     +13.5     +13.6     +0.1
hold FF   config        out    +56.7     +57.1     +57.1     +0.0
hold FF   scan          in     +20.6     +18.3     +19.3     +1.0
hold FF   scan          out    +57.9     +58.2     +58.2     +0.0
========  ============  =====  ========  ========  ========  ==========

The largest difference, +1.0 ps on the scan inputs' hold at FF, is inside
the 2 ps accepted above. The shortest port path in hold is 13.8 ps on the
``cfg_`` inputs. ``power.txt`` now takes both windows from the sign-off
command's power runs.

Scan shift views
----------------

Run shift-views rebuilt release 1.0's database with ``make final`` from
commit b780be9 and ran the sign-off command's power checks on it, with the
full window at 96.3 mW and the idle window at 32.2 mW, as in release-4.
``make handoff HANDOFF_FLOW=build/flow
HANDOFF_SIGNOFF=build/signoff/replica_subtractor HANDOFF_COMMIT=b780be9
HANDOFF_RUN=shift-views`` then wrote the views with the shift views added,
in 5 minutes, and ``make views-check`` with the same folder variables read
them back in 11.

The first readback of the shift views failed by up to 218 ps. Every
difference made the view worse than flat, and the ``out_`` group was timed
from the view but untimed flat::

    views: FAIL shift slow setup scan out: views 3090.1 ps against flat 3308.4 ps, 218.3 ps apart (tolerance 2)
    views: FAIL shift slow setup output out: views 3247.6 against flat untimed

The view was right. OpenSTA passes no clock edge through the kit's clock
gate while its test enable is held high, and the shift constraints hold
``scan_en`` high, so flat timing had lost every register behind the six
clock gates. The view session times them. The flat and hand-off sessions
of the shift mode now hold the gates' test enables low, which leaves the
delay of the gated clock as it is. Every group of both modes then agreed
within 1.1 ps at both corners::

    CHECK views PASS

========================  ==========  ==========
Largest difference        Functional  Scan shift
========================  ==========  ==========
Setup at SS               −0.6 ps     −0.6 ps
Hold at SS                +1.0 ps     +1.1 ps
Setup at FF               −0.4 ps     −0.4 ps
Hold at FF                +1.0 ps     +1.1 ps
========================  ==========  ==========

The functional table above is unchanged. In the shift mode the slack at
SS is over 3 ns in setup, and hold at FF is 13.5 ps at the least (the
``cfg_`` inputs), as in the functional mode. The shift views differ from
the functional ones only in the clock pins' tables, by under 0.1 ps,
because the model holds the same register arcs in both modes.

A shift view written without the reset correction of the view session
read ``rst_n`` 198.1 ps better than flat at SS. Its logs are the case
``views_shift_reset``, which ``make check-cases`` expects to fail there.

Release 1.1
-----------

Run release-1.1 wrote the views of the ECO's database with ``make handoff
HANDOFF_COMMIT=d6d4211 HANDOFF_RUN=release-1.1``, after the ECO's release
bars and its power checks in the same clone, and ``make views-check`` read
them back. The sign-off column comes from the ECO's own sign-off run. Every
group of both modes agreed with flat timing within 1.1 ps (slack in ps)::

    =====  ========  ============  =====  ========  ========  ========  ==========
    Mode   Check     Group         Ports  Sign-off  Flat      Views     Difference
    =====  ========  ============  =====  ========  ========  ========  ==========
    func   setup SS  rx            in     +282.8    +282.4    +282.2    -0.2
    func   setup SS  rx            out    +159.1    +156.1    +155.8    -0.3
    func   setup SS  replica       in     +161.8    +161.1    +160.5    -0.6
    func   setup SS  replica       out    +190.5    +183.6    +183.0    -0.6
    func   setup SS  output        in     +119.8    +118.0    +118.0    +0.0
    func   setup SS  output        out    +254.8    +250.4    +250.1    -0.3
    func   setup SS  config        in     +5847.1   +5846.4   +5846.3   -0.1
    func   setup SS  config        out    +5772.6   +5771.1   +5770.8   -0.3
    func   setup SS  scan          in     +210.9    +210.0    +209.7    -0.3
    func   setup SS  scan          out    +92.5     +92.8     +92.7     -0.1
    func   setup SS  reset         in     +122.1    +120.7    +120.6    -0.1
    func   setup SS  config reset  in     +323.1    +322.5    +322.5    +0.0
    func   hold FF   rx            in     +28.4     +28.9     +28.7     -0.2
    func   hold FF   rx            out    +117.6    +118.4    +118.5    +0.1
    func   hold FF   replica       in     +20.7     +21.4     +21.7     +0.3
    func   hold FF   replica       out    +93.4     +95.9     +95.9     +0.0
    func   hold FF   output        in     +16.7     +18.1     +18.1     +0.0
    func   hold FF   output        out    +66.4     +66.8     +66.8     +0.0
    func   hold FF   config        in     +13.8     +13.5     +13.6     +0.1
    func   hold FF   config        out    +56.7     +57.1     +57.1     +0.0
    func   hold FF   scan          in     +20.5     +18.2     +19.3     +1.1
    func   hold FF   scan          out    +57.9     +58.2     +58.2     +0.0
    shift  setup SS  rx            in     +3238.8   +3241.9   +3241.7   -0.2
    shift  setup SS  rx            out    +3160.1   +3153.6   +3153.3   -0.3
    shift  setup SS  replica       in     +3207.8   +3210.6   +3210.0   -0.6
    shift  setup SS  replica       out    +3191.5   +3181.1   +3180.5   -0.6
    shift  setup SS  output        in     +3165.8   +3167.5   +3167.5   +0.0
    shift  setup SS  output        out    +3255.8   +3247.9   +3247.6   -0.3
    shift  setup SS  config        in     +3347.1   +3346.4   +3346.3   -0.1
    shift  setup SS  config        out    +3272.6   +3271.1   +3270.8   -0.3
    shift  setup SS  scan          in     +3256.9   +3259.5   +3259.3   -0.2
    shift  setup SS  scan          out    +3093.5   +3090.2   +3090.2   +0.0
    shift  setup SS  reset         in     +3168.1   +3170.2   +3170.1   -0.1
    shift  setup SS  config reset  in     +3369.1   +3368.5   +3368.5   +0.0
    shift  hold FF   rx            in     +28.4     +27.8     +27.6     -0.2
    shift  hold FF   rx            out    +117.6    +119.5    +119.6    +0.1
    shift  hold FF   replica       in     +20.7     +20.3     +20.6     +0.3
    shift  hold FF   replica       out    +93.4     +97.0     +97.0     +0.0
    shift  hold FF   output        in     +16.7     +17.0     +17.0     +0.0
    shift  hold FF   output        out    +66.4     +67.9     +67.9     +0.0
    shift  hold FF   config        in     +13.8     +13.5     +13.6     +0.1
    shift  hold FF   config        out    +56.7     +57.1     +57.1     +0.0
    shift  hold FF   scan          in     +20.5     +17.1     +18.2     +1.1
    shift  hold FF   scan          out    +57.9     +58.2     +58.2     +0.0
    =====  ========  ============  =====  ========  ========  ========  ==========

    =====  ========  ==========  ================
    Mode   Check     Largest     Group
    =====  ========  ==========  ================
    func   setup SS        -0.6  replica out
    func   hold SS         +1.0  scan in
    func   setup FF        -0.3  replica out
    func   hold FF         +1.1  scan in
    shift  setup SS        -0.6  replica out
    shift  hold SS         +1.0  scan in
    shift  setup FF        -0.4  replica out
    shift  hold FF         +1.1  scan in
    =====  ========  ==========  ================

    CHECK views PASS

Not checked
-----------

* Run shift-views has no sign-off timing, so its table has no sign-off
  column. The flat shift timing of OpenSTA with the gates' test enables
  held low was not compared with the sign-off command's shift timing.
* In the shift mode OpenSTA picks another reference register for the port
  budgets of ``clk``, 247.3 ps late at SS against 250.5 ps in the
  functional mode, most likely because the registers behind the gates have
  no clock when the constraints are read. The shift hand-off SDC holds that
  figure, and it was not compared with the sign-off command's.
* Of ``make check-cases``, only the three cases of the views ran in run
  shift-views. Each failed as expected.
* No top placed or routed the abstract, so the obstructions and the pin
  access were not tried, and the M9 straps were not joined to bumps.
* The routed database is in the layout tool's format, which OpenROAD does
  not read. Neither it, the GDS nor the DEF was read back here.
* In base-5a3e68d the power basis was not settled, and ``power.txt`` took
  the standard-cell figures of the project's earlier power check. In
  release-1.0 both windows come from the sign-off command.
* Every figure at an SRAM pin rests on the kit's typical-only views.
