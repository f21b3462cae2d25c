# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png)

The picture shows release 1.1's routed block without its wires, drawn by
the ECO's picture target of commit d6d4211 from the database of run
release-5: the quarter-wave
table in the north-west corner, the three FFT delays along the north edge,
the overlap RAM and the delay table on the south edge, and the replica and
received banks in two columns at the east.

## Status

**Release 1.1, signed off.** Release 1.1 is release 1.0 with ECO 1, which
corrects the retire accounting of the segment intake: when a block timed
out while a pause held a segment of one of its entries, release 1.0 retired
and counted that entry twice, and could free the entry of a new packet
(`doc/design_review.rst`, row S9). At commit d6d4211, the ECO's patches (the
RTL fix and the pause-run cases that release 1.0 fails) are applied by make
to a copy of the RTL and bench, and two scripted ECO stages then change
release 1.0's routed database: 42 cells
for the logic and 8 hold buffers on scan inputs added in the gaps next to
the cells they connect to, 22 cells on the late count paths moved to the
fastest threshold voltage in place, 95 nets rerouted, and no released cell
moved or removed.

Release 1.1 was signed off as release 1.0's routed database with two
scripted ECO stages, under its own configuration. Since then `rtl/` holds
release 1.1's function directly: the ECO's RTL change is merged into it,
and the bench in `tb/`, the reference model and the macro models are
release 1.1's, kept byte-equal to the locked copies that the sign-off
command's lock check compares. The ECO's configuration, stages and
patches have left this checkout, and `make signoff` now builds the block
from `rtl/` through every stage and signs off one configuration,
`signoff/replica_subtractor.toml`.

Release 1.1 stays buildable from its release commit: `git checkout d6d4211`
and `make signoff` there rebuild release 1.0's database, apply the ECO and
sign off both configurations, as in run release-5. Its sign-off ran against
the lock of its own time, which held release 1.0's RTL and not the bench;
today's lock holds the bench and no RTL, so a run of that commit against
today's lock fails the lock check. `runs/eco_1.rst` stays as the ECO's
record.

The reference model and the bench changed after release 1.1, at commit
f73a43f: the model now closes a block as the specification does, once
every entry of its set that is still valid has had its pass granted, and
the pause run has four more cases on that rule (`doc/design_review.rst`,
row S12). The RTL and the databases did not change. The function checks of
both configurations (bench on the RTL and on both netlists, coverage and
mutants) passed again with the corrected model and bench at that commit,
in runs fn-base and fn-eco1 (`runs/model_close.rst`).

Run power-1 measured where release 1.1's full-load power goes
(`runs/power_analysis.rst`): of the 66.3 mW that the design can change
(the 96.3 mW less the limits' fixed 3 mW for each SRAM), 17.2 mW serves no
function, 12.2 mW of it in SRAM clock edges without an access (an
estimate on the kit's typical-only views). The specification's section
Release 2.0 power plan derives from it a full-load target of 54 mW for
release 2.0 on the same basis, which no release has yet reached.

Release 1.0 (commit 53aa648, run release-1.0) is frozen, and its RTL is
compared with a locked copy in every sign-off run. The outline is fixed at
a die of 184.248 × 132.840 um (24,476 um²) and a core of 179.928 ×
128.520 um, derived in the specification from the synthesized area at RTL
freeze (54% starting utilization, 1.4:1).

## Targets

Measured figures are those of release 1.1, the ECO's database, in run
release-5 (the whole `make signoff` from a clean checkout) unless the run
is named otherwise. Release 1.0's figures, on the same run, are in
`runs/eco_1.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps, slack ≥ 0 | +27.7 ps (release 1.0: +27.7) | release-5 |
| Hold at FF (and at SS, TT), both modes | slack ≥ 0 | +12.6 ps (release 1.0: +10.5) | release-5 |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,094 ps | release-5 |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | release-5 |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | release-5, bench `workload` |
| Latency, last replica sample to first cleaned sample | 900 cycles or less | 807 cycles, patched RTL and ECO netlist | release-5, bench `latency`, `make check-latency` |
| Size | about 50,000 placed cells (estimate) | 46,519 standard cells synthesized from the patched RTL, 52,435 placed and routed | release-5 |
| Outline | 1.4:1 at 54% starting utilization, fixed at RTL freeze | 179.928 × 128.520 um core, 24,476 um² die | release-5 |
| Static IR drop | 3% per rail | 2.27% VSS, 2.05% VDD | release-5 |
| Idle standard-cell power | 15% of full load | 3.6% (0.955 mW of 26.2 mW at SS) | release-5, sign-off power on both windows, `make check-power` |
| Flops behind clock gates | 90% or more | 97.4% of 8,750 | release-5, `make check-gating` |
| SLVT share | 35% of cells or less | 6.0% (release 1.0: 5.9%, run release-4) | release-5, `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 24 | release-5, `make check-fanout` |
| Clock slew at registers, TT | 60 ps | 20.9 ps | release-5 |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 15.0 ps, 231 to 246 ps | release-5, `make check-clock-tree` |
| Pins, layers, macro rules, scan chains | as the plan | unchanged from release 1.0, scan shift through all eight chains of the ECO netlist | release-4, `make check-floorplan`; release-5, `make check-scan` |

Full-load power at SS is 96.3 mW by the sign-off command (run release-5):
26.2 mW of standard cells and 70.1 mW of SRAMs, which is 40.1 mW from the
kit's views plus the requirement's 3 mW for each SRAM, counted on top.
Idle, the block draws 32.2 mW, of which 0.96 mW is standard cells. The ECO
added 0.006 mW. All timing and power that
involve an SRAM rest on the kit's typical-only macro views (derated by 10%
for timing), so those figures are estimates. The margins are thin: 27.7 ps
of setup, 12.6 ps of hold and 4.6 mV of IR drop.

Known weaknesses:

* Three mutants survive the bench (28 of 30 and 19 of 20 caught on the
  patched RTL). Two hold a clock-gate enable and the received banks'
  enable open while idle. The bench can't see enables, and
  `make check-idle` catches both on the RTL's idle window. The third, the
  FFT's pass tag taken at every frame position, can't change any output,
  as `doc/design_review.rst` shows, and `fft256` asserts the invariant it
  rests on.
* The bench's twelve runs took 24.8 s (release 1.0's bench) and 29.1 s
  (the ECO's patched bench) of the sign-off command's 40 s in runs fn-base
  and fn-eco1, with other work on the machine. One earlier run under heavy
  load took 42 s.
* The model has no timer of its own. The bench tells it of each block
  timeout, and it takes a pause's end a few cycles before the RTL does, so
  a case near those boundaries must order its calls by hand.
* The bench runs only the committed 14-entry table, because a sign-off bench
  may not override parameters. Other sizes were synthesized, not simulated
  (`runs/entries.rst`).
* The block uses 2.27% of the 3% IR allowance from bumps placed straight on
  its M9 straps, so the chip's own grid has only 0.73% (4.6 mV) left
  (`doc/integration.rst`). The analysis charges the SRAMs 70 mW, 40 mW
  more than the requirement's 3 mW each, so the drop is pessimistic.
* Flat timing of the shift mode, against which `make views-check` judges
  the shift views, holds the clock gates' test enables low, because the
  timer passes no clock through a gate whose test enable is high. It was
  not compared with the sign-off command's own shift timing.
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
