#!/usr/bin/env python3
"""Decap cell capacitance and leakage"""

import argparse
import difflib
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time
import tomllib

FLAVOURS = ("R", "L", "SL")
SIZES = ("x1", "x2", "x2b", "x4", "x6", "x10")
CORNERS = (
    ("tt", "7nm_TT.pm", 0.70, 25),
    ("ss", "7nm_SS.pm", 0.63, 100),
)
FIN_PITCH = 27e-9
FREQUENCY = 1e8
BAND = (1e7, 1e9)
FLATNESS_LIMIT = 0.01

# The kit's cards were written for BSIM-CMG 107 and the compiled model is 111,
# so these four parameters are dropped on every load. Any other warning stops the run.
IGNORED_PARAMETERS = {"version", "coremod", "capmod", "nseg"}

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = REPOSITORY / "flow" / "decap_cells.toml"


def fail(reason):
    print(f"decap: error: {reason}", file=sys.stderr)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return pathlib.Path(value)


def spice_number(text):
    scales = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3}
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)([fpnumk]?)", text.lower())
    if not match:
        fail(f"cannot read the number {text!r}")
    return float(match.group(1)) * scales.get(match.group(2), 1.0)


def read_subcircuit(netlist, cell):
    lines = []
    inside = False
    for line in netlist.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT" and len(words) > 1 and words[1] == cell:
            inside = True
            ports = words[2:]
            continue
        if not inside:
            continue
        if words[0].upper() == ".ENDS":
            break
        if words[0].startswith("*"):
            continue
        if words[0].startswith("+") and lines:
            lines[-1] += " " + line.lstrip("+ ")
            continue
        lines.append(line.strip())
    else:
        fail(f"{cell} not found in {netlist}")

    if ports != ["VDD", "VSS"]:
        fail(f"{cell} has ports {ports}, expected VDD VSS")
    devices = []
    for line in lines:
        words = line.split()
        if not words[0].upper().startswith("M") or len(words) < 6:
            fail(f"{cell}: unexpected netlist line {line!r}")
        if not all("=" in word for word in words[6:]):
            fail(f"{cell}: unexpected netlist line {line!r}")
        parameters = dict(word.lower().split("=", 1) for word in words[6:])
        if "nfin" not in parameters or "l" not in parameters:
            fail(f"{cell}: {words[0]} has no nfin or l")
        fins = int(parameters["nfin"])
        if "w" in parameters and not math.isclose(spice_number(parameters["w"]), fins * FIN_PITCH, rel_tol=1e-6):
            fail(f"{cell}: {words[0]} has w={parameters['w']} for {fins} fins")
        devices.append({
            "name": words[0],
            "drain": words[1],
            "gate": words[2],
            "source": words[3],
            "bulk": words[4],
            "model": words[5],
            "length": parameters["l"],
            "fins": fins,
        })
    if not devices:
        fail(f"{cell} has no transistors")
    return devices


def read_sizes(lef):
    sizes = {}
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None
    return sizes


def read_model_names(models):
    return set(re.findall(r"^\.model\s+(\S+)\s+bsimcmg_va", models.read_text(), re.M | re.I))


def write_deck(cell, devices, models, supply, temperature):
    # Name the transistors with N so that ngspice hands them to the OSDI model,
    # and drop w, which BSIM-CMG takes from nfin instead
    lines = [
        f"* {cell} {supply:.2f} V {temperature} C",
        f".include {models}",
        f".temp {temperature}",
        f".subckt {cell} VDD VSS",
    ]
    for device in devices:
        lines.append(
            f"N{device['name']} {device['drain']} {device['gate']} {device['source']} {device['bulk']} "
            f"{device['model']} l={device['length']} nfin={device['fins']}"
        )
    # Put ground on the VDD rail and sense the current there with a zero-volt source
    # The model's 1 milliohm terminal resistors turn each terminal current into the
    # difference of two node voltages, so a current sensed at 0.7 V comes out in
    # steps of about 0.2 pA, close to the leakage of the smallest cell.
    gate_currents = " ".join(f"@n.xcell.n{device['name'].lower()}[igtot]" for device in devices)
    lines += [
        ".ends",
        f"Xcell vdd vss {cell}",
        "Vsense 0 vdd DC 0",
        f"Vsupply vss 0 DC {-supply:.2f} AC 1",
        ".control",
        "option numdgt=12",
        "op",
        "print all",
        f"print {gate_currents}",
        f"ac dec 10 {BAND[0]:g} {BAND[1]:g}",
        "set wr_singlescale",
        "wrdata ac.txt i(vsense)",
        ".endc",
        ".end",
    ]
    return "\n".join(lines) + "\n"


def check_log(cell, log):
    ignored = set()
    for line in log.splitlines():
        if re.search(r"error|abort|singular|not converge|timestep too small", line, re.I):
            fail(f"{cell}: ngspice reported: {line.strip()}")
        found = re.match(r"unrecognized parameter \((\w+)\) - ignored", line)
        if found:
            ignored.add(found.group(1))
        elif "warning" in line.lower() and not line.startswith("Warning: Model issue"):
            fail(f"{cell}: ngspice warned: {line.strip()}")
    if ignored - IGNORED_PARAMETERS:
        fail(f"{cell}: ngspice ignored model parameters {sorted(ignored - IGNORED_PARAMETERS)}")


def simulate(folder, cell, devices, models, supply, temperature):
    deck = folder / "deck.sp"
    table = folder / "ac.txt"
    table.unlink(missing_ok=True)
    deck.write_text(write_deck(cell, devices, models, supply, temperature))
    try:
        result = subprocess.run(
            ["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True, timeout=60
        )
    except (OSError, subprocess.TimeoutExpired) as problem:
        fail(f"{cell}: ngspice did not run: {problem}")
    log = result.stdout + result.stderr
    if result.returncode != 0:
        fail(f"{cell}: ngspice exited with {result.returncode}\n{log}")
    check_log(cell, log)

    # Read the operating point
    point = {}
    for line in log.splitlines():
        found = re.fullmatch(r"\s*(\S+) = ([-+0-9.e]+)\s*", line)
        if found:
            point[found.group(1)] = float(found.group(2))
    if "vsense#branch" not in point or "vss" not in point:
        fail(f"{cell}: no operating point in the ngspice output\n{log}")
    if not math.isclose(point["vss"], -supply, rel_tol=1e-9):
        fail(f"{cell}: supply reads {-point['vss']} V")

    # Check that both gates of the cross-coupled pair are on
    # With its internal nodes the other way round the pair would hold almost no charge.
    def voltage(net):
        if net == "VDD":
            return supply
        if net == "VSS":
            return 0.0
        key = f"xcell.{net.lower()}"
        if key not in point:
            fail(f"{cell}: no voltage for {net}")
        return point[key] + supply

    for device in devices:
        if device["gate"] in (device["drain"], device["source"]):
            continue
        gate = voltage(device["gate"])
        on = gate > 0.95 * supply if device["model"].startswith("nmos") else gate < 0.05 * supply
        if not on:
            fail(f"{cell}: {device['name']} gate {device['gate']} at {gate:.4f} V, so the pair is not biased on")

    # Check the sensed leakage against the gate currents
    # Every transistor has no drain-source bias, so gate tunnelling is the only
    # path from VDD to VSS and each gate current is drawn from VDD once.
    leakage = point["vsense#branch"]
    tunnelling = 0.0
    for device in devices:
        key = f"@n.xcell.n{device['name'].lower()}[igtot]"
        if key not in point:
            fail(f"{cell}: no gate current for {device['name']}")
        tunnelling += abs(point[key])
    if not math.isclose(leakage, tunnelling, rel_tol=0.01):
        fail(f"{cell}: leakage {leakage:.4e} A against {tunnelling:.4e} A of gate current")

    # Read the admittance over the band
    if not table.exists():
        fail(f"{cell}: ngspice wrote no AC table\n{log}")
    admittance = {}
    for line in table.read_text().splitlines():
        words = line.split()
        try:
            frequency, real, imaginary = (float(word) for word in words)
        except ValueError:
            fail(f"{cell}: cannot read AC line {line!r}")
        admittance[frequency] = -complex(real, imaginary)
    if len(admittance) != 21:
        fail(f"{cell}: {len(admittance)} AC points, expected 21")
    capacitance = {frequency: value.imag / (2 * math.pi * frequency) for frequency, value in admittance.items()}
    nearest = min(capacitance, key=lambda frequency: abs(math.log(frequency / FREQUENCY)))
    highest = max(admittance)
    if not math.isclose(nearest, FREQUENCY, rel_tol=1e-6) or not math.isclose(highest, BAND[1], rel_tol=1e-6):
        fail(f"{cell}: AC points do not include {FREQUENCY:g} and {BAND[1]:g} Hz")
    value = capacitance[nearest]
    spread = max(abs(c / value - 1) for c in capacitance.values())
    series = (1 / admittance[highest]).real
    return value, spread, series, leakage


def measure(kit, lef_folder):
    try:
        version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as problem:
        fail(f"ngspice did not run: {problem}")
    found = re.search(r"ngspice-(\S+)", version)
    if not found:
        fail("cannot read the ngspice version")
    simulator = f"ngspice-{found.group(1)}"
    osdi = kit / "models" / "osdi" / "bsimcmg.osdi"
    if not osdi.is_file():
        fail(f"no compiled model at {osdi}")
    model_files = {}
    for corner, name, supply, temperature in CORNERS:
        path = kit / "models" / "ngspice" / name
        if not path.is_file():
            fail(f"no models at {path}")
        model_files[corner] = (path, read_model_names(path))

    cells = []
    with tempfile.TemporaryDirectory(prefix="decap_") as scratch:
        folder = pathlib.Path(scratch)
        (folder / ".spiceinit").write_text(f"osdi {osdi}\n")
        for flavour in FLAVOURS:
            netlist = kit / "netlist" / f"asap7sc7p5t_28_{flavour}.cdl"
            lef = lef_folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
            for path in (netlist, lef):
                if not path.is_file():
                    fail(f"missing {path}")
            sizes = read_sizes(lef)
            for size in SIZES:
                cell = f"DECAP{size}_ASAP7_75t_{flavour}"
                devices = read_subcircuit(netlist, cell)
                if cell not in sizes:
                    fail(f"{cell} not in {lef}")
                width, height = sizes[cell]
                entry = {
                    "name": cell,
                    "flavour": flavour,
                    "fins": sum(device["fins"] for device in devices),
                    "width_um": width,
                    "height_um": height,
                    "area_um2": width * height,
                }
                for corner, name, supply, temperature in CORNERS:
                    models, names = model_files[corner]
                    for device in devices:
                        if device["model"] not in names:
                            fail(f"{cell}: model {device['model']} is not in {models}")
                    capacitance, spread, series, leakage = simulate(
                        folder, cell, devices, models, supply, temperature
                    )
                    print(
                        f"decap: {cell} {corner} {supply:.2f} V: C = {capacitance * 1e15:.4f} fF, "
                        f"leakage {leakage * 1e9:.6f} nA, series {series:.0f} ohm, "
                        f"C within {spread * 100:.3f}% from {BAND[0]:g} to {BAND[1]:g} Hz"
                    )
                    if spread > FLATNESS_LIMIT:
                        fail(f"{cell} {corner}: capacitance varies by {spread * 100:.2f}% over the band")
                    if capacitance <= 0 or leakage <= 0 or series <= 0:
                        fail(f"{cell} {corner}: capacitance, leakage or resistance is not positive")
                    entry[f"cap_ff_{corner}"] = capacitance * 1e15
                    entry[f"leakage_na_{corner}"] = leakage * 1e9
                    entry[f"series_ohm_{corner}"] = series
                    entry[f"cap_spread_pct_{corner}"] = spread * 100
                cells.append(entry)
    return simulator, cells


def format_table(simulator, cells):
    lines = [
        "# Generated by scripts/decap_capacitance.py. Do not edit by hand.",
        "# Regenerate with scripts/decap_capacitance.py, and compare with its --check option.",
        "# Capacitance is Im(Y) / (2 pi f) between VDD and VSS at 100 MHz, series resistance is",
        "# Re(1 / Y) at 1 GHz, and leakage is the DC current drawn from VDD. The figures cover the",
        "# transistors of the kit's cell netlists alone, without the wiring of the layout.",
        "",
        f'simulator = "{simulator}"',
        'netlists = "$PDK_ROOT/asap7/netlist/asap7sc7p5t_28_{R,L,SL}.cdl"',
        'layout = "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef"',
        f"frequency_hz = {FREQUENCY:.1e}",
        f"band_hz = [{BAND[0]:.1e}, {BAND[1]:.1e}]",
        "",
    ]
    for corner, name, supply, temperature in CORNERS:
        lines += [
            f"[corner.{corner}]",
            f'models = "$PDK_ROOT/asap7/models/ngspice/{name}"',
            f"supply_v = {supply:.2f}",
            f"temperature_c = {temperature}",
            "",
        ]
    for entry in cells:
        lines += [
            "[[cell]]",
            f'name = "{entry["name"]}"',
            f'flavour = "{entry["flavour"]}"',
            f"fins = {entry['fins']}",
            f"width_um = {entry['width_um']:.3f}",
            f"height_um = {entry['height_um']:.3f}",
            f"area_um2 = {entry['area_um2']:.5f}",
        ]
        for corner, *_ in CORNERS:
            capacitance = entry[f"cap_ff_{corner}"]
            leakage = entry[f"leakage_na_{corner}"]
            lines += [
                f"cap_ff_{corner} = {capacitance:.4f}",
                f"cap_ff_per_um2_{corner} = {capacitance / entry['area_um2']:.3f}",
                f"cap_spread_pct_{corner} = {entry[f'cap_spread_pct_{corner}']:.3f}",
                f"series_ohm_{corner} = {entry[f'series_ohm_{corner}']:.0f}",
                f"leakage_na_{corner} = {leakage:.6f}",
                f"leakage_pa_per_ff_{corner} = {leakage * 1e3 / capacitance:.3f}",
            ]
        lines.append("")
    text = "\n".join(lines)

    # Refuse a table whose rounding left a zero
    parsed = tomllib.loads(text)
    for entry in parsed["cell"]:
        for key, value in entry.items():
            if isinstance(value, (int, float)) and value <= 0:
                fail(f"{entry['name']}: {key} rounds to {value}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT, help="table to write")
    parser.add_argument("--check", type=pathlib.Path, metavar="FILE", help="compare FILE with a fresh table and write nothing")
    arguments = parser.parse_args()
    start = time.monotonic()

    kit = environment("PDK_ROOT") / "asap7"
    lef_folder = environment("FLOW_HOME") / "platforms" / "asap7" / "lef"
    simulator, cells = measure(kit, lef_folder)
    text = format_table(simulator, cells)
    print(f"decap: {len(cells)} cells at {len(CORNERS)} corners in {time.monotonic() - start:.1f} s")

    # Compare with the committed table
    if arguments.check:
        if not arguments.check.is_file():
            fail(f"no table at {arguments.check}")
        committed = arguments.check.read_text()
        if committed != text:
            difference = difflib.unified_diff(
                committed.splitlines(), text.splitlines(), str(arguments.check), "regenerated", lineterm=""
            )
            print("\n".join(list(difference)[:40]))
            fail(f"{arguments.check} differs from the regenerated table")
        print(f"decap: {arguments.check} matches")
        return

    arguments.output.write_text(text)
    print(f"decap: wrote {arguments.output}")


if __name__ == "__main__":
    main()
