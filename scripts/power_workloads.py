#!/usr/bin/env python3
"""Power and static drop of the full-load traffic and all-macro BIST workloads, one sign-off run each."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

WORKLOADS = {
    "traffic": {"workload": "test=workload", "mode": "func"},
    "bist": {"workload": "test=bist", "mode": "bist"},
}

# Windows in ns of each level's own bench at 8.4796 ns, over the sustained part of each run.
# Three lanes: every lane takes a sample each 11 cycles from 6.59 us to 286.34 us. The line delays
# are read only from 70.0 us (the frame of sample 679, with a = 681), so the window starts after
# that, at full-load access. The first BIST holds A_BIST_EN from 91.39 us to 134.84 us, and every
# macro makes one access a cycle from 91.41 us for the 5,120 operations of March C-.
# Four lanes: the bench programs more registers before the traffic, so its timeline runs about
# 2 us later. The macros are written from 8.63 us, every line delay is read from 72.50 us (lane 3's
# second one last) and the last reads fall between 288.37 us and 288.53 us. A_BIST_EN is high from
# 93.43 us to 136.89 us, with March C- accesses from 93.46 us to 136.87 us.
THREE_LANES = {"traffic": (72000, 286000), "bist": (91500, 134700)}
WINDOWS = {
    "acr": THREE_LANES,
    "acr_eco1": THREE_LANES,
    "acr4": {"traffic": (74000, 288000), "bist": (93500, 136800)},
}

# Planned accesses of each macro, per clock cycle. At full load a macro takes every other sample's
# write and one interpolation read per sample, so 0.5 and 1 in 11 cycles. March C- is 5 writes and
# 5 reads of every word.
ACCESSES = {
    "traffic": {"pins": ("A_CLK", "A_MEN", "A_WEN", "A_REN"), "writes": 0.5 / 11, "reads": 1 / 11},
    "bist": {"pins": ("A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"), "writes": 0.5, "reads": 0.5},
}

SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib"

TABLE_HEADER = re.compile(r"^\[\[?[A-Za-z_][\w.]*\]\]?\s*(#.*)?$")


def without_power_table(text):
    kept = []
    inside = False
    for line in text.splitlines():
        if TABLE_HEADER.match(line):
            inside = line.split("#")[0].strip() == "[power]"
        if not inside:
            kept.append(line)
    return "\n".join(kept).rstrip() + "\n"


def power_table(settings, sources):
    lines = ["[power]"]
    for key, value in settings.items():
        if isinstance(value, dict):
            lines += [f"{key}.{name} = {json.dumps(entry)}" for name, entry in value.items()]
        else:
            lines.append(f"{key} = {json.dumps(value)}")
    for net, points in sources.items():
        rows = [f'["{layer}", {x}, {y}]' for layer, x, y in points]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + "\n]")
    return "\n".join(lines) + "\n"


def clock_pin_energies(lib_text, clock):
    """(when, pJ per rising edge) of each internal_power group of one clock pin."""
    start = re.search(r"\bpin\s*\(\s*" + clock + r"\s*\)\s*\{", lib_text)
    if not start:
        sys.exit(f"no pin {clock} in the macro Liberty")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(lib_text)):
        depth += {"{": 1, "}": -1}.get(lib_text[end], 0)
        if depth == 0:
            break
    groups = []
    for group in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;'
                             r'\s*rise_power\s*\("scalar"\)\s*\{\s*values\s*\(([\d.eE+-]+)\)\s*;\s*\}'
                             r'\s*fall_power\s*\("scalar"\)\s*\{\s*values\s*\(([\d.eE+-]+)\)',
                             lib_text[start.end():end]):
        groups.append((group.group(1), float(group.group(2)) + float(group.group(3))))
    if not groups:
        sys.exit(f"no scalar internal_power with a when condition on {clock} in the macro Liberty")
    return groups


def when_holds(when, state):
    expression = re.sub(r"[A-Za-z_]\w*", lambda pin: str(state[pin.group(0)]), when)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return eval(expression, {"__builtins__": {}})


def access_power(lib_text, pins, writes, reads, period_ns):
    """Clock-pin power of one macro in mW, by access and as the power check weights it.

    The check weights each when-state by the product of the enables' own duties, as if they were
    independent. The comb raises the enable exactly with a write or a read, so at full-load
    traffic that product gives each access state about an eighth of its real share of cycles."""
    clock, enable, write, read = pins
    groups = clock_pin_energies(lib_text, clock)
    duty = {enable: writes + reads, write: writes, read: reads}
    joint = {(1, 1, 0): writes, (1, 0, 1): reads, (0, 0, 0): 1 - writes - reads}
    by_access = weighted = 0.0
    for levels in itertools.product((0, 1), repeat=3):
        state = dict(zip((enable, write, read), levels))
        energy = sum(pj for when, pj in groups if when_holds(when, state))
        independent = 1.0
        for pin, level in state.items():
            independent *= duty[pin] if level else 1 - duty[pin]
        by_access += joint.get(levels, 0.0) * energy
        weighted += independent * energy
    return by_access / period_ns, weighted / period_ns


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        for check in report.get("checks", {}).values():
            value = check.get("figures", {}).get(name, value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/acr.toml")
    parser.add_argument("--level", help="bench timeline of the windows, by default the configuration's name")
    parser.add_argument("--odb", help="another database for a trial run, in place of files.odb")
    parser.add_argument("--work", default="build/power_workloads", help="folder for the configuration copies")
    parser.add_argument("--out-prefix", default="build/signoff/power_")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--lib", help="macro Liberty in place of the kit's typical one")
    parser.add_argument("--tables-only", action="store_true", help="print the macro access power and each [power] table, and run nothing")
    args = parser.parse_args()

    config = Path(args.config)
    text = config.read_text()
    configuration = tomllib.loads(text)
    sources = configuration.get("power", {}).get("sources")
    if not sources:
        sys.exit(f"{config} has no [power] sources: give the six TopMetal1 taps of each rail")
    macros = [macro["name"] for macro in configuration.get("macro", [])]
    if len(macros) != 1:
        sys.exit(f"{config}: expected one [[macro]], found {len(macros)}")
    period_ns = json.loads(Path(configuration.get("design", "design.json")).read_text())["clocks"][0]["period_ns"]

    # Windows of the level
    level = args.level or configuration.get("name", config.stem)
    if level not in WINDOWS:
        sys.exit(f"{config}: no workload windows for level {level} (known: {', '.join(WINDOWS)})")
    windows = {name: dict(settings, from_ns=WINDOWS[level][name][0], to_ns=WINDOWS[level][name][1])
               for name, settings in WORKLOADS.items()}
    signed = configuration.get("power", {})
    for name, settings in windows.items():
        if signed.get("workload") == settings["workload"]:
            given = {key: signed.get(key) for key in settings}
            if given != settings:
                sys.exit(f"{config}: [power] gives {given}, but level {level} has {settings} for {name}")

    # Macro access power
    lib = Path(args.lib or Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / SRAM_LIB.format(name=macros[0]))
    lib_text = lib.read_text()
    if not re.search(r"\bcell\s*\(\s*\"?" + macros[0] + r"\"?\s*\)", lib_text):
        sys.exit(f"{lib} has no cell {macros[0]}")
    workloads = {}
    print(f"{macros[0]} at {period_ns} ns, {lib}")
    print(f"{'workload':10} {'writes':>7} {'reads':>7} {'by access mW':>13} {'as weighted mW':>15} {'macro_mw':>9}")
    for name, settings in windows.items():
        access = ACCESSES[name]
        by_access, weighted = access_power(lib_text, access["pins"], access["writes"], access["reads"], period_ns)
        added = round(by_access - weighted, 4)
        workloads[name] = dict(settings, macro_mw={macros[0]: added})
        print(f"{name:10} {access['writes']:7.4f} {access['reads']:7.4f} {by_access:13.4f} {weighted:15.4f} {added:9.4f}")
    print()
    if args.tables_only:
        for name, settings in workloads.items():
            print(f"# {name}")
            print(power_table(settings, sources))
        return
    base = without_power_table(text)
    if args.odb:
        base, found = re.subn(r'(?m)^odb\s*=.*$', f'odb = "{args.odb}"', base)
        if found != 1:
            sys.exit(f"{config}: no single odb line to replace")

    results = {}
    failed = False
    for name, settings in workloads.items():
        copy = Path(args.work) / name / config.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(base + "\n" + power_table(settings, sources))
        out = f"{args.out_prefix}{name}"
        command = ["signoff", "run", str(copy), "--only", "power,ir", "--out", out, "-j", str(args.jobs)]
        print("running:", " ".join(command), flush=True)
        run = subprocess.run(command, capture_output=True, text=True)
        print(run.stdout.rstrip())
        report_path = Path(out) / "report.json"
        if not report_path.exists():
            print(f"{name}: no report in {out}: {run.stderr.strip()}")
            failed = True
            continue
        report = json.loads(report_path.read_text())
        statuses = {check: report["checks"].get(check, {}).get("status", "missing") for check in ("power", "ir")}
        power = figure(report, "power_mw")
        if power is None or statuses["power"] != "pass":
            failed = True
        if statuses["ir"] != "pass":
            failed = True
        results[name] = dict(settings, out=out, power=power, statuses=statuses,
                             drop_pct=figure(report, "ir_drop_pct"), drop_mv=figure(report, "ir_drop_mv"),
                             macro=figure(report, "macro_power_mw"))

    print()
    print(f"{'workload':10} {'bench run':15} {'mode':5} {'window ns':17} {'power mW':>9} {'macros mW':>9} "
          f"{'drop %':>7} {'drop mV':>8}  power, ir")
    for name, result in results.items():
        window = f"{result['from_ns']}..{result['to_ns']}"
        values = [result[key] if result[key] is not None else float("nan") for key in ("power", "macro", "drop_pct", "drop_mv")]
        print(f"{name:10} {result['workload']:15} {result['mode']:5} {window:17} {values[0]:9.2f} {values[1]:9.2f} "
              f"{values[2]:7.3f} {values[3]:8.2f}  {result['statuses']['power']}, {result['statuses']['ir']}")

    measured = {name: result for name, result in results.items() if result["power"] is not None}
    if len(measured) != len(WORKLOADS):
        print("not every workload gave a power figure, so neither is the sign-off workload")
        sys.exit(1)
    higher = max(measured, key=lambda name: measured[name]["power"])
    lower = min(measured, key=lambda name: measured[name]["power"])
    print(f"\n{higher} is higher ({measured[higher]['power']:.2f} mW against {measured[lower]['power']:.2f} mW) "
          f"and is the sign-off workload:\n")
    print(power_table(workloads[higher], sources))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
