# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png) ![Compact layout](runs/layout_compact.png) ![Speed grade layout](runs/layout_fast.png)

The pictures show release 4.0's routed blocks without their wires, drawn
by `make final-picture`, with the spare cells in green and the decaps in
yellow over the fill: on the left the standard block (run rel4-s), with
the quarter-wave table in the north-west corner, the three FFT delays
along the north edge, the overlap RAM and the delay table on the south
edge, and the replica and received banks in two columns at the east; in
the middle the compact block (run rel4-c), whose received banks stand in
a column of their own between the FFT and the replica banks, with a
passage of rows under it; on the right the speed grade (run rel4-f), the
standard outline at 813.8 ps.

## Status

**Release 4.0, signed off, at commit dde47c9** (the tree of the release runs; later commits change only records and documents). Release 4.0 repairs four faults of the RTL and lays every configuration out again (`runs/release_4.0.rst`; design review rows A1 to A4):

* A core reset in the cycles after a register acknowledge no longer makes the core take the access again: it keeps the acknowledge until `cfg_req` falls, and the access levels hold until the core has seen the request fall (interface, sections Register port and Where requests meet).
* A retired entry's later segments are no longer used as the next packet's: a retire frees the entry and adds the segments that its packet still owes to the entry's drain count, and those segments are dropped as unknown (specification, section Replica table and block closing; interface, Upstream rules 1 and 4).
* A descriptor taken while the engine is idle now reaches its entry, since the table's clock runs until the load is done.
* `BLOCK_TIMEOUTS` counts both blocks when two time out in one cycle.

The speed grade's reset values of `BLOCK_TIMEOUT` and `PAUSE_LIMIT` (10,240 and 71), which release 3.1 set by ECO 2, now come from its own RTL list (`rtl/files_fast.f`), its own synthesis at the standard period and its own design description (`design_fast.json`). ECO 2's stage, patches, configuration and make targets (`eco/eco.mk`) stay in the tree, outside the build and CI; they run at commit cdd6944. The interface also says what a pause gap counts and gives the shortest ending gaps below 2 cycles, the later of the two acknowledge rules after a core reset, and the wait after a request dropped early. A reviewer's findings on the repairs' first version are rows B1 to B9 of the design review; after B2 the replica table's repair was redone before the release's layout runs.

* Sign-off by `make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a clean clone of 785d900, one command for the three configurations (runs rel4-s, rel4-c and rel4-f, 81 min):
  `SIGNOFF PASS replica_subtractor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  `SIGNOFF PASS replica_subtractor_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`,
  and the own checks after each, `2 passed, 0 failed` on each configuration.
* With `--release` on the same databases at dde47c9 (runs rel4-s-r, rel4-c-r and rel4-f-r):
  `SIGNOFF PASS replica_subtractor: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  `SIGNOFF PASS replica_subtractor_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  `SIGNOFF PASS replica_subtractor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels` (record 21 of 21 and faults 5 of 5 each).
* Each repair's test fails on the RTL before the repair, release 3.1's RTL for three of them and the tracker before its repair for the timeout count, and passes on release 4.0's (`runs/release_4.0.rst`).
* CI (`HOME= .ci/run`): `17 passed, 0 failed` on a clean clone of 35cb613, the last commit that changes a file CI runs, in 14 min 52 s on a quiet machine (run ci-r4b), and on 785d900 in 17 min 26 s beside the sign-off (run ci-r4); later commits change only this line.

Release 3.1 (commit cdd6944) was ECO 2, a metal-only change of release 3.0's speed grade that set these reset values (`runs/eco_2.rst`). Release 3.0 (commit 7963f0d) added the 1,228.8 MHz speed grade, `replica_subtractor_fast`, the standard block on the standard outline at a core period of 813.8 ps, for chips whose core clock runs at 40 times the sample rate (specification, section Speed grade; `runs/release_3.0.rst`).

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

Release 1.1 (commit d6d4211) was release 1.0's routed database with ECO
1, which corrected the retire accounting of the segment intake
(`doc/design_review.rst`, row S9). `git checkout d6d4211` and `make
signoff` there rebuild release 1.0's database, apply the ECO and sign off
both configurations, as in run release-5. `runs/eco_1.rst` stays as the
ECO's record.

The standard outline is fixed at a die of 184.248 × 132.840 um
(24,476 um²) and a core of 179.928 × 128.520 um, derived in the
specification from the synthesized area at release 1.0's RTL freeze (54%
starting utilization, 1.4:1). The compact outline takes release 2.0's
synthesized area at 60% starting utilization: a core of
170.100 × 121.500 um in a die of 174.420 × 125.820 um.

## Targets

The figures are release 4.0's, from runs rel4-s, rel4-c and rel4-f, the
whole sign-off of each configuration by one `make signoff` in a clean
clone of 785d900, and from the own checks and `make power-analysis` on
the same databases, unless another run or check is named.

| Target | Specification | Standard | Compact | Speed grade | Runs |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps (standard, compact), 813.8 ps (speed grade), slack ≥ 0 | +19.7 ps | +29.2 ps | +18.9 ps | rel4 |
| Hold at SS, TT and FF, both modes | slack ≥ 0 | +25.7, +18.8, +10.4 ps | +32.4, +20.5, +12.0 ps | +24.9, +17.9, +11.2 ps | rel4 |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,135 ps | +3,168 ps | +3,179 ps | rel4 |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | met at every corner | met at every corner | rel4 |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | 4,096 cycles | 4,096 cycles | bench `workload` |
| Latency, last replica sample to first cleaned sample, routed netlist | 900 cycles or less | 807 cycles | 807 cycles | 807 cycles | `make check-latency` |
| Full-load power at SS without the limits' 30 mW | 54.0 mW (standard, compact), 60.0 mW (speed grade) | 49.7 mW (21.8, 27.9) | 49.6 mW (21.7, 27.9) | 55.7 mW (24.8, 30.8) | `make power-analysis` |
| Full-load power at SS, sign-off | 84.0 mW (standard, compact), 90.0 mW (speed grade) | 79.6 mW | 79.4 mW | 85.5 mW | rel4 |
| Idle standard-cell power | 15% of full load | 6.5% | 6.3% | 6.8% | `make check-power` |
| Static IR drop | 3% per rail | 2.04% VDD, 2.27% VSS | 2.34% VDD, 2.00% VSS | 2.19% VDD, 2.44% VSS | rel4 |
| Flops behind clock gates | 90% or more | 96.5% of 9,014 | 96.6% of 9,008 | 96.5% of 9,014 | `make check-gating` |
| SLVT share | 35% of cells or less | 6.3% | 7.7% | 9.9% | `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 31 | 32 | 27 | `make check-fanout` |
| Clock slew at registers | 60 ps | 23.9 ps | 29.1 ps | 30.6 ps | rel4 |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 25.9 ps, 225 to 251 ps | 19.2 ps, 213 to 232 ps | 27.5 ps, 214 to 241 ps | `make check-clock-tree` |
| DRC, LVS | clean | clean | clean | clean | rel4 |
| Antennas | no violation | not checked, the kit has no antenna rules | not checked | not checked | rel4 |
| Size | about 50,000 placed cells (estimate) | 45,638 synthesized, 53,939 placed | 45,638 synthesized, 53,258 placed | 45,667 synthesized, 53,708 placed | rel4 |
| Die area | 24,476 um² (standard, speed grade), 21,946 um² (compact) | 24,476 um² | 21,946 um² | 24,476 um² | `make check-floorplan` |
| Scan chains | eight, shifted through | 8, shift passes | 8, shift passes | 8, shift passes | `make check-scan` |
| Spare cells | about 1 to 2% of placed cells, each kind within reach | 1,008 (1.9%), 20 um reach | 936 (1.8%) | 1,008 (1.9%) | `make check-floorplan` |
| Decaps before detailed routing | within the placement density | 12.0 pF at SS | 12.0 pF at SS | 12.0 pF at SS | decap stage |

All timing and power that involve an SRAM rest on the kit's typical-only
macro views (derated by 10% for timing), so those figures are estimates.
The margins stay thin: 19.7 ps of setup, 10.4 ps of hold and 4.6 mV of IR
drop in the standard block, 29.2 ps, 12.0 ps and 4.2 mV in the compact
one, and 18.9 ps, 11.2 ps and 3.5 mV in the speed grade.

Nothing is open against the targets, and `tb/pending` and
`signoff/pending` hold no row. Known weaknesses:

* A retired packet whose remaining segments never come breaks upstream
  rule 4. Its entry then drops as many of the next segments sent for it,
  so the next packet on the entry loses them and takes its later segments
  one or more blocks early; that packet ends short and is retired owing
  as many, so the loss passes on to each later packet on the entry until
  as many extra segments come for it or the core is reset. No entry is
  held busy and nothing hangs (interface, section Where requests meet).
  A segment of another entry for a later block would prove that no more
  of the old segments can come; the block does not use that to end the
  loss.
* No bench run retires an entry in the same cycle as its advance or a
  drop of its segment, or while its drain count is not zero; those terms
  of the count are checked only by reading and by the model.
* A descriptor taken after the RX grants of all its blocks (rule 2
  broken) stays valid until block numbers wrap, about 17 ms, and holds
  the descriptors behind it (design review row B4). Release 4.0 leaves
  this as release 1.0 made it.
* The wait of three `cfg_clk` edges after a request dropped early was
  derived from the RTL and checked by a scratch sweep of 400 drops that
  is not part of the bench; no bench run drops a table write that waits
  for its table (row B1). The shortest ending gaps of the interface's
  table were checked in a scratch harness of the segment intake alone.
* The bench's twelve runs took 38.5, 36.0 and 32.5 s of simulation in the sign-offs
  of runs rel4-s, rel4-c and rel4-f, against the 40 s that the sign-off
  notes beside other work; release 4.0's cases added about 6 us of
  simulated time to the core_reset run and 35 us to the span run.
* `make views-check` fails on the standard block: `out_tready` reads
  2.3 ps less setup slack in the views than flat (2.4 ps in the shift
  mode), against a tolerance of 2 ps, on the pessimistic side; the cause
  is not traced. Its input buffer stands about 22 um from the pin, across received bank B, and the view gives that wire as one pin capacitance. `make CONFIG=fast views-check` fails too: the scan inputs' hold at SS reads 2.3 ps more optimistic in the views than flat, because their buffers stand at their chains' first flops, up to about 115 um from the pins (design review row V1); the integration notes give a 6 ps hold margin for those ports. The compact block's views pass.
* The register fanout is 31 of 32 loads in the standard block and 32 in
  the compact block, at `ramp.data_pipe[3][28]`.
* The SRAM read assertions, which replace the macro models' unknown read
  data now that a gated macro sees no edge without an access, run in the
  RTL simulations only. The netlists are proven equal to the RTL instead,
  and the bench never stalls the engine right after a framer or store
  read (`doc/design_review.rst`, row S14).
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
* The block uses 2.27% of the 3% IR allowance from bumps placed straight
  on its M9 straps, so the chip's own grid has only 0.73% left
  (`doc/integration.rst`). The analysis charges the SRAMs 57.9 mW, 27.9 mW
  more than the requirement's 3 mW each, so the drop is pessimistic.
* Glitch power is not counted, since every activity comes from a run
  without cell delays.
* Flat timing of the shift mode, against which `make views-check` judges
  the shift views, holds the clock gates' test enables low, because the
  timer passes no clock through a gate whose test enable is high.
* The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
  draws them.
* No chip top has placed or routed the LEF abstract of any configuration.
* The compact block's supply was analysed only with its bumps at the
  listed points, centred on its die. A copy that the chip places at
  another phase of its 40 um bump grid must be analysed again
  (`doc/integration.rst`).
* The sign-off's power and IR checks can't read a placed database, since
  their extraction takes only routed nets, so the compact grid was judged
  before routing by `make grid-drop`, which counts the SRAMs' Liberty power
  only and is compared with the same reading of a routed database.
* The spare flops hang ungated on the root of `clk`, and the tree builder
  gives them about 60 leaf buffers of their own, which run in the idle
  window too. Gating them with their clusters' clock gates would save
  most of that power, at the cost of putting the spare gates on the tree.
* No check measures dynamic drop, so what the 12 pF of decaps do is not
  measured, and the static IR figures are unchanged by them. Their
  capacitance counts the cells' transistors only, from the kit's cell
  netlists in the circuit simulator, and they are in no power figure,
  since the kit has no Liberty view of them (about 0.07 uW of leakage).
* Of the decaps planned beside SRAM clock pins and clock drivers, 78, 137
  and 36 found no free gap in reach (standard, compact, speed grade), and
  the compact block's rows end 70.9% full with the decaps, under its 71%
  limit (route logs of runs rel4-s, rel4-c and rel4-f).
* The metal-only procedure has run once, for ECO 2 on release 3.0's
  speed grade. No fix on a tight path has gone through a spare.
* The router's own timer reads some multiplier paths of the speed grade
  worse with `scan_en` held low than the sign-off does; the cause was not
  traced (`runs/release_3.0.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; the idle enable check and every own check on its bad input, spare cluster cases among them; the supply sources against the outline files; the decap table against a fresh simulation; for the compact block the flow through placement, its floorplan check, the equivalence of its placed netlist, its early sign-off and the floorplan and layout checks on their bad inputs; and for the speed grade its own synthesis, the flow through placement, the equivalence of its placed netlist and its early sign-off. |
| `make CONFIG=compact <target>`, `make CONFIG=fast <target>` | Any target below for the compact block or the speed grade, which lay out the netlist that their outline file names (the standard build's for the compact block, its own for the speed grade, from `rtl/files_fast.f`) into `build/flow_compact` or `build/flow_fast` from `flow/outlines/compact.toml` or `flow/outlines/fast.toml`, at the core period that the outline gives, and sign off with `signoff/replica_subtractor_compact.toml` or `signoff/replica_subtractor_fast.toml`. `CONFIG=standard` is the default. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views`, `picture`, `final-picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Builds the three configurations to GDS and, one after the other, runs each one's sign-off and then the project's own checks on its routed database (`make checks`). `make signoff-config` does one configuration. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `eco/eco.mk` | ECO 2's make targets (`eco-copy`, `eco-final`, `eco-signoff` and the rest), kept outside the build. They ran from the Makefile at commit cdd6944, where `git checkout cdd6944` and `make CONFIG=fast eco-signoff` rebuild release 3.1's speed grade; later RTL no longer builds release 3.0's database, which the ECO stage checks first. |
| `make decap-cells`, `make check-decap-cells` | Simulates each of the kit's decap cells from its cell netlist and transistor models at TT and SS and writes their capacitance and leakage to `flow/decap_cells.toml`, or checks that the committed table matches. |
| `make supply-sources`, `make check-supply` | Writes each configuration's sign-off supply sources (`signoff/*.supply.toml`) from the bumps and straps of its outline file, or checks that the committed ones match. |
| `make grid-drop` | The static drop of a stage folder's grid (`build/flow/stage_4_cts` by default, `DROP_DB` names another) at the activity of `make power-analysis` on it, fed at the configuration's bump points. It counts the SRAMs' Liberty power only, so it judges an outline before routing against the same reading of a finished database. |
| `make handoff` | Writes into `build/handoff/`, from the finished database folder that `HANDOFF_FLOW` names (`build/flow` by default) and after its sign-off power runs and power check, the routed database, GDS, DEF, final netlist, LEF abstract, Liberty views of both modes at SS and FF, SPEF at both corners, standalone SDC for both modes at both corners, the power figures, the list of spare cells with the decaps' area (`spares.txt`) and a manifest with checksums (`doc/integration.rst`). |
| `make views-check` | Reads the LEF and the Liberty views of both modes back into a one-instance top and times its ports against the flat block at each corner (`runs/handoff_views.rst`). |
| `make checks`, `make check-cases` | The project's own checks on the routed design (with `make check-idle`, the idle enables of the RTL's workload run), and each of them on a deliberate bad input, which must fail. |
| `make report-timing REPORT_STAGE=4_cts` | The worst paths of one stage. |
| `make endpoint-slack REPORT_STAGE=4_1_tree` | The worst path to each endpoint of a stage below `ENDPOINT_SLACK_MAX` ps, by unit and class, with a slack histogram and each SRAM's worst read, write and clock gate enable paths. `4_1_tree` is the tree before its timing repair. |
| `make bench-period` | The bench's twelve runs on the RTL at the configuration's core period, judged run by run, as the sign-off runs them. |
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
| `rtl/` | The RTL, one module a file (`rtl/files.f`; `rtl/files_fast.f` for the speed grade, which differs in the package of reset values) |
| `sim/macros/` | Simulation models of the six SRAM macro types |
| `model/` | The bit-exact reference model and the residual study |
| `tb/` | The self-checking top-level testbench |
| `eco/` | ECO 2's patches, design description and make targets, which run at commit cdd6944 |
| `tests/` | Unit benches, scan and four-state benches, and deliberate bad inputs for the own checks |
| `constraints/` | Constraints for the functional and scan-shift modes |
| `flow/` | The layout stages |
| `scripts/` | The project's own checks and the power analysis |
| `signoff/` | The sign-off configurations of the three configurations and of ECO 2 (which runs at cdd6944), their shared parts, the generated supply sources and core periods, and the locked limits |
| `flow/outlines/` | The outline, macro placement, grid straps, supply bumps, placement density, core period, RTL list, design description and synthesis of each configuration |
| `runs/` | The table of runs and a record of each run that decided something |
| `design.json`, `design_fast.json` | The design descriptions that the sign-off reads: the standard and compact blocks', and the speed grade's at 813.8 ps, whose bench defines `SPEED_GRADE` for its reset values, sample rate and period |
