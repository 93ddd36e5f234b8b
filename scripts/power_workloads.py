#!/usr/bin/env python3
"""Power and static drop of the full-load traffic and all-macro BIST workloads, one sign-off run each."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Windows cover the sustained part of each bench run at 8.4796 ns. In the workload run all three
# lanes take a sample every 11 cycles from 6.65 us to 286.3 us. In the bist run the first BIST
# holds A_BIST_EN from 91.39 us to 134.84 us, and every macro makes one access a cycle from
# 91.41 us for the 5,120 operations of March C-.
WORKLOADS = {
    "traffic": {"workload": "test=workload", "mode": "func", "from_ns": 7000, "to_ns": 286000},
    "bist": {"workload": "test=bist", "mode": "bist", "from_ns": 91500, "to_ns": 134700},
}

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
    lines += [f"{key} = {json.dumps(value)}" for key, value in settings.items()]
    for net, points in sources.items():
        rows = [f'["{layer}", {x}, {y}]' for layer, x, y in points]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + "\n]")
    return "\n".join(lines) + "\n"


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        for check in report.get("checks", {}).values():
            value = check.get("figures", {}).get(name, value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/acr.toml")
    parser.add_argument("--odb", help="another database for a trial run, in place of files.odb")
    parser.add_argument("--work", default="build/power_workloads", help="folder for the configuration copies")
    parser.add_argument("--out-prefix", default="build/signoff/power_")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    config = Path(args.config)
    text = config.read_text()
    sources = tomllib.loads(text).get("power", {}).get("sources")
    if not sources:
        sys.exit(f"{config} has no [power] sources: give the six TopMetal1 taps of each rail")
    base = without_power_table(text)
    if args.odb:
        base, found = re.subn(r'(?m)^odb\s*=.*$', f'odb = "{args.odb}"', base)
        if found != 1:
            sys.exit(f"{config}: no single odb line to replace")

    results = {}
    failed = False
    for name, settings in WORKLOADS.items():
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
    print(power_table(WORKLOADS[higher], sources))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
