Runs
====

Each row is one run of the flow on the full design. Slack is in ps at the
slow corner (setup) and the fast corner (hold), as the flow's own timer gives
it at that stage, with estimated parasitics before routing. Area is the
standard-cell and macro area over the core. A record below explains each run
that decided something.

========== ========= ============ ======= ======= ======= ========== ========= =====================
Run        Commit    Stage        WNS     TNS     Hold    Overflow   DRC       Area (util.)
========== ========= ============ ======= ======= ======= ========== ========= =====================
trial-1    9767f08   floorplan    stopped                                      north edge 16.7 um gaps
trial-1a   9767f08   clock tree   +16.7   0       +5.7                         59% (26 um channel)
trial-2    d8c28a1   placement    +32.8   0       −4.8                         13,375 um² (58%)
trial-2    d8c28a1   clock tree   +21.5   0       +5.5                         13,583 um² (59%)
trial-2    d8c28a1   route        unread                  0          242       fill stopped
trial-3a   823aeee*  final        +8.8    0       +4.5    0          0         13,630 um² (59%)
trial-3b   823aeee*  route        +9.5    0       −1.8    0          0         13,633 um² (59%)
trial-3b   823aeee*  final        +10.3   0       +5.7                         13,633 um² (59%)
full-1     823aeee*  sign-off     +22.4   0       +4.7    0          0         IR 9.98%, slew 111 ps
signoff-d  808ef52   sign-off     +17.8   0       +6.6    0          0         IR 2.95%, slew 20.7 ps
release-1  d3bfa8e   sign-off     +17.8   0       +6.6    0          0         SIGNOFF PASS
release-2  8f9d65d   sign-off     +17.8   0       +6.6    0          0         SIGNOFF PASS, 51,283 cells
signoff-e  87ff157*  sign-off     +21.5   0       +11.0   0          0         IR 2.27%, slew 20.7 ps
release-3  87ff157   sign-off     +21.5   0       +11.0   0          0         SIGNOFF PASS, 51,429 cells
base       5a3e68d   sign-off     +21.5   0       +11.0   0          0         lock failed, 96.3 mW
power-full f00c601*  power                                                       96.3 mW, full load
power-idle f00c601*  power                                                       32.2 mW, idle
dev-1      c9ea0fd   sign-off     +28.3   0       +9.7    0          0         slew 3.8 ps over
dev-2      c9ea0fd*  sign-off     +28.3   0       +10.2                        slew mended
dev-3      c9ea0fd*  sign-off     +27.8   0       +9.5                         hold margin 14 ps
dev-4      c9ea0fd*  sign-off     +27.9   0       +9.7                         reference read again
dev-5      c9ea0fd*  sign-off     +27.7   0       +10.5                        inputs padded 5 ps
release-4  32e887d   sign-off     +27.7   0       +10.5   0          0         SIGNOFF PASS, 52,385 cells
rel-1.0    53aa648   release      +27.7   0       +10.5   0          0         SIGNOFF PASS, nothing open
release-5  53afc35   sign-off     +27.7   0       +10.5   0          0         SIGNOFF PASS, release 1.0
release-5  53afc35   ECO 1        +27.7   0       +12.6   0          0         SIGNOFF PASS, 52,435 cells
rel-1.1    d6d4211   release      +27.7   0       +10.5   0          0         SIGNOFF PASS, release 1.0
rel-1.1    d6d4211   ECO 1 rel.   +27.7   0       +12.6   0          0         SIGNOFF PASS, nothing open
fn-base    f73a43f   function                                                  5 passed, release 1.0
fn-eco1    f73a43f   function                                                  5 passed, ECO 1
power-1    451073c   power                                                     66.3 mW, ECO 1
power-2    1391a4c   power                                                     66.3 mW, release 1.0
m1         39cdbc3*  clock tree   +17.7   0       +12.0                        54.28 mW early, M1 only
m1         39cdbc3*  sign-off     +20.9   0       +11.2   0                    scan_in[7] unbuffered
r2         d885805   clock tree   +20.9   0       +12.0                        49.70 mW early
r2         d885805   sign-off     +20.7   0       +12.1   0          0         all but record passed
rel2-a     d4f6738   sign-off     +20.7   0       +12.1   0          0         SIGNOFF PASS, checks stopped
rel2-b     190c887   sign-off     +20.7   0       +12.1   0          0         SIGNOFF PASS, 51,596 cells
power-3    d4f6738   power                                                     49.3 mW, release 2.0
rel-2.0    d008155   release      +20.7   0       +12.1   0          0         SIGNOFF PASS, nothing open
rel21-s    73405bc   sign-off     +20.7   0       +12.1   0          0         SIGNOFF PASS, outline file
compact-1  73405bc*  floorplan                                                 walled, not placed
compact-2  1d60c29*  placement    +36.9   0       −4.0                         55.4% rows (63.7%)
compact-2  1d60c29*  clock tree   +16.9   0       +12.0                        49.66 mW early
compact-2  1d60c29*  final        +12.7   0       +9.2    0          0         58.3% rows
rel21-c    1d60c29*  sign-off     +19.9   0       +11.1   0          0         SIGNOFF PASS, compact
power-4    1d60c29*  power                                                     49.5 mW, compact
rel21-s-r  976ef60   release      +20.7   0       +12.1   0          0         SIGNOFF PASS, nothing open
rel21-c-r  d1c8863   release      +19.9   0       +11.1   0          0         SIGNOFF PASS, nothing open
rel22-1    7540476   sign-off     +23.3   0       +11.5   0          0         9 failed, tie net names
sp22-s     e64a815*  placement    +44.8   0       −2.9                         48.3% rows, 84 clusters
sp22-s     e64a815*  clock tree   +18.1   0       +12.0                        spare flops on the tree
sp22-s     e64a815*  final        +14.2   0       +9.7    0          0         12.0 pF, rows 59.4%
sp22-c     e64a815*  placement    +36.2   0       −4.5                         56.3% rows, 78 clusters
sp22-c     e64a815*  clock tree   +18.1   0       +12.0                        spare flops on the tree
sp22-c     e64a815*  final        +15.4   0       +9.0    0          0         12.0 pF, rows 69.5%
rel22-s    e64a815   sign-off     +23.3   0       +11.5   0          0         SIGNOFF PASS, 52,721 cells
rel22-c    e64a815   sign-off     +22.8   0       +11.7   0          0         SIGNOFF PASS, compact
power-5    e64a815*  power                                                     50.1 mW, standard
power-6    e64a815*  power                                                     49.6 mW, compact
rel22-s-r  20365c8   release      +23.3   0       +11.5   0          0         SIGNOFF PASS, nothing open
rel22-c-r  20365c8   release      +22.8   0       +11.7   0          0         SIGNOFF PASS, nothing open
fast-t     79b249e   placement    +18.5   0       −2.7                         58% util., 813.8 ps
fast-t     79b249e   clock tree   −26.5   −70.4                                before repair, 8 failing
fast-t     79b249e   clock tree   +14.7   0       +12.0                        after repair
fast-t     79b249e   final        −1.8    −3.0    +11.2   0          0         router's timer
fast-trial 79b249e   sign-off     +15.6   0       +11.3   0          0         29 passed, no record yet
power-t    79b249e   power                                                     55.63 mW, speed grade
fast-1     e513fd8*  sign-off     +14.8   0       +10.5   0          0         29 passed, no record yet
std-t1     e513fd8*  sign-off     +16.1   0       +12.1                        timing only
rel30-s    a90c19e   sign-off     +16.1   0       +12.1   0          0         SIGNOFF PASS, then stopped
rel22-b    55820fe   final        +14.2   0       +9.7    0          0         release 2.2 rebuilt
power-s3   55820fe   power                                                     50.09 mW, standard
power-c3   55820fe   power                                                     49.65 mW, compact
rel31-s    60621e4   sign-off     +23.3   0       +11.5   0          0         SIGNOFF PASS, standard
rel31-c    60621e4   sign-off     +22.8   0       +11.7   0          0         SIGNOFF PASS, compact
rel31-f    60621e4   sign-off     +15.6   0       +11.3   0          0         SIGNOFF PASS, speed grade
rel31-s-r  7963f0d   release      +23.3   0       +11.5   0          0         SIGNOFF PASS, nothing open
rel31-c-r  7963f0d   release      +22.8   0       +11.7   0          0         SIGNOFF PASS, nothing open
rel31-f-r  7963f0d   release      +15.6   0       +11.3   0          0         SIGNOFF PASS, nothing open
eco2-trial c13ec7b*  ECO stage    −1.8    −3.0    +11.2   0          0         router's timer, 17 nets
eco2-try   c13ec7b*  sign-off     +15.6   0       +11.3   0          0         26 passed, power failed
rel32-s    f1628c1   sign-off     +23.3   0       +11.5   0          0         SIGNOFF PASS, standard
rel32-c    f1628c1   sign-off     +22.8   0       +11.7   0          0         SIGNOFF PASS, compact
rel32-f    f1628c1   sign-off     +15.6   0       +11.3   0          0         SIGNOFF PASS, speed grade
rel32-e    49dc845   sign-off     +15.6   0       +11.3   0          0         SIGNOFF PASS, ECO 2
rel32-s-r  cdd6944   release      +23.3   0       +11.5   0          0         SIGNOFF PASS, nothing open
rel32-c-r  cdd6944   release      +22.8   0       +11.7   0          0         SIGNOFF PASS, nothing open
rel32-f-r  cdd6944   release      +15.6   0       +11.3   0          0         SIGNOFF PASS, nothing open
rel32-e-r  cdd6944   release      +15.6   0       +11.3   0          0         SIGNOFF PASS, nothing open
t2-s       25ee1dc   sign-off     +23.4   0       +8.9    0          0         SIGNOFF PASS, first version
t2-f       25ee1dc   sign-off     +20.2   0       +9.5    0          0         record failed, own synthesis
rel4-s     785d900   sign-off     +19.7   0       +10.4   0          0         SIGNOFF PASS, standard
rel4-c     785d900   sign-off     +29.2   0       +12.0   0          0         SIGNOFF PASS, compact
rel4-f     785d900   sign-off     +18.9   0       +11.2   0          0         SIGNOFF PASS, speed grade
power-4s   785d900   power                                                     49.67 mW, standard
power-4c   785d900   power                                                     49.58 mW, compact
power-4f   785d900   power                                                     55.66 mW, speed grade
rel4-s-r   dde47c9   release      +19.7   0       +10.4   0          0         SIGNOFF PASS, nothing open
rel4-c-r   dde47c9   release      +29.2   0       +12.0   0          0         SIGNOFF PASS, nothing open
rel4-f-r   dde47c9   release      +18.9   0       +11.2   0          0         SIGNOFF PASS, nothing open
========== ========= ============ ======= ======= ======= ========== ========= =====================

Rows marked * ran on a working tree whose flow scripts were committed in the
commit named, or, for dev-2 to dev-5, whose route stage was committed in
32e887d. The ECO 1 rows give the ECO's own sign-off of its database. The function rows ran only the
design, bench, gate simulation, coverage and mutant checks. The power row is ``make power-analysis``
on the ECO's database, whose figure leaves out the limits' fixed 30 mW. Rows dev-2 to dev-5 ran only the electrical and slack checks of
the sign-off command. Sign-off rows give the sign-off command's slack on extracted
parasitics; the others give the flow's own estimate at that stage. The
clock tree rows of m1 and r2 give ``make power-analysis`` on the tree's
placement-estimated parasitics (``make stage-power``), without the limits'
30 mW. Run m1's sign-off ran only the parasitics, slack, clocks and
electrical checks. Runs power-3 and the later power rows read the
database that rel2-a built, which rel2-b rebuilt unchanged. The compact
rows are the ``replica_subtractor_compact`` configuration, whose placement
row gives the row fill and, in parentheses, cells and macros over the core.
The fast rows are the ``replica_subtractor_fast`` configuration at
813.8 ps; fast-t's final row is the router's own timer with ``scan_en``
held low, which the sign-off of the same database (fast-trial) reads
17.4 ps better. The eco2 and rel32-e rows are ECO 2 on the speed grade
(``replica_subtractor_eco2``); eco2-trial's row is the router's own timer
after the ECO stage, the same as release 3.0's final database. The t2 and
rel4 rows are release 4.0; t2's ran the first version of the replica
table's repair, which the review replaced.

Records:

* ``trial_1.rst``: the first floorplan of the measured outline, and why the
  quarter-wave table moved to the north-west corner.
* ``trial_2.rst``: placement and clock tree of the full design.
* ``trial_3.rst``: detailed routing after the fix of the pin access at the
  FFT delay macros, the final database and the views.
* ``entries.rst``: the replica table size, and a fault that a 16-entry
  synthesis showed.
* ``signoff.rst``: the whole sign-off runs, the clock slew, IR drop and
  hold fixes between them, and the own checks.
* ``power_basis.rst``: why the sign-off's 96.3 mW and the own check's
  26.3 mW differed, and idle power measured by the sign-off command.
* ``release_4.rst``: the whole run after the closure, the layout fixes
  between its trial runs, and the release bars on the same build.
* ``eco_1.rst``: ECO 1 on release 1.0's routed database, its trials and
  bounds, the whole run of both databases, and the release bars of release
  1.1.
* ``handoff_views.rst``: the hand-off views of both modes read back into a
  one-instance top and timed against the flat block, and the fixes of the
  view stage and of flat shift timing.
* ``model_close.rst``: the model's close rule corrected to the
  specification, the pause-run cases that show it, and the function checks
  of both configurations with the corrected model and bench (runs fn-base
  and fn-eco1).
* ``power_analysis.rst``: where release 1.1's full-load power goes, by
  unit, macro, register group and clock branch, and the power that serves
  no function (run power-1), and the same measurement of release 1.0
  (run power-2).
* ``release_2.0.rst``: release 2.0's power recovery laid out again, its
  runs from the first SRAM gates to the release bars, the power of each
  measure against its estimate and the timing at the SRAM pins.
* ``release_2.1.rst``: the compact derivative, its macro plan and review,
  its runs from the first floorplan to the release bars, the standard
  block rebuilt from its outline file, and a table of both blocks.
* ``eco_2.rst``: ECO 2, the speed grade's reset values through spare
  cells on its release 3.0 database: the fault's failing lines, the change
  and its timing, the frozen figures and the mask list, the four
  sign-offs of release 3.1, the traced DEF checksum of release 2.2, the
  FFT's four-state assertion and the speed grade's views check.
* ``release_4.0.rst``: release 4.0's four RTL repairs, each test's
  failing lines on release 3.1's RTL, the review that replaced the first
  version of the replica table's repair, and the three configurations laid
  out again and signed off, against release 3.1.
* ``release_2.2.rst``: spare cells and decaps in both blocks, the trials
  and the failed first sign-off, the whole runs and release bars, a
  before-and-after table of each block, the spare flops' clock power and
  replica bank A's input path in the compact block.

``layout.png`` is made by ``make picture`` (``make final-picture`` for the
routed database) and reduced to 480 pixels with
ImageMagick (``convert layout.png -resize 480x -colors 64``); the run that
drew it is named in the README. ``layout_eco_2.png`` is made the same way
by ``make CONFIG=fast eco-picture`` from run rel32-e's database: the area
from (60, 5) to (90, 32) um with the changed nets in yellow, the flops of
``block_timeout`` and ``pause_limit`` in magenta and the seven spares used
in green.
