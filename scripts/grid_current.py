#!/usr/bin/env python3
"""Supply-grid currents on the final database against the kit's DC current limits, per cut and metal layer."""

import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from power_workloads import WORKLOADS

MACROS_PER_LANE = 4
LABELS = {"traffic": "traffic", "bist": "BIST"}

# Each tap is a square of the TopMetal1 strap width (PDN_TM1_WIDTH) round the sign-off's point
TAP_SIZE_UM = 10.0
VOLTS = 1.2
EM_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lef(path):
    """Database units, and the routing and cut layers in stack order with type, resistance (ohm a cut or
    a square) and DC current limit."""
    layers = {}
    name = None
    dbu = None
    for line in path.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            dbu = int(words[2])
        elif words[0] == "LAYER" and name is None and len(words) == 2:
            name = words[1]
            layers[name] = {"type": None, "ohms": None, "limit": None}
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and words[0] == "RESISTANCE":
            layers[name]["ohms"] = float(words[2] if words[1] == "RPERSQ" else words[1])
        elif name and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layers[name]["limit"] = float(words[2])
    return dbu, {name: layer for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def workload_power(name, path, odb_digest):
    """Total and macro power in mW from the power check of one workload's sign-off report."""
    if not Path(path).is_file():
        fail(f"{name}: no power report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{name}: power report {path} unreadable ({error})")
    if not isinstance(report, dict):
        fail(f"{name}: {path} is no sign-off report")
    databases = {input_path: digest for input_path, digest in (report.get("inputs") or {}).items()
                 if input_path.endswith(".odb")}
    if not databases:
        fail(f"{name}: {path} names no database among its inputs")
    if odb_digest not in databases.values():
        fail(f"{name}: {path} is of another database ({', '.join(databases)}, sha256 "
             f"{', '.join(digest[:12] for digest in databases.values())}, not {odb_digest[:12]})")

    power = (report.get("checks") or {}).get("power")
    if not isinstance(power, dict):
        fail(f"{name}: {path} has no power check")
    if power.get("status") != "pass":
        fail(f"{name}: the power check in {path} is {power.get('status', 'without a status')}, not pass")
    total = next((item.get("text", "") for item in power.get("items") or [] if item.get("name") == "total"), "")
    if f"on the run {WORKLOADS[name]['workload']}," not in total:
        fail(f"{name}: {path} is not of the run {WORKLOADS[name]['workload']} (total: '{total}')")
    figures = {}
    for figure in ("power_mw", "macro_power_mw"):
        entry = (power.get("figures") or {}).get(figure)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
            fail(f"{name}: no {figure} in the power check of {path}")
        figures[figure] = float(value)
    if figures["macro_power_mw"] >= figures["power_mw"]:
        fail(f"{name}: {path} gives {figures['macro_power_mw']:.2f} mW in the macros of {figures['power_mw']:.2f} mW")
    print(f"info  {LABELS[name]} {figures['power_mw']:.2f} mW, {figures['macro_power_mw']:.2f} mW of it in the SRAMs ({path})")
    return figures


def openroad(step, work, threads, extra, log):
    environment = dict(os.environ, GRID_STEP=step, GRID_WORK=str(work), **extra)
    with open(log, "w") as out:
        return subprocess.Popen(["openroad", "-no_init", "-threads", str(threads), "-exit",
                                 str(Path(__file__).with_suffix(".tcl"))],
                                stdout=out, stderr=subprocess.STDOUT, env=environment)


def spice_resistors(path):
    """Resistance of every resistor between two grid nodes, by node names."""
    resistors = {}
    with open(path) as spice:
        for line in spice:
            if line.startswith("R"):
                _, node0, node1, value = line.split()
                if node0.startswith("Node_") and node1.startswith("Node_"):
                    resistors[node0, node1] = float(value[2:])
    return resistors


def grid_shapes(path, bucket):
    """Grid rectangles of one net by layer and by square bucket of the die, in database units."""
    shapes = {}
    for line in path.read_text().splitlines():
        layer, *box = line.split("\t")
        x0, y0, x1, y1 = map(int, box)
        buckets = shapes.setdefault(layer, {})
        for column in range(x0 // bucket, x1 // bucket + 1):
            for row in range(y0 // bucket, y1 // bucket + 1):
                buckets.setdefault((column, row), []).append((x0, y0, x1, y1))
    return shapes


def grid_width(shapes, x, y, along_x, bucket):
    """Width of metal across the current at a point: the run of touching grid shapes on the line
    through the point, or None off the grid."""
    position, across = (x, y) if along_x else (y, x)
    low = high = across
    seen = set()
    found = False
    while True:
        grown = False
        for step in range(low // bucket, high // bucket + 1):
            cell = (position // bucket, step) if along_x else (step, position // bucket)
            for shape in shapes.get(cell, ()):
                if shape in seen:
                    continue
                x0, y0, x1, y1 = shape
                start, end, first, last = (x0, x1, y0, y1) if along_x else (y0, y1, x0, x1)
                if start <= position <= end and first <= high and last >= low:
                    seen.add(shape)
                    found = True
                    if first < low or last > high:
                        low, high = min(low, first), max(high, last)
                        grown = True
        if not grown:
            return high - low if found else None


def check_taps(config, sources, path):
    """Every tap of the configuration on a pin of its own net and layer in the database."""
    pins = {}
    for line in path.read_text().splitlines():
        net, layer, *box = line.split("\t")
        pins.setdefault((net, layer), []).append(tuple(map(float, box)))
    off = [f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points
           if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in pins.get((net, layer), ()))]
    if off:
        fail(f"{config} [power] has {len(off)} taps on no pin of their net in the database: {', '.join(off)}")


def run_openroad(args, work, common, sram_name, sram_lib, spef, layers, sources, workloads):
    """Instance power, the load, then both nets' solutions. Returns the load in mW."""
    # Instance power with a uniform activity
    for stale in ("power.tsv", "pins.tsv"):
        (work / stale).unlink(missing_ok=True)
    step = openroad("power", work, args.threads, dict(common, GRID_SRAM_LIB=str(sram_lib), GRID_SDC=args.sdc,
                                                       GRID_SPEF=str(spef), GRID_ACTIVITY=str(args.activity)),
                    work / "power.log")
    if step.wait() != 0 or not (work / "power.tsv").is_file() or not (work / "pins.tsv").is_file():
        fail(f"power step failed, see {work / 'power.log'}")
    logic_w = {}
    macro_w = {}
    for line in (work / "power.tsv").read_text().splitlines():
        name, cell, watts = line.split("\t")
        (macro_w if cell == sram_name else logic_w)[name] = float(watts)
    macros = len(macro_w)
    expected = MACROS_PER_LANE * args.lanes
    if macros != expected or not logic_w:
        fail(f"power step found {macros} SRAMs and {len(logic_w)} other cells, expected {expected} SRAMs "
             f"({MACROS_PER_LANE} a lane at {args.lanes} lanes)")
    check_taps(args.config, sources, work / "pins.tsv")

    # Logic at the margin times its power on the workload where it is higher, and every SRAM at the
    # margin times its share of the higher macro power, so each part of the grid carries at least
    # the margin times either workload
    logic_by_workload = {name: figures["power_mw"] - figures["macro_power_mw"] for name, figures in workloads.items()}
    logic_workload = max(logic_by_workload, key=logic_by_workload.get)
    macro_workload = max(workloads, key=lambda name: workloads[name]["macro_power_mw"])
    logic_mw = args.margin * logic_by_workload[logic_workload]
    sram_mw = args.margin * workloads[macro_workload]["macro_power_mw"] / macros
    logic_scale = logic_mw / (1e3 * sum(logic_w.values()))
    load = {name: watts * logic_scale * args.load_scale for name, watts in logic_w.items()}
    load.update({name: sram_mw * 1e-3 * args.load_scale for name in macro_w})
    total_mw = 1e3 * sum(load.values())
    print(f"info  logic {1e3 * sum(logic_w.values()):.2f} mW at activity {args.activity}, scaled by {logic_scale:.4f} "
          f"to {logic_mw:.2f} mW ({args.margin} x {logic_by_workload[logic_workload]:.2f} mW on {LABELS[logic_workload]})")
    print(f"info  SRAMs {1e3 * sum(macro_w.values()):.2f} mW at that activity, set to {macros} x {sram_mw:.3f} = "
          f"{macros * sram_mw:.2f} mW ({args.margin} x {workloads[macro_workload]['macro_power_mw']:.2f} mW "
          f"on {LABELS[macro_workload]})")
    print(f"info  load {total_mw:.2f} mW against "
          + " and ".join(f"{args.margin} x {figures['power_mw']:.2f} = {args.margin * figures['power_mw']:.2f} mW "
                         f"({LABELS[name]})" for name, figures in workloads.items())
          + (f", with every instance scaled by {args.load_scale}" if args.load_scale != 1.0 else ""))
    if args.load_scale == 1.0 and any(total_mw < args.margin * figures["power_mw"] for figures in workloads.values()):
        fail("load below the margin times a sign-off workload")
    with open(work / "load.tsv", "w") as out:
        out.writelines(f"{name}\t{watts:.6e}\n" for name, watts in load.items())
    with open(work / "layers.tsv", "w") as out:
        out.writelines(f"{name}\t{layer['ohms']}\n" for name, layer in layers.items() if layer["ohms"])

    # Both nets at once, each with half the threads
    steps = {}
    for net, points in sources.items():
        volts = VOLTS if net == "VDD" else 0.0
        (work / f"{net}.vsrc").write_text("".join(f"{x},{y},{TAP_SIZE_UM},{volts}\n" for _, x, y in points))
        for stale in (f"{net}.em.csv", f"{net}.sp", f"{net}.shapes.tsv"):
            (work / stale).unlink(missing_ok=True)
        steps[net] = openroad("solve", work, max(1, args.threads // 2),
                              dict(common, GRID_NET=net, GRID_VOLTS=str(VOLTS)), work / f"{net}.log")
    for net, process in steps.items():
        if process.wait() != 0:
            fail(f"{net}: solution failed, see {work / net}.log")
    return total_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/acr/lanes3/final.odb")
    parser.add_argument("--spef", help="parasitics for the power step, by default final_slow.spef beside the database")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--config", default="signoff/acr.toml", help="sign-off configuration with the [power] sources")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", 3)),
                        help="lanes of the database, four SRAMs each (default: $LANES, else 3)")
    parser.add_argument("--traffic-report", default="build/signoff/power_traffic/report.json",
                        help="sign-off report of the traffic workload's power check")
    parser.add_argument("--bist-report", default="build/signoff/power_bist/report.json",
                        help="sign-off report of the BIST workload's power check")
    parser.add_argument("--lef", help="technology LEF, by default the platform's")
    parser.add_argument("--work", default="build/grid_current")
    parser.add_argument("--threads", type=int, default=4, help="shared by the two nets' solutions")
    parser.add_argument("--activity", type=float, default=0.2, help="uniform switching activity of the power step")
    parser.add_argument("--margin", type=float, default=1.25, help="factor on the sign-off workloads")
    parser.add_argument("--load-scale", type=float, default=1.0, help="extra factor on every instance power (bad input)")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="factor on every limit (bad input)")
    parser.add_argument("--reuse", action="store_true", help="evaluate the solution already in --work, run nothing")
    args = parser.parse_args()

    # Inputs
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"))
    sram_name = os.environ.get("SRAM_NAME", "RM_IHPSG13_1P_512x32_c2_bm_bist")
    sram_lib = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram_name}_typ_1p20V_25C.lib"
    odb = Path(args.odb)
    spef = Path(args.spef) if args.spef else odb.with_name(odb.stem + "_slow.spef")
    lef = Path(args.lef) if args.lef else platform / "lef/sg13g2_tech.lef"
    inputs = [odb, spef, Path(args.sdc), Path(args.config), lef, sram_lib,
              platform / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if not args.reuse and not shutil.which("openroad"):
        missing.append("openroad")
    if missing:
        fail(f"missing input: {', '.join(missing)}")
    print(f"grid_current: {odb}, {spef.name}, {args.sdc}, {args.threads} threads")

    sources = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"] or any(len(points) != 6 for points in sources.values()):
        fail(f"{args.config} [power] does not give six taps for each of VDD and VSS")
    if any(layer != "TopMetal1" for points in sources.values() for layer, _, _ in points):
        fail(f"{args.config} [power] has a tap off TopMetal1")

    dbu, layers = read_lef(lef)
    if not dbu:
        fail(f"no DATABASE MICRONS in {lef}")
    stack = list(layers)
    cut_between = {}
    for index, name in enumerate(stack[1:-1], 1):
        if layers[name]["type"] == "CUT":
            cut_between[stack[index - 1], stack[index + 1]] = name
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    common = {"GRID_ODB": str(odb), "PLATFORM_DIR": str(platform)}

    if args.reuse:
        if not (work / "load.tsv").is_file():
            fail(f"no solution in {work} to evaluate")
        total_mw = 1e3 * sum(float(line.split("\t")[1]) for line in (work / "load.tsv").read_text().splitlines())
        print(f"info  solution already in {work}, load {total_mw:.2f} mW")
    else:
        odb_digest = file_digest(odb)
        workloads = {"traffic": workload_power("traffic", args.traffic_report, odb_digest),
                     "bist": workload_power("bist", args.bist_report, odb_digest)}
        total_mw = run_openroad(args, work, common, sram_name, sram_lib, spef, layers, sources, workloads)

    # Worst current per cut on each cut layer and per micron of width on each metal layer. A metal
    # resistor takes the width of the grid metal across it at its middle, since the solver's own
    # slices can hold pin shapes beside a strap. Resistors off the grid (SRAM pins) are left out.
    bucket = 10 * dbu
    worst = {}
    grid_layers = set()
    for net in sources:
        results = [work / f"{net}{suffix}" for suffix in (".log", ".em.csv", ".sp", ".shapes.tsv")]
        missing = [path.name for path in results if not path.is_file()]
        if missing:
            fail(f"{net}: no {', '.join(missing)} in {work}")
        log = (work / f"{net}.log").read_text()
        resistors_found = re.search(r"Number of resistors: (\d+)", log)
        power_found = re.search(r"Total power\s*: ([\d.eE+-]+) W", log)
        drop_found = re.search(r"Percentage drop\s*: ([\d.]+) %", log)
        loaded_found = re.search(r"grid_current: (\d+) of (\d+) instances loaded", log)
        if not (resistors_found and power_found and drop_found and loaded_found):
            fail(f"{net}: no EM or IR summary in {work / net}.log")
        if loaded_found.group(1) != loaded_found.group(2):
            fail(f"{net}: only {loaded_found.group(1)} of {loaded_found.group(2)} instance powers reached the database")
        solved_mw = 1e3 * float(power_found.group(1))
        if abs(solved_mw - total_mw) > 0.01 * total_mw:
            fail(f"{net}: the solver took {solved_mw:.2f} mW, not the {total_mw:.2f} mW of the load")

        shapes = grid_shapes(work / f"{net}.shapes.tsv", bucket)
        grid_layers |= set(shapes)
        resistors = spice_resistors(work / f"{net}.sp")
        rows = 0
        off_grid = 0
        with open(work / f"{net}.em.csv") as em:
            if em.readline().strip() != EM_HEADER:
                fail(f"{net}: {net}.em.csv does not start with the EM header")
            for line in em:
                fields = line.strip().split(",")
                if len(fields) != 7:
                    fail(f"{net}: unparsed EM line: {line.strip()}")
                layer0, layer1, current = fields[0], fields[3], float(fields[6])
                x0, y0, x1, y1 = (round(float(fields[index]) * dbu) for index in (1, 2, 4, 5))
                key = (f"Node_{layer0}_{x0}_{y0}", f"Node_{layer1}_{x1}_{y1}")
                ohms = resistors.get(key) or resistors.get(key[::-1])
                if ohms is None:
                    fail(f"{net}: no resistor in {net}.sp for EM line {line.strip()}")
                rows += 1
                if layer0 != layer1:
                    layer = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                    if layer is None:
                        fail(f"{net}: EM line across {layer0} and {layer1}, which no cut layer joins")
                    cuts = layers[layer]["ohms"] / ohms
                    if round(cuts) < 1 or abs(cuts - round(cuts)) > 0.01:
                        fail(f"{net}: {layer} resistor of {ohms} ohm is not a whole number of cuts ({cuts:.3f})")
                    cuts = round(cuts)
                    value = 1e3 * current / cuts
                    x, y = x0, y0
                    detail = f"{cuts} cut{'s' if cuts > 1 else ''}"
                else:
                    layer = layer0
                    x, y = (x0 + x1) // 2, (y0 + y1) // 2
                    width = grid_width(shapes.get(layer, {}), x, y, abs(x1 - x0) >= abs(y1 - y0), bucket)
                    if width is None:
                        off_grid += 1
                        continue
                    value = 1e3 * current / (width / dbu)
                    detail = f"{width / dbu:.2f} um wide"
                if layer not in worst or value > worst[layer][0]:
                    worst[layer] = (value, net, x / dbu, y / dbu, detail)
        if rows != int(resistors_found.group(1)):
            fail(f"{net}: {rows} EM lines against {resistors_found.group(1)} resistors in the log")
        print(f"info  {net}: {solved_mw:.1f} mW in the solution, worst drop {drop_found.group(1)}%, "
              f"{rows:,} resistors, {off_grid:,} of them on SRAM pins")

    # Verdict per layer
    failures = 0
    for name in stack:
        if name not in grid_layers:
            continue
        layer = layers[name]
        unit = "mA a cut" if layer["type"] == "CUT" else "mA/um"
        if layer["limit"] is None:
            print(f"FAIL  {name:9} no DCCURRENTDENSITY in {lef}")
            failures += 1
            continue
        if name not in worst:
            print(f"FAIL  {name:9} grid layer without a current in the EM results")
            failures += 1
            continue
        value, net, x, y, detail = worst[name]
        limit = layer["limit"] * args.limit_scale
        margin = limit / value if value > 0 else float("inf")
        verdict = "ok  " if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {name:9} {value:8.4f} {unit:8} limit {limit:6.3f}, margin {margin:6.2f} "
              f"({net} at {x:.2f} {y:.2f} um, {detail})")
    unused = [name for name in stack if name not in grid_layers and layers[name]["limit"] is not None]
    print(f"info  no grid shapes on {', '.join(unused)}")
    checked = len(grid_layers & set(stack))
    print(f"grid_current: {checked} layers, {failures} over the limit or unchecked")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
