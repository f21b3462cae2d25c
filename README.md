# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png)

The picture shows the routed block without its wires (run release-1.0): the
quarter-wave table in the north-west corner, the three FFT delays along the
north edge, the overlap RAM and the delay table on the south edge, and the
replica and received banks in two columns at the east.

## Status

**Release 1.0, signed off.** A whole run of `make signoff` from a clean
checkout of commit 32e887d (run release-4) rebuilt the block from RTL to
GDS and ended in `SIGNOFF PASS`. The sign-off command with `--release`
then passed on the same build at commit 53aa648, with nothing pending, and
`make handoff` wrote the views from it. Run release-1.0 names that build
with its release bars, and every figure below comes from it. The project's
own checks passed on it, `make check-idle` only after the simulator's
activity call, dropped from `tools/` by mistake, was restored (3c5f91d).
`runs/release_4.rst` has the report lines, `runs/signoff.csv` the recorded
figures and `runs/handoff_views.rst` the read-back of the hand-off views.

The closure before this release fixed two RTL faults found by reading the
frozen RTL (a timeout and a pause limit that compared for equality, and a
`RETIRED` count of pause aborts that retire nothing), stated the port
rules of the interface exactly and checked all but one in every bench run, measured full-load and idle power on the
sign-off command's basis, and fixed the outline. What is still open is
listed under the targets.

The outline is fixed at a die of 184.248 × 132.840 um (24,476 um²) and a
core of 179.928 × 128.520 um, derived in the specification from the
synthesized area at RTL freeze (54% starting utilization, 1.4:1). The RTL
was frozen at commit 7fb8916 and changed after it only for the faults above
(commits fbf971d, 0dcda0c and c9ea0fd, each with the directed test that
failed before it) and for one assertion in the FFT. An RTL change needs a
reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps, slack ≥ 0 | +27.7 ps | release-1.0 |
| Hold at FF (and at SS, TT), both modes | slack ≥ 0 | +10.5 ps | release-1.0 |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,093 ps | release-1.0 |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | release-1.0 |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | release-1.0, bench `workload` |
| Latency, last replica sample to first cleaned sample | 900 cycles or less | 807 cycles, RTL and routed netlist | release-1.0, bench `latency`, `make check-latency` |
| Size | about 50,000 placed cells (estimate) | 46,539 standard cells synthesized, 52,385 placed and routed | release-1.0 |
| Outline | 1.4:1 at 54% starting utilization, fixed at RTL freeze | 179.928 × 128.520 um core, 24,476 um² die | release-1.0, `make check-floorplan` |
| Static IR drop | 3% per rail | 2.27% VSS, 2.05% VDD | release-1.0 |
| Idle standard-cell power | 15% of full load | 3.6% (0.95 mW of 26.2 mW at SS) | release-1.0, sign-off power on both windows, `make check-power` |
| Flops behind clock gates | 90% or more | 97.4% of 8,750 | release-1.0, `make check-gating` |
| SLVT share | 35% of cells or less | 5.9% | release-1.0, `make check-vt-mix` |
| Register fanout, routed | 32 loads or less | 24 | release-1.0, `make check-fanout` |
| Clock slew at registers, TT | 60 ps | 20.9 ps | release-1.0 |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 15.0 ps, 231 to 246 ps | release-1.0, `make check-clock-tree` |
| Pins, layers, macro rules, scan chains | as the plan | all pass | release-1.0, `make check-floorplan` |

Full-load power at SS is 96.3 mW by the sign-off command (run release-1.0):
26.2 mW of standard cells and 70.1 mW of SRAMs, which is 40.1 mW from the
kit's views plus the requirement's 3 mW for each SRAM, counted on top.
Idle, the block draws 32.2 mW, of which 0.95 mW is standard cells. All
timing and power that involve an SRAM rest on the kit's typical-only macro
views (derated by 10% for timing), so those figures are estimates. The
margins are thin: 27.7 ps of setup, 10.5 ps of hold and 4.6 mV of IR drop.

Hold is 0.5 ps below release-3's 11.0 ps. The worst hold path runs
between two registers of the second twiddle multiplier, which the route
stage repairs to 14 ps on global-route estimates and the extracted
parasitics read at 10.5 ps (`runs/release_4.rst`).

Known weaknesses:

* Three mutants survive the bench (28 of 30 and 19 of 20 caught). Two hold
  a clock-gate enable and the received banks' enable open while idle.
  The bench can't see enables, and `make check-idle` catches both on the
  RTL's idle window. The third, the FFT's pass tag taken at every frame
  position, can't change any output, as `doc/design_review.rst` shows,
  and `fft256` asserts the invariant it rests on.
* The limit of four waiting segments is stated in `doc/interface.rst` but
  exercised by no run, and the skid depth is checked only where a run
  reads STATUS in a long stall (banks and burst runs).
* If a block times out during a pause and that pause then ends its
  segment, the entry can be counted twice in `RETIRED`, where the model
  counts it once. This was found by reading and is not tested.
* The bench runs only the committed 14-entry table, because a sign-off bench
  may not override parameters. Other sizes were synthesized, not simulated
  (`runs/entries.rst`).
* The block uses 2.27% of the 3% IR allowance from bumps placed straight on
  its M9 straps, so the chip's own grid has only 0.73% (4.6 mV) left
  (`doc/integration.rst`). The analysis charges the SRAMs 70 mW, 40 mW
  more than the requirement's 3 mW each, so the drop is pessimistic.
* The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
  draws them.
* No chip top has placed or routed the LEF abstract.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; the idle enable check and every own check on its bad input. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views`, `picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off with the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). |
| `make handoff` | Writes into `build/handoff/`, from the finished database folder that `HANDOFF_FLOW` names (the ECO's `build/eco/flow` by default) and after its sign-off power runs and power check, the routed database, GDS, DEF, final netlist, LEF abstract, Liberty views of both modes at SS and FF, SPEF at both corners, standalone SDC for both modes at both corners, the power figures and a manifest with checksums (`doc/integration.rst`). |
| `make views-check` | Reads the LEF and the Liberty views of both modes back into a one-instance top and times its ports against the flat block at each corner (`runs/handoff_views.rst`). |
| `make checks`, `make check-cases` | The project's own checks on the routed design (with `make check-idle`, the idle enables of the RTL's workload run), and each of them on a deliberate bad input, which must fail. |
| `make report-timing REPORT_STAGE=4_cts` | The worst paths of one stage. |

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
| `doc/plan.rst` | The specification: units, formats, schedule, budgets, floorplan, clocking, power grid and scan |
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
| `scripts/` | The project's own checks |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
