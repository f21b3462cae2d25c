# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png) ![Compact layout](runs/layout_compact.png)

The pictures show the routed blocks without their wires, drawn by
`make final-picture`: on the left the standard block of release 2.0 (run
rel2-b), with the quarter-wave table in the north-west corner, the three
FFT delays along the north edge, the overlap RAM and the delay table on
the south edge, and the replica and received banks in two columns at the
east; on the right the compact block (run compact-2), whose received
banks stand in a column of their own between the FFT and the replica
banks, with a passage of rows under it.

## Status

**Release 2.1, signed off, at commit cef27db.** Release 2.1 adds the
compact derivative, `replica_subtractor_compact`: release 2.0's netlist
laid out again at a fixed outline of 174.420 × 125.820 um (21,946 um²),
10.3% less die area than the standard block, at every target of release
2.0. Its outline, macro placement, grid straps, supply bumps and placement
density are set in `flow/outlines/compact.toml`, beside the standard
block's `flow/outlines/standard.toml`, and the layout scripts, the
floorplan check and the sign-off's supply sources read them from there
(specification, section Compact derivative). The standard block is
release 2.0's, and rebuilds byte for byte from the outline file. `make
signoff` builds and signs off both configurations, one after the other.
`runs/release_2.1.rst` has the runs, the report lines and a table of the
standard block against the compact one.

* Standard block, sign-off with `--release` on release 2.0's database
  (run rel21-s-rel): `SIGNOFF PASS replica_subtractor: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`.
* Compact block, whole sign-off and own checks (run rel21-c):
  `SIGNOFF PASS replica_subtractor_compact: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, record`, then with `--release` (run
  rel21-c-rel): `SIGNOFF PASS replica_subtractor_compact: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`.
* The compact block's rows are 55.4% full at placement and 58.3% at the
  end (47.4% and 50.1% for the standard block).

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

The standard block's figures are from run rel21-s (release 2.0's
database, signed off from the new configuration, the same figures as run
rel2-b) and the compact block's from run rel21-c, unless another run is
named.

| Target | Specification | Standard | Compact | Runs |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps, slack ≥ 0 | +20.7 ps | +19.9 ps | rel21-s, rel21-c |
| Hold at SS, TT and FF, both modes | slack ≥ 0 | +30.8, +19.8, +12.1 ps | +25.7, +17.4, +11.1 ps | rel21-s, rel21-c |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,176 ps | +3,150 ps | rel21-s, rel21-c |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | met at every corner | rel21-s, rel21-c |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | 4,096 cycles | bench `workload` |
| Latency, last replica sample to first cleaned sample, routed netlist | 900 cycles or less | 807 cycles | 807 cycles | `make check-latency` |
| Full-load power at SS without the limits' 30 mW | 54.0 mW (cells 24.0, SRAM views 30.0) | 49.3 mW (21.5, 27.8) | 49.5 mW (21.6, 27.9) | power-3, power-4 (`make power-analysis`) |
| Full-load power at SS, sign-off | 84.0 mW | 79.2 mW | 79.4 mW | rel21-s, rel21-c |
| Idle standard-cell power | 15% of full load | 4.7% | 4.6% | `make check-power` |
| Static IR drop | 3% per rail | 2.03% VDD, 2.26% VSS | 2.34% VDD, 1.99% VSS | rel21-s, rel21-c |
| Flops behind clock gates | 90% or more | 97.4% of 8,766 | 97.4% of 8,766 | `make check-gating` |
| SLVT share | 35% of cells or less | 7.0% | 7.4% | `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 24 | 21 | `make check-fanout` |
| Clock slew at registers | 60 ps | 27.2 ps | 28.6 ps | rel21-s, rel21-c |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 20.5 ps, 222 to 243 ps | 21.5 ps, 216 to 238 ps | `make check-clock-tree` |
| DRC, LVS, antennas | clean | clean | clean | rel21-s, rel21-c |
| Size | about 50,000 placed cells (estimate) | 45,131 synthesized, 51,596 placed | 45,131 synthesized, 51,297 placed | rel21-s, rel21-c |
| Die area | 24,476 um² (standard), 21,946 um² (compact) | 24,476 um² | 21,946 um² | `make check-floorplan` |
| Scan chains | eight, shifted through | 8, shift passes | 8, shift passes | `make check-scan` |

All timing and power that involve an SRAM rest on the kit's typical-only
macro views (derated by 10% for timing), so those figures are estimates.
The margins stay thin: 20.7 ps of setup, 12.1 ps of hold and 4.7 mV of IR
drop in the standard block, and 19.9 ps, 11.1 ps and 4.2 mV in the compact
one.

Nothing is open against the targets, and `tb/pending` and
`signoff/pending` hold no row. Known weaknesses:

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
  one after the other.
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
  its M9 straps, so the chip's own grid has only 0.74% left
  (`doc/integration.rst`). The analysis charges the SRAMs 57.9 mW, 27.9 mW
  more than the requirement's 3 mW each, so the drop is pessimistic.
* Glitch power is not counted, since every activity comes from a run
  without cell delays.
* Flat timing of the shift mode, against which `make views-check` judges
  the shift views, holds the clock gates' test enables low, because the
  timer passes no clock through a gate whose test enable is high.
* The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
  draws them.
* No chip top has placed or routed the LEF abstract of either block.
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
  banks, so its wire length is 2% above the standard block's, and its
  tightest global-route area (106% of what detailed routing can fill, 0.1%
  of the die above 100%) sits beside the column's band. Detailed routing
  ended clean.
* The per-side row fill in the floorplan check and the compact plan's
  figures count rows less taps. The global placer also keeps the soft
  halos free, so its own fill on the compact block's west side is higher
  (67% at placement).


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; the idle enable check and every own check on its bad input; the supply sources against the outline files; and for the compact block the flow through placement, its floorplan check, its early sign-off and the floorplan and layout checks on their bad inputs. |
| `make CONFIG=compact <target>` | Any target below for the compact block, which lays out the standard build's synthesized netlist into `build/flow_compact` from `flow/outlines/compact.toml` and signs off with `signoff/replica_subtractor_compact.toml`. `CONFIG=standard` is the default. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views`, `picture`, `final-picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Builds both configurations to GDS and, one after the other, runs each one's sign-off and then the project's own checks on its routed database (`make checks`). `make signoff-config` does one configuration. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make supply-sources`, `make check-supply` | Writes each configuration's sign-off supply sources (`signoff/*.supply.toml`) from the bumps and straps of its outline file, or checks that the committed ones match. |
| `make grid-drop` | The static drop of a stage folder's grid (`build/flow/stage_4_cts` by default, `DROP_DB` names another) at the activity of `make power-analysis` on it, fed at the configuration's bump points. It counts the SRAMs' Liberty power only, so it judges an outline before routing against the same reading of a finished database. |
| `make handoff` | Writes into `build/handoff/`, from the finished database folder that `HANDOFF_FLOW` names (`build/flow` by default) and after its sign-off power runs and power check, the routed database, GDS, DEF, final netlist, LEF abstract, Liberty views of both modes at SS and FF, SPEF at both corners, standalone SDC for both modes at both corners, the power figures and a manifest with checksums (`doc/integration.rst`). |
| `make views-check` | Reads the LEF and the Liberty views of both modes back into a one-instance top and times its ports against the flat block at each corner (`runs/handoff_views.rst`). |
| `make checks`, `make check-cases` | The project's own checks on the routed design (with `make check-idle`, the idle enables of the RTL's workload run), and each of them on a deliberate bad input, which must fail. |
| `make report-timing REPORT_STAGE=4_cts` | The worst paths of one stage. |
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
| `doc/plan.rst` | The specification: units, formats, schedule, budgets, floorplan, clocking, power grid and scan, and the power plan of release 2.0 |
| `doc/interface.rst` | Ports, registers, the register-port handshake and the upstream contract |
| `doc/design_review.rst` | Faults found in the plan and the test or run that covers each |
| `doc/integration.rst` | Views, outline, pins, power, clocks and budgets for chip integration |
| `rtl/` | The RTL, one module a file (`rtl/files.f`) |
| `sim/macros/` | Simulation models of the six SRAM macro types |
| `model/` | The bit-exact reference model and the residual study |
| `tb/` | The self-checking top-level testbench |
| `tests/` | Unit benches, scan and four-state benches, and deliberate bad inputs for the own checks |
| `constraints/` | Constraints for the functional and scan-shift modes |
| `flow/` | The layout stages |
| `scripts/` | The project's own checks and the power analysis |
| `signoff/` | The sign-off configurations of both blocks, their shared parts, the generated supply sources and the locked limits |
| `flow/outlines/` | The outline, macro placement, grid straps, supply bumps and placement density of each configuration |
| `runs/` | The table of runs and a record of each run that decided something |
