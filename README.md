# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png)

The picture shows release 2.0's routed block without its wires, drawn by
`make final-picture` from the database of run rel2-b: the quarter-wave
table in the north-west corner, the three FFT delays along the north edge,
the overlap RAM and the delay table on the south edge, and the replica and
received banks in two columns at the east.

## Status

**Release 2.0, signed off, at commit d008155.** Release 2.0 is
release 1.1's function with the power recovery of the specification's
section Release 2.0 power plan: a clock gate of its own at each of the
seven single-port SRAMs, so that a macro sees a clock edge only when it is
read or written, 57 clock gates on registers that loaded without new
data, and operand isolation in the butterflies of FFT stages 1 to 4. The
block was laid out again from synthesis to GDS at release 1.1's outline,
pins and macro placement. Full-load power at SS fell from 96.3 mW to
79.2 mW by the sign-off command. Without the limits' fixed 3 mW for each
SRAM, `make power-analysis` measures 49.3 mW against the specification's
target of 54.0 mW (21.5 mW of standard cells against 24.0, and 27.8 mW of
SRAM views against 30.0). `runs/release_2.0.rst` has the runs, the report
lines, a before-and-after table and each measure's estimated and measured
saving.

A whole `make signoff` from a clean checkout of commit 190c887 (run
rel2-b) ended in `SIGNOFF PASS` and passed every own check, and the
sign-off command with `--release` then passed on the same build at the
release commit, with nothing pending. `make handoff` wrote release 2.0's
views from that build, and `make views-check` read them back
(`doc/integration.rst` says what changed at the views).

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

The outline is fixed at a die of 184.248 × 132.840 um (24,476 um²) and a
core of 179.928 × 128.520 um, derived in the specification from the
synthesized area at release 1.0's RTL freeze (54% starting utilization,
1.4:1).

## Targets

Release 2.0's figures are from run rel2-b (the whole `make signoff` from a
clean checkout) unless another run is named. Release 1.1's are from run
release-5 and, for the power analysis, run power-1.

| Target | Specification | Release 1.1 | Release 2.0 | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps, slack ≥ 0 | +27.7 ps | +20.7 ps | rel2-b |
| Hold at FF (and at SS, TT), both modes | slack ≥ 0 | +12.6 ps | +12.1 ps | rel2-b |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,094 ps | +3,176 ps | rel2-b |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | met at every corner | rel2-b |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | 4,096 cycles | rel2-b, bench `workload` |
| Latency, last replica sample to first cleaned sample | 900 cycles or less | 807 cycles | 807 cycles | rel2-b, bench `latency`, `make check-latency` |
| Full-load power at SS without the limits' 30 mW | 54.0 mW (cells 24.0, SRAM views 30.0) | 66.3 mW (26.3, 40.0) | 49.3 mW (21.5, 27.8) | power-3, `make power-analysis` |
| Full-load power at SS, sign-off | 84.0 mW (own goal) | 96.3 mW | 79.2 mW | rel2-b |
| Idle standard-cell power | 15% of full load | 3.6% | 4.7% (0.994 mW of 21.3 mW at SS) | rel2-b, `make check-power` |
| Static IR drop | 3% per rail | 2.27% VSS, 2.05% VDD | 2.26% VSS, 2.03% VDD | rel2-b |
| Flops behind clock gates | 90% or more | 97.4% of 8,750 | 97.4% of 8,766 | rel2-b, `make check-gating` |
| SLVT share | 35% of cells or less | 6.0% | 7.0% | rel2-b, `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 24 | 24 | rel2-b, `make check-fanout` |
| Clock slew at registers | 60 ps | 20.9 ps | 27.2 ps | rel2-b |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 15.0 ps, 231 to 246 ps | 20.5 ps, 222 to 243 ps | rel2-b, `make check-clock-tree` |
| DRC, LVS, antennas | clean | clean | clean | rel2-b |
| Size | about 50,000 placed cells (estimate) | 46,519 synthesized, 52,435 placed | 45,131 synthesized, 51,596 placed | rel2-b |
| Outline, pins, macros | fixed | 179.928 × 128.520 um core | unchanged | rel2-b, `make check-floorplan` |
| Scan chains | eight, shifted through | 8 | 8, shift passes | rel2-b, `make check-scan` |

All timing and power that involve an SRAM rest on the kit's typical-only
macro views (derated by 10% for timing), so those figures are estimates.
The margins stay thin: 20.7 ps of setup, 12.1 ps of hold and 4.7 mV of IR
drop.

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
* The bench's twelve runs take 33.5 s of the sign-off command's 40 s
  (30.1 s for release 1.1's RTL), because the simulator evaluates every
  gated clock as a clock of its own; with all twelve side by side on every
  core one trial read 39.7 s. `make signoff` runs the sign-off with four
  jobs for this reason.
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
* No chip top has placed or routed the LEF abstract.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; the idle enable check and every own check on its bad input. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final`, `views`, `picture`, `final-picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Builds the block to GDS, runs the sign-off and then the project's own checks on the routed database (`make checks`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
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
| `signoff/` | The sign-off configuration, its shared part and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |
