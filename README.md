# replica_subtractor

`replica_subtractor` is the frequency-domain bulk replica subtractor of a
spread-ALOHA satellite gateway baseband. It takes the received samples of one
30.72 Msps carrier group, transforms each 256-sample window with one shared
256-point FFT, subtracts the delayed and rotated spectra of the packets that
the demodulators have already decoded, and returns the cleaned samples, so
that the next demodulator iteration sees only the residual. It is hardened
flat on ASAP7 at 1,105.92 MHz (904 ps) with ten SRAM macros.

![Layout](runs/layout.png)

The picture shows the routed block without its wires (run release-3): the quarter-wave table in
the north-west corner, the three FFT delays along the north edge, the overlap
RAM and the delay table on the south edge, and the replica and received banks
in two columns at the east.

## Status

**Signed off.** A whole run of `make signoff` from a clean checkout of
commit 87ff157 (run release-3) rebuilt the block from RTL to GDS and ended
in `SIGNOFF PASS`, and every one of the project's own checks passed after
it. `runs/signoff.rst` has the report lines and `runs/signoff.csv` the
recorded figures. No item is pending.

RTL freeze: the RTL is frozen at commit 7fb8916. The outline is fixed at a
die of 184.248 × 132.840 um (24,476 um²) and a core of 179.928 × 128.520 um,
sized from the synthesized area at 54% starting utilization and 1.4:1.
After the freeze an RTL change needs a reason from a report, a review or a
failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 27 ps uncertainty | 904 ps, slack ≥ 0 | +21.5 ps | release-3 |
| Hold at FF (and at SS, TT), both modes | slack ≥ 0 | +11.0 ps | release-3 |
| Scan shift at 200 MHz, setup | slack ≥ 0 | +3,178 ps | release-3 |
| Port budgets | 360 ps (`rx_`), 450 ps (`rep_`, `desc_`), 405 ps out, 4 ns (`cfg_`) | met at every corner | release-3 |
| Throughput | one block every 4,608 cycles or less | 4,096 cycles | bench `workload` |
| Latency, last replica sample to first cleaned sample | 900 cycles or less | 807 cycles, RTL and routed netlist | bench `latency`, `make check-latency` |
| Size | about 50,000 placed cells (estimate) | 46,340 standard cells synthesized, 51,429 placed and routed | release-3 |
| Outline | 1.4:1 at 54% starting utilization | 179.9 × 128.5 um core, 53.2% at the floorplan | release-3 |
| Static IR drop, 3 mW per SRAM | 3% per rail | 2.27% VSS, 2.05% VDD | release-3 |
| Idle standard-cell power | 15% of full load | 3.5% (0.92 mW of 26.3 mW at SS) | `make check-power`, release-3 |
| Flops behind clock gates | 90% or more | 97.4% of 8,750 | `make check-gating`, release-3 |
| SLVT share | 35% of cells or less | 7.7% | `make check-vt-mix`, release-3 |
| Register fanout, routed | 32 loads or less | 26 | `make check-fanout`, release-3 |
| Clock slew at registers, TT | 60 ps | 20.7 ps | release-3 |
| clk skew and insertion at registers, SS | 30 ps, 350 ps (plan) | 18.3 ps, 218 to 236 ps | `make check-clock-tree`, release-3 |
| Pins, layers, macro rules, scan chains | as the plan | all pass | `make check-floorplan` |

Full-load power at SS is 26.3 mW of standard cells, with the SRAMs at
3 mW each by the requirement. All timing and power that involve an SRAM rest
on the kit's typical-only macro views (derated by 10% for timing), so those
figures are estimates. The margins are thin: 21.5 ps of setup, 11.0 ps of
hold and 4.6 mV of IR drop (run release-3).

Known weaknesses:

* Four mutants survive the bench (28 of 30 and 18 of 20 caught). Three
  change no port behaviour: a clock-gate enable held open, the FFT's pass
  tag taken at every frame position, and a received bank enabled while
  idle. The fourth delays `cfg_ack` by one core cycle. The
  interface now states the `cfg_ack` latency, but no bench run checks it
  yet, so this mutant still needs a better test.
* The bench runs only the committed 14-entry table, because a sign-off bench
  may not override parameters. Other sizes were synthesized, not simulated
  (`runs/entries.rst`).
* The block uses 2.27% of the 3% IR allowance from bumps placed straight on
  its M9 straps, so the chip's own grid has only 0.73% (4.6 mV) left
  (`doc/integration.rst`).
* The DRC deck ran on 54 of the die's 266 windows, as the sign-off command
  draws them.
* Some rules of `doc/interface.rst` are stated but not checked by any bench
  run: the ready-after-valid handshake, one descriptor every 4 cycles, one
  cleaned sample every 2 cycles, the exact pause and timeout boundaries,
  the `cfg_ack` latency and the intake and skid depths.
* Two behaviours of the frozen RTL found by reading it are weak, though
  every block still closes: the block timeout compares its 16-bit timer for
  equality, so lowering `BLOCK_TIMEOUT` while a block is open delays its
  close by up to 65,536 cycles, and `RETIRED` counts a pause abort on an
  entry's last segment, where nothing is retired.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; the early sign-off of the placed design. |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views`, `picture` | One stage each. A stage restarts from the database of the one before and is redone only when its inputs' content changes. |
| `make signoff` | Rebuilds to GDS and runs the whole sign-off with the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). |
| `make handoff` | Collects GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the power figures in `build/handoff/` for chip integration (`doc/integration.rst`). |
| `make checks`, `make check-cases` | The project's own checks on the routed design, and each of them on a deliberate bad input, which must fail. |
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
