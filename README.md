# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png) ![Compact layout](runs/layout_compact.png) ![Speed grade layout](runs/layout_fast.png)

The pictures show the routed blocks without their wires, drawn by `make
final-picture`, with the spare cells in green and the decaps in yellow
over the fill: on the left the standard block (run rel22-s, whose layout
run rel31-s signs off again), with the quarter-wave table in the
north-west corner, the three FFT delays along the north edge, the overlap
RAM and the delay table on the south edge, and the replica and received
banks in two columns at the east; in the middle the compact block (run
rel22-c, likewise), whose received banks stand in a column of their own
between the FFT and the replica banks, with a passage of rows under it;
on the right the speed grade (run rel31-f), the standard outline at
813.8 ps.

![ECO 2](runs/layout_eco_2.png)

ECO 2 in release 3.1's speed grade (run rel32-e, `make CONFIG=fast
eco-picture`): 30 × 27 um around the register file's settings, with the
flops of `block_timeout` and `pause_limit` in magenta, the seven spares
that now carry their reset values in green (clusters c012 above and c003
below) and the rerouted data nets in yellow.

## Status

**Release 3.1, signed off, at commit cdd6944** (the tree of the release runs; later commits change only records and documents). Release 3.1 is ECO 2 on the speed grade: `BLOCK_TIMEOUT` and `PAUSE_LIMIT` now reset to 10,240 and 71 in `replica_subtractor_fast`, the standard block's 8.33 us and 57.8 ns at 813.8 ps (design review row F1; specification, section ECO 2). It is a metal-only change of the speed grade's release 3.0 routed database: seven spare cells of clusters c012 and c003, 1.6 to 10.9 um from the five register bits whose reset changes, are rewired, and only nets change. The standard and compact blocks keep release 3.0's masks and their 904 ps reset values. The RTL change, the bench's new case and the model's values are patches in `eco/`, applied to a copy; `tb/`, `model/` and `sim/macros/` stay equal to their locked copies. `runs/eco_2.rst` records the fault, the change, the runs and what was not checked.

* Sign-off with `--record`: the three configurations by `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean clone of f1628c1 (runs rel32-s, rel32-c and rel32-f), the ECO by its last step, `make CONFIG=fast eco-signoff SIGNOFF_ARGS=--record`, in a clean clone of 49dc845 (run rel32-e), because that clone's ECO step failed before the fixes of 49dc845 and a9161a2:
  `SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS replica_subtractor_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS replica_subtractor_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record`.
* With `--release` on the same databases at cdd6944 (runs rel32-s-r, rel32-c-r, rel32-f-r and rel32-e-r):
  `SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  `SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  `SIGNOFF PASS replica_subtractor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  `SIGNOFF PASS replica_subtractor_eco2: 31 passed; not applicable: antenna, rebuilt, levels` (record 21 of 21 each; the ECO's frozen 7 of 7, goals 9 of 9 and faults 5 of 5).
* Own checks: `2 passed, 0 failed` on each of the four, the ECO's on its routed database with the patched RTL and bench.
* F1's case, in the ECO bench's latency run at 40 cycles per sample and 813.8 ps, fails on release 3.0's RTL and on its routed speed grade with the same lines, the first `ERROR at 240.0 ns (cycle 295): BLOCK_TIMEOUT reads 00002400, expected 00002800` (151 errors), and passes on the ECO's RTL and routed netlist (`0 errors`, `BENCH PASS`).
* Frozen against release 3.0's speed grade: cells added, removed, moved and resized 0, nets rerouted 17 (bound 17); ports, pins, pin order, outline, clock tree, placement and base layers kept. New masks, from a layer-by-layer XOR of the two GDS files: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7; nothing below M1, and M1, M8 and M9 unchanged.
* The rebuilt databases have release 3.0's final DEF and dateless GDS sums in all three configurations (`runs/release_3.0_masks.txt`), which the ECO stage checks before it edits.
* CI (`HOME= .ci/run`): `18 passed, 0 failed` on a clean clone of the record commit 89889e4, in 18 min 8 s on a quiet machine (run ci-5); later commits change only this line. The CI adds ECO 2's patches applied to a copy and the lock, design and bench checks of the ECO's bench, and the two mask checks' failing cases.

Release 3.0 (commit 7963f0d) added the 1,228.8 MHz speed grade, `replica_subtractor_fast`: the standard block's netlist on the standard outline at a core period of 813.8 ps, for chips whose core clock runs at 40 times the sample rate (specification, section Speed grade). Its runs rel31-s, rel31-c and rel31-f signed off all three configurations, 29 passed each with `--record` and 30 with `--release`; `runs/release_3.0.rst` records them. The Targets table below gives release 3.0's figures for the standard and compact blocks, which release 3.1 keeps, and both releases' speed grade.

Release 2.2 (commit 55820fe) added spare cells and decoupling cells to
both blocks: clusters of every kind (two NAND2, two NOR2, two inverters, a
buffer, an AOI21, an OAI21, an AO22 as the mux, a scan flop and a clock
gate, all RVT, with two tie-low cells) on a 16 um lattice within 20 um of
every row point, and 12 pF of decaps at SS beside the SRAM clock pins, the
clock drivers and where the placed grid drops most (specification, section
Spare cells and decoupling, `runs/release_2.2.rst`). `git checkout
55820fe` and `make signoff` there rebuild it.

Release 2.1 (commit cef27db) added the compact derivative,
`replica_subtractor_compact`: release 2.0's netlist laid out again at a
fixed outline of 174.420 × 125.820 um (21,946 um²), 10.3% less die area
than the standard block. Its outline, macro placement, grid straps,
supply bumps and placement density are set in
`flow/outlines/compact.toml`, beside the standard block's
`flow/outlines/standard.toml`. `git checkout cef27db` and `make signoff`
there rebuild release 2.1. `runs/release_2.1.rst` records it.

Release 2.0 (commit d008155) is release 1.1's function with the power
recovery of the specification's section Release 2.0 power plan: a clock
gate of its own at each of the seven single-port SRAMs, 57 clock gates on
registers that loaded without new data, and operand isolation in the
butterflies of FFT stages 1 to 4. `runs/release_2.0.rst` records it.

Release 2.0's RTL is frozen at commit 190c887: a later change to `rtl/`
needs a reason from a report, a review or a failing test. The bench in
`tb/`, the reference model and the macro models are release 1.1's, kept
byte-equal to the locked copies that the sign-off command's lock check
compares.

Release 1.1 (commit d6d4211) was release 1.0's routed database with ECO
1, which corrected the retire accounting of the segment intake
(`doc/design_review.rst`, row S9), signed off under a configuration of its
own. `rtl/` now holds the ECO's change directly, and the ECO's
configuration, stages and patches have left this checkout. `git checkout
d6d4211` and `make signoff` there rebuild release 1.0's database, apply
the ECO and sign off both configurations, as in run release-5. Its
sign-off ran against the lock of its own time, which held release 1.0's
RTL and not the bench, so a run of that commit against today's lock fails
the lock check. `runs/eco_1.rst` stays as the ECO's record.

The standard outline is fixed at a die of 184.248 × 132.840 um
(24,476 um²) and a core of 179.928 × 128.520 um, derived in the
specification from the synthesized area at release 1.0's RTL freeze (54%
starting utilization, 1.4:1). The compact outline takes release 2.0's
synthesized area at 60% starting utilization: a core of
170.100 × 121.500 um in a die of 174.420 × 125.820 um.

## Targets

The figures are release 3.0's, from runs rel31-s, rel31-c and rel31-f, a
whole sign-off of each configuration from a clean clone of 60621e4,
unless another run or check is named. The standard and compact targets
are release 2.2's, and the speed grade's are its own limits. Release 3.1
keeps the standard and compact blocks' databases, and runs rel32-s and
rel32-c read the same figures. Release 3.1's speed grade (ECO 2, run
rel32-e, own checks rel32-e-c) reads every figure of the speed grade
column again: setup +15.6 ps, hold +31.9, +20.2 and +11.3 ps, shift setup
+3,198 ps, 85.5 mW at sign-off, idle standard cells 6.5%, IR 2.43%,
96.5% of 8,850 flops gated, SLVT 9.5%, fanout 21, clock slew 27.0 ps,
skew 25.7 ps, insertion 210.0 to 235.7 ps, latency 807 cycles and 53,598
placed cells, the spares among them (seven now in use). `make
power-analysis` was not run on it.

| Target | Specification | Standard | Compact | Speed grade | Runs |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps (standard, compact), 813.8 ps (speed grade), slack ≥ 0 | +23.3 ps | +22.8 ps | +15.6 ps | rel31 |
| Hold at SS, TT and FF, both modes | slack ≥ 0 | +24.3, +18.4, +11.5 ps | +30.5, +20.0, +11.7 ps | +31.9, +20.2, +11.3 ps | rel31 |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,082 ps | +3,104 ps | +3,198 ps | rel31 |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | met at every corner | met at every corner | rel31 |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | 4,096 cycles | 4,096 cycles | bench `workload` |
| Latency, last replica sample to first cleaned sample, routed netlist | 900 cycles or less | 807 cycles | 807 cycles | 807 cycles | `make check-latency` |
| Full-load power at SS without the limits' 30 mW | 54.0 mW (standard, compact), 60.0 mW (speed grade) | 50.1 mW (22.2, 27.8) | 49.6 mW (21.8, 27.9) | 55.6 mW (24.8, 30.8) | `make power-analysis` |
| Full-load power at SS, sign-off | 84.0 mW (standard, compact), 90.0 mW (speed grade) | 80.0 mW | 79.5 mW | 85.5 mW | rel31 |
| Idle standard-cell power | 15% of full load | 6.6% | 5.9% | 6.5% | `make check-power` |
| Static IR drop | 3% per rail | 2.03% VDD, 2.26% VSS | 2.34% VDD, 1.99% VSS | 2.18% VDD, 2.43% VSS | rel31 |
| Flops behind clock gates | 90% or more | 96.5% of 8,850 | 96.5% of 8,844 | 96.5% of 8,850 | `make check-gating` |
| SLVT share | 35% of cells or less | 7.8% | 6.2% | 9.5% | `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 24 | 21 | 21 | `make check-fanout` |
| Clock slew at registers | 60 ps | 25.3 ps | 29.4 ps | 27.0 ps | rel31 |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 24.5 ps, 216 to 241 ps | 20.8 ps, 218 to 238 ps | 25.7 ps, 210 to 236 ps | `make check-clock-tree` |
| DRC, LVS | clean | clean | clean | clean | rel31 |
| Antennas | no violation | not checked, the kit has no antenna rules | not checked | not checked | rel31 |
| Size | about 50,000 placed cells (estimate) | 45,131 synthesized, 52,721 placed | 45,131 synthesized, 52,521 placed | 45,131 synthesized, 53,598 placed | rel31 |
| Die area | 24,476 um² (standard, speed grade), 21,946 um² (compact) | 24,476 um² | 21,946 um² | 24,476 um² | `make check-floorplan` |
| Scan chains | eight, shifted through | 8, shift passes | 8, shift passes | 8, shift passes | `make check-scan` |
| Spare cells | about 1 to 2% of placed cells, each kind within reach | 1,008 (1.9%), 20 um reach, farthest 18.4 um | 936 (1.8%), farthest 19.4 um | 1,008 (1.9%), farthest 18.4 um | `make check-floorplan` |
| Decaps before detailed routing | within the placement density | 12.0 pF at SS, rows 59.4% of 62% | 12.0 pF at SS, rows 69.5% of 71% | 12.0 pF at SS, rows 59.8% of 62% | decap stage |

All timing and power that involve an SRAM rest on the kit's typical-only
macro views (derated by 10% for timing), so those figures are estimates.
The margins stay thin: 23.3 ps of setup, 11.5 ps of hold and 4.7 mV of IR
drop in the standard block, 22.8 ps, 11.7 ps and 4.2 mV in the compact
one, and 15.6 ps, 11.3 ps and 3.6 mV in the speed grade.

Nothing is open against the targets, and `tb/pending` and
`signoff/pending` hold no row. Known weaknesses:

* Release 3.1's four sign-offs ran as the steps of `make signoff`, not as
  one command: the three configurations in a clean clone of f1628c1 and
  the ECO in a clean clone of 49dc845, whose commits between change only
  the ECO's bench and configuration (`runs/eco_2.rst`). The first clone's
  own ECO step failed (`1 passed, 2 failed`): its configuration set the
  power check's workload twice, and its own checks emptied the copy's RTL
  list; 49dc845 and a9161a2 fix them. No single `make signoff` has run at
  a commit with both fixes.
* The ECO's endpoint figures before and after the change are the layout
  tool's timer on the flow's extraction, which reads the whole speed grade
  at −1.8 ps where the sign-off reads +15.6 ps; the sign-off checks the
  ECO at SS, TT and FF without figures per changed endpoint. The changed
  data pins keep at least +186 ps of setup and +57 ps of hold by that timer.
* The ECO's bench takes 37 to 40 s for its twelve runs beside other work
  (37.4 s in run rel32-e), close to the 40 s that the sign-off notes.
* Two of the five changed bits go through an `AO22` whose inputs of each
  pair are joined, which doubles the load on their nets; it costs
  `pause_limit[0]` 78 ps of its 264 ps of setup.
* A write posted through a core reset is checked to land after it, but a
  write can't reach the settings in the first cycle after a reset, since
  the register port takes the third edge at the earliest (design review
  row E7).

* The SRAM read assertions, which replace the macro models' unknown read
  data now that a gated macro sees no edge without an access, run in the
  RTL simulations only. The sign-off bars a bench from binding into the
  design, a rule on the ungated core clock fails the correct RTL because
  each SRAM and its consumer stall together on their unit clock, and the
  netlists keep no unit clock at the macros; the netlists are proven equal
  to the RTL instead. The locked bench never stalls the engine right after
  a framer or store read, so that case is not exercised (`doc/design_review.rst`,
  row S14).
* The bench's twelve runs should take under 40 s together. Alone with four
  jobs they took 33.5 s in release 2.0, because the simulator evaluates
  every gated clock as a clock of its own. Beside the flow they took
  39.1 s (run rel21-s), and with the two configurations' sign-offs side by
  side 44.1 s and 44.3 s (runs rel21-c and rel21-s-rel), which the
  sign-off notes without failing ("over 40 s makes gatesim and mutants
  slow"). `make signoff` therefore runs four jobs and the configurations
  one after the other. In runs rel22-s and rel22-c they took 25.1 s and
  23.9 s.
* Three mutants survive the bench (28 of 30 and 19 of 20 caught). Two hold
  a clock-gate enable and the received banks' enable open while idle.
  The bench can't see enables, and `make check-idle` catches both on the
  RTL's idle window. The third, the FFT's pass tag taken at every frame
  position, can't change any output, as `doc/design_review.rst` shows.
* Operand isolation saved 0.13 mW of the 0.22 mW planned, because the
  isolated operands still switch at each edge of the select bit.
* The model has no timer of its own. The bench tells it of each block
  timeout, and it takes a pause's end a few cycles before the RTL does.
* The bench runs only the committed 14-entry table, because a sign-off bench
  may not override parameters (`runs/entries.rst`).
* The block uses 2.26% of the 3% IR allowance from bumps placed straight on
  its M9 straps, so the chip's own grid has only 0.74% left, and 0.57%
  under the speed grade (2.43%) (`doc/integration.rst`). The analysis charges the SRAMs 57.9 mW, 27.9 mW
  more than the requirement's 3 mW each, so the drop is pessimistic.
* Glitch power is not counted, since every activity comes from a run
  without cell delays.
* Flat timing of the shift mode, against which `make views-check` judges
  the shift views, holds the clock gates' test enables low, because the
  timer passes no clock through a gate whose test enable is high.
* The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
  draws them.
* `make CONFIG=fast views-check` fails, on release 3.0's views and on
  release 3.1's (scan inputs' setup 5.0 ps at SS and 4.1 ps at FF apart, run rel32-e-h). The cause lies in the layout:
  `scan_in[2]` to `[4]` reach their input buffers, which stand at their
  chains' first flops, through 92 to 101 um of wire, which a Liberty pin
  gives as one capacitance. Their views read setup up to 5.0 ps
  pessimistic and hold up to 5.3 ps optimistic; the check judges each port
  group's worst port, which hid the hold side. Placing the buffers at the
  pins changes every configuration's placement, so it waits for a release
  that lays the blocks out again; the integration notes give a 6 ps hold
  margin for those ports (design review row V1, `runs/eco_2.rst`).
* No chip top has placed or routed the LEF abstract of any configuration.
* The compact block's supply was analysed only with its bumps at the
  listed points, centred on its die. A copy that the chip places at
  another phase of its 40 um bump grid must be analysed again
  (`doc/integration.rst`). The compact block uses 2.34% of the 3% on VDD,
  which leaves the chip 0.66%.
* The sign-off's power and IR checks can't read a placed database, since
  their extraction takes only routed nets, so the compact grid was judged
  before routing by `make grid-drop`, which counts the SRAMs' Liberty power
  only and is compared with the same reading of a routed database.
* The compact block's received column lies between the FFT and the replica
  banks, so its wire length is 2% above the standard block's. Its
  tightest global-route area (109% of what detailed routing can fill, 0.1%
  of the die above 100%, run rel22-c) sits at the delay table's pin edge.
  Detailed routing ended clean.
* The spare flops hang ungated on the root of `clk`, and the tree builder
  gave them about 60 leaf buffers of their own. That branch rose from
  0.30 to 0.68 mW in the standard block (runs power-3 and power-5),
  against 0.05 mW estimated for their clock pins alone, and it runs in the
  idle window too: idle standard-cell power rose from 4.7% to 6.6% of full
  load (5.9% compact). Gating them with their clusters' clock gates would
  save most of it, at the cost of putting the spare gates on the tree.
* A spare flop is the standard tree's earliest register (216.2 ps), which
  sets its skew of 24.5 ps against 30 ps.
* No check measures dynamic drop, so what the 12 pF of decaps do is not
  measured, and the static IR figures are unchanged by them. Their
  capacitance counts the cells' transistors only, from the kit's cell
  netlists in the circuit simulator, and they are in no power figure,
  since the kit has no Liberty view of them (about 0.07 uW of leakage).
* In the compact block 85 of the 932 clock drivers and 11 of the 52
  decaps planned at the SRAM clock pins found no free gap in reach, and
  its rows end 69.5% full with the decaps, under the 71% limit.
* The metal-only procedure has run once, for ECO 2 on the speed grade,
  with spares 1.6 to 10.9 um from their registers on paths with over
  180 ps of setup. No fix on a tight path has gone through a spare.
* Replica bank A's worst input path in the compact block keeps 145.1 ps
  of setup slack (282.3 ps standard, runs power-6 and power-5). An AND2 in
  the channel drives 108 um of wire to the tracker's logic west of the
  received column, with bank A's address and write enable behind two
  INVx1 that placement repair added (`runs/release_2.2.rst`).
* The speed grade's sign-off of release 3.0's database (run rel32-f) runs
  the bench that is held equal to its locked copy at the design's period
  of 904 ps; only its power run clocks the core at 813.8 ps. On that
  bench at 813.8 ps the latency run hangs after its latency figure, since
  its table loading is timed on `cfg_clk` and its second phase then waits
  for a window whose samples it never queues. The ECO's sign-off runs the
  ECO's patched bench, which queues them, at 813.8 ps, and all its runs
  pass.
* Release 3.0's record gave 11 of 12 runs passing at 813.8 ps; its
  bench-run check read 4 of 12 failing, the FFT pass-tag assertion's
  four-state lines among them. Release 3.1 compares the tag with case
  equality, after showing that only the assertion read the unknown
  fields, and synthesis gives release 3.0's netlist byte for byte.
* The router's own timer reads some multiplier paths of the speed grade
  up to 17.8 ps worse with `scan_en` held low than the sign-off does, and
  about 4 ps worse with it free, which is how the repair stages judge
  setup. The cause was not traced. A change to repair under the held case
  gained nothing at the sign-off and was taken back (`runs/release_3.0.rst`).
* The speed grade keeps 15.6 ps of setup, so fewer of its paths have room
  for a metal-only fix through an RVT spare, which adds about 6 ps at
  20 um.
* Release 2.2's record gave the standard DEF sum of its failed first run,
  taken before the spare tie nets were renamed; every build of its commit
  gives the sum that release 3.0 recorded (`runs/eco_2.rst`, section
  Reproducibility).
* The per-side row fill in the floorplan check and the compact plan's
  figures count rows less taps. The global placer also keeps the soft
  halos free, so its own fill on the compact block's west side is higher
  (67% at placement).


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; the idle enable check and every own check on its bad input, spare cluster cases among them; the supply sources against the outline files; the decap table against a fresh simulation; for the compact block the flow through placement, its floorplan check, the equivalence of its placed netlist, its early sign-off and the floorplan and layout checks on their bad inputs; for the speed grade the flow through placement, the equivalence of its placed netlist and its early sign-off; and ECO 2's patches applied to a copy, with the lock, design and bench checks of the ECO's bench, F1's case among its runs. |
| `make CONFIG=compact <target>`, `make CONFIG=fast <target>` | Any target below for the compact block or the speed grade, which lay out the netlist that their outline file names (the standard build's) into `build/flow_compact` or `build/flow_fast` from `flow/outlines/compact.toml` or `flow/outlines/fast.toml`, at the core period that the outline gives, and sign off with `signoff/replica_subtractor_compact.toml` or `signoff/replica_subtractor_fast.toml`. `CONFIG=standard` is the default. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views`, `picture`, `final-picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Builds the three configurations to GDS and, one after the other, runs each one's sign-off and then the project's own checks on its routed database (`make checks`), then does the same for ECO 2 (`make CONFIG=fast eco-signoff`). `make signoff-config` does one configuration. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make CONFIG=fast eco-copy`, `eco-synth`, `eco-final`, `eco-masks`, `eco-signoff`, `eco-checks`, `eco-handoff`, `eco-lef-check`, `eco-views-check` | ECO 2 on the speed grade: the patches of `eco/` applied to a copy of the RTL, bench and model in `build/eco/`, described by `eco/design.json`; the synthesis of the patched RTL; the check of the rebuilt speed grade against release 3.0's masks, the ECO stage and its GDS and endpoint timing; the GDS layers that differ from release 3.0's; the sign-off with `signoff/replica_subtractor_eco2.toml`; the own checks on the ECO's database; its hand-off into `build/handoff_eco2/` with the mask list and the spares it uses; its abstract against release 3.0's outline and pins; and its views check. |
| `make decap-cells`, `make check-decap-cells` | Simulates each of the kit's decap cells from its cell netlist and transistor models at TT and SS and writes their capacitance and leakage to `flow/decap_cells.toml`, or checks that the committed table matches. |
| `make supply-sources`, `make check-supply` | Writes each configuration's sign-off supply sources (`signoff/*.supply.toml`) from the bumps and straps of its outline file, or checks that the committed ones match. |
| `make grid-drop` | The static drop of a stage folder's grid (`build/flow/stage_4_cts` by default, `DROP_DB` names another) at the activity of `make power-analysis` on it, fed at the configuration's bump points. It counts the SRAMs' Liberty power only, so it judges an outline before routing against the same reading of a finished database. |
| `make handoff` | Writes into `build/handoff/`, from the finished database folder that `HANDOFF_FLOW` names (`build/flow` by default) and after its sign-off power runs and power check, the routed database, GDS, DEF, final netlist, LEF abstract, Liberty views of both modes at SS and FF, SPEF at both corners, standalone SDC for both modes at both corners, the power figures, the list of spare cells with the decaps' area (`spares.txt`) and a manifest with checksums (`doc/integration.rst`). |
| `make views-check` | Reads the LEF and the Liberty views of both modes back into a one-instance top and times its ports against the flat block at each corner (`runs/handoff_views.rst`). |
| `make checks`, `make check-cases` | The project's own checks on the routed design (with `make check-idle`, the idle enables of the RTL's workload run), and each of them on a deliberate bad input, which must fail. |
| `make report-timing REPORT_STAGE=4_cts` | The worst paths of one stage. |
| `make endpoint-slack REPORT_STAGE=4_1_tree` | The worst path to each endpoint of a stage below `ENDPOINT_SLACK_MAX` ps, by unit and class, with a slack histogram and each SRAM's worst read, write and clock gate enable paths. `4_1_tree` is the tree before its timing repair. |
| `make bench-period` | The bench's twelve runs on the RTL at the configuration's core period, judged run by run. It is not among the checks, because at 813.8 ps the latency run of the bench that is held equal to its locked copy fails for a reason of the bench's own; the ECO's bench passes it. |
| `make stage-power STAGE=4_cts` | Writes a stage's netlist, DEF and placement-estimated parasitics into `build/flow/stage_4_cts`, so that `make power-analysis POWER_DB=build/flow/stage_4_cts POWER_SIGNOFF=none` can judge a run before routing. |
| `make power-analysis` | Measures the full-load power of the finished database folder that `POWER_DB` names (`build/flow` by default) at SS, on the workload's full-load window: a gate-level workload run with a cycle monitor, then power by unit, macro, register group and clock branch, the macro accesses, the loads without new data, the switching on unused inputs and the timing at the SRAM pins, in `$(POWER_DB)/power/summary.txt` (`runs/power_analysis.rst`). `POWER_SIGNOFF` names a sign-off report to compare the totals with. |

Build output goes to `build/`, which is never committed. Make it a link to a
cache folder if you want results to outlive the checkout.

The repository needs the installed tools listed in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, OpenROAD,
Verilator and Python 3. Sign-off is the machine's `signoff` command, which
the project configures in `signoff/` and never wraps or copies: only its
`SIGNOFF PASS` counts as signed off. `tools/` holds every tool-specific call,
so the rest of the repository speaks of synthesis, the router and the
simulator.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, formats, schedule, budgets, floorplan, clocking, power grid and scan, the power plan of release 2.0, the compact derivative, spares and decaps, the speed grade and ECO 2 |
| `doc/interface.rst` | Ports, registers, the register-port handshake and the upstream contract |
| `doc/design_review.rst` | Faults found in the plan and the test or run that covers each |
| `doc/integration.rst` | Views, outline, pins, power, clocks and budgets for chip integration |
| `rtl/` | The RTL, one module a file (`rtl/files.f`) |
| `sim/macros/` | Simulation models of the six SRAM macro types |
| `model/` | The bit-exact reference model and the residual study |
| `tb/` | The self-checking top-level testbench |
| `eco/` | ECO 2's patches to the RTL, bench and model, and the ECO's design description |
| `tests/` | Unit benches, scan and four-state benches, and deliberate bad inputs for the own checks |
| `constraints/` | Constraints for the functional and scan-shift modes |
| `flow/` | The layout stages |
| `scripts/` | The project's own checks and the power analysis |
| `signoff/` | The sign-off configurations of the three configurations and of ECO 2, their shared parts, the generated supply sources and core periods, and the locked limits |
| `flow/outlines/` | The outline, macro placement, grid straps, supply bumps, placement density, core period and synthesis of each configuration |
| `runs/` | The table of runs and a record of each run that decided something |
