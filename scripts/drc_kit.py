#!/usr/bin/env python3
"""The kit's whole DRC deck on a GDS with the macros' own layouts, or a bad input for it."""

import argparse
import importlib.util
import json
import os
import re
import signal
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

MACRO_PREFIX = "RM_IHPSG13_"

# The kit's SRAM layouts draw some Metal1 pin shapes off the 5 nm grid. They lie inside the
# macros, which no placement changes, so only those markers may stand, and only inside a macro.
MACRO_ALLOWED = {"metal1_pin_Offgrid"}

# Tables the runner takes from their own deck rather than from the main one
OWN_DECK_TABLES = {"density", "sg13g2_maximal"}

LOG_TAIL = 3

# How Python's subprocess words a command that failed, in the runner's exception line
FAILED_COMMAND = (r"Command '(.*)' "
                  r"(?:returned non-zero exit status (-?\d+)|died with <Signals\.\w+: (\d+)>)\.$")


def fail(message):
    print(f"FAIL  drc_kit: {message}")
    sys.exit(1)


def deck_path():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    path = Path(root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not path.is_file():
        fail(f"no kit DRC runner at {path}")
    return path


def load_runner():
    spec = importlib.util.spec_from_file_location("run_drc", deck_path())
    runner = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(runner)
    return runner


def macro_boxes(gds, top):
    layout = kdb.Layout()
    layout.read(str(gds))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    boxes = []
    for inst in cell.each_inst():
        if inst.cell.name.startswith(MACRO_PREFIX):
            boxes.append((inst.cell.name, inst.dbbox()))
    return boxes


def marker_box(item):
    box = None
    for value in item.each_value():
        if value.is_box():
            shape = value.box()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        else:
            continue
        box = shape if box is None else box + shape
    return box


def expected_tables():
    # The runner's own table list with every default switch on, plus density and the extra rules
    decks = deck_path().parent / "rule_decks"
    tables = ["density", "sg13g2_maximal"]
    for group in ("feol", "beol", "forbidden", "geometry", "pin"):
        for deck in sorted((decks / group).glob("*.drc")):
            parts = deck.stem.split("_")
            tables.append("_".join(parts[2:]) if len(parts) >= 3 else deck.stem)
    return tables


def runner_arguments(gds, top, work, threads):
    return [f"--path={gds}", f"--topcell={top}", f"--run_dir={work}", f"--mp={threads}",
            f"--density_thr={threads}"]


def run_deck(gds, top, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    for pattern in ("*.lyrdb", "*.log", "*.retry.out", "retries.json"):
        for old in work.glob(pattern):
            old.unlink()
    command = [sys.executable, str(deck_path())] + runner_arguments(gds, top, work, threads)
    print("run:", " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "run_drc.out").write_text(result.stdout)
    return result.returncode, result.stdout


def table_command(arguments, table):
    # The command of one table as the runner's parallel run builds it. The runner's --table option
    # is no way to repeat it: it turns the geometry switches off and runs density and the extra
    # rules from the main deck, which has no such table and passes on an empty report.
    runner = load_runner()
    saved = sys.argv
    sys.argv = ["run_drc.py"] + arguments
    try:
        args = runner.parse_args()
    finally:
        sys.argv = saved
    layout = runner.check_layout_path(args.path)
    switches = runner.generate_klayout_switches(args, layout)
    for name in ("no_feol", "no_beol", "no_forbidden", "no_pin"):
        switches[name] = "true"

    decks = Path(runner.__file__).resolve().parent
    if table in OWN_DECK_TABLES:
        deck = decks / "rule_decks" / f"{table}.drc"
    else:
        deck = decks / "ihp-sg13g2.drc"
    work = Path(args.run_dir).resolve()
    stem = f"{Path(layout).stem}_{switches['topcell']}_{table}"
    switches.update({"report": work / f"{stem}.lyrdb", "log": work / f"{stem}.log"})
    return f"klayout -b -r '{deck}' {runner.build_switches_string(switches)} -rd tables=\"{table}\""


def describe_exit(code):
    if code < 0:
        return f"killed by {signal.Signals(-code).name}"
    if code > 128 and code - 128 in signal.valid_signals():
        return f"exit {code} (the shell's code for {signal.Signals(code - 128).name})"
    if code in (signal.SIGSEGV, signal.SIGBUS, signal.SIGABRT, signal.SIGFPE, signal.SIGILL):
        return f"exit {code} ({signal.Signals(code).name}, caught by KLayout's crash handler)"
    return f"exit {code}"


def describe_exception(message):
    match = re.match(FAILED_COMMAND, message)
    if not match:
        return message
    if match.group(2) is not None:
        return describe_exit(int(match.group(2)))
    return describe_exit(-int(match.group(3)))


def table_files(work, stem, table, attempt=""):
    return work / f"{stem}_{table}{attempt}.log", work / f"{stem}_{table}{attempt}.lyrdb"


def completed(log):
    return log.is_file() and "completed in" in log.read_text(errors="replace")


def log_tail(log):
    if not log.is_file():
        return ["    (no log)"]
    lines = log.read_text(errors="replace").splitlines()[-LOG_TAIL:]
    return [f"    {line}" for line in lines] or ["    (empty log)"]


def read_run(work, stem, output):
    # The runner logs a table whose klayout failed, leaves its report out of the full one and goes
    # on, so every table must either have finished or be retried
    if "Total DRC Run time" not in output:
        fail(f"the kit's runner did not finish (see {work}/run_drc.out)")
    if "Error parsing" in output:
        fail(f"the kit's runner left a report out of the full one (see {work}/run_drc.out)")
    tables = expected_tables()
    crashed = {}
    for name, message in re.findall(r"\| ERROR +\| (\S+) generated an exception: (.*)", output):
        if name not in tables:
            fail(f"the kit's runner reports an exception for {name}, which is not a table")
        crashed[name] = message.strip()
    if "Traceback" in output and not crashed:
        fail(f"the kit's runner reports an exception (see {work}/run_drc.out)")
    for table in tables:
        log, _ = table_files(work, stem, table)
        if table not in crashed and not completed(log):
            fail(f"table {table} did not complete ({log.name}), yet the runner took its report "
                 "into the full one, so the run can't be judged")

    violated = set()
    match = re.search(r"Violated rules are : \{(.*)\}", output)
    if match:
        violated = {name.strip().strip("'") for name in match.group(1).split(",") if name.strip()}
    elif "Violations were detected" in output:
        fail("the runner reports violations without naming the rules")

    finished = [table for table in tables if table not in crashed]
    if len(finished) > 1:
        report = work / f"{stem}_full.lyrdb"
    elif finished:
        report = table_files(work, stem, finished[0])[1]
    else:
        fail("no table of the kit's deck finished")
    if not report.is_file():
        fail(f"no report database {report.name}")
    return tables, crashed, report, violated


def retry_tables(crashed, arguments, work, stem):
    retries = {}
    for table, message in sorted(crashed.items()):
        command = table_command(arguments, table)
        ran = re.match(FAILED_COMMAND, message)
        if ran and ran.group(1) != command:
            fail(f"the retry of table {table} would not repeat the runner's command:\n"
                 f"  runner: {ran.group(1)}\n  retry:  {command}")

        # Ruby's logger appends to an existing log, so the first attempt's log and report are moved
        # aside, and its completion line can't stand in for the retry's
        attempts = zip(table_files(work, stem, table), table_files(work, stem, table, ".first"))
        for path, aside in attempts:
            if path.exists():
                path.rename(aside)
        print(f"retry: table {table} on its own", flush=True)
        with open(work / f"{stem}_{table}.retry.out", "w") as out:
            code = subprocess.run(command, shell=True, stdout=out,
                                  stderr=subprocess.STDOUT).returncode
        retries[table] = {"first": message, "command": command, "exit": code}
    (work / "retries.json").write_text(json.dumps(retries, indent=2) + "\n")
    return retries


def read_retries(crashed, work):
    saved = work / "retries.json"
    retries = json.loads(saved.read_text()) if saved.is_file() else {}
    if set(retries) != set(crashed):
        fail(f"the tables that crashed ({', '.join(sorted(crashed))}) are not the ones retried "
             f"({', '.join(sorted(retries)) or 'none'}) in {work}")
    return retries


def show_retries(retries, work, stem):
    twice = []
    for table, retry in sorted(retries.items()):
        first_log = table_files(work, stem, table, ".first")[0]
        log, report = table_files(work, stem, table)
        print(f"table {table}, first attempt: {describe_exception(retry['first'])}")
        print("\n".join(log_tail(first_log)))
        if retry["exit"] != 0:
            state = "crashed"
        elif not completed(log):
            state = "no completion line in its log"
        elif not report.is_file():
            state = "no report"
        else:
            state = "completed"
        print(f"table {table}, retry: {describe_exit(retry['exit'])}, {state}")
        print("\n".join(log_tail(log)))
        if state != "completed":
            twice.append(table)
    if twice:
        outputs = ", ".join(f"{stem}_{table}.retry.out" for table in twice)
        fail(f"table {', '.join(twice)} crashed twice, in the kit's run and on its own "
             f"(see {outputs} in {work})")


def judge(reports, macros):
    counts = {}
    examples = {}
    for report, violated in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        found = set()
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = marker_box(item)
            if box is None:
                fail(f"a {rule} marker without a shape")
            inside = any(macro.contains(box.p1) and macro.contains(box.p2) for _, macro in macros)
            where = "inside a macro" if inside else "outside the macros"
            counts[(rule, where)] = counts.get((rule, where), 0) + 1
            examples.setdefault((rule, where), box)
            found.add(rule)
        if found != violated:
            fail(f"the rules of {report.name} {sorted(found)} differ from the runner's "
                 f"{sorted(violated)}")
    bad = 0
    for (rule, where), count in sorted(counts.items()):
        allowed = rule in MACRO_ALLOWED and where == "inside a macro"
        box = examples[(rule, where)]
        state = "allowed" if allowed else "VIOLATION"
        print(f"{rule:28s} {where:19s} {count:7d}  {state}  first at "
              f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
        if not allowed:
            bad += count
    return counts, bad


def draw_pair(path, gap, fill):
    # Two SRAM layouts of the kit side by side, as one row of the column
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
    layout = kdb.Layout()
    layout.read(f"{root}/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds")
    macro = layout.cell(name)
    top = layout.create_cell("PAIR")
    width = 416.64
    for x in (0.0, width + gap):
        top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(x, 0.0)))

    # The macros draw nothing above Metal4, so alone the pair fails the global density of Metal5
    # and both top metals. Stripes at half density over the pair stand in for the block's grid.
    if fill:
        right = 2 * width + gap
        height = macro.dbbox().top
        for layer in (67, 126, 134):
            shapes = top.shapes(layout.layer(layer, 0))
            y = 0.0
            while y + 2.4 <= height:
                shapes.insert(kdb.DBox(0.0, y, right, y + 2.4))
                y += 4.8
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="acr_top")
    parser.add_argument("--work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--judge-only", action="store_true", help="read the run already in --work")
    parser.add_argument("--draw-pair", help="write two abutted or spaced SRAM layouts here")
    parser.add_argument("--gap", type=float, default=0.0)
    parser.add_argument("--fill", action="store_true",
                        help="with --draw-pair, stripe Metal5 and the top metals")
    args = parser.parse_args()

    if args.draw_pair:
        draw_pair(args.draw_pair, args.gap, args.fill)
        print(f"pair at {args.gap} um written to {args.draw_pair}")
        return
    if not args.gds or not args.work:
        parser.error("--gds and --work are needed")
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    work = Path(args.work).resolve()
    stem = f"{gds.stem}_{args.top}"

    try:
        macros = macro_boxes(gds, args.top)
    except RuntimeError as error:
        fail(f"the GDS can't be read: {error}")
    print(f"{len(macros)} macro layouts in {args.top}")

    if args.judge_only:
        saved = work / "run_drc.out"
        if not saved.is_file():
            fail(f"no earlier run in {work}")
        output = saved.read_text()
        code = 1 if "Violations were detected" in output else 0
    else:
        code, output = run_deck(gds, args.top, work, args.threads)
    tables, crashed, report, violated = read_run(work, stem, output)

    if args.judge_only:
        retries = read_retries(crashed, work)
    elif crashed:
        arguments = runner_arguments(gds, args.top, work, args.threads)
        retries = retry_tables(crashed, arguments, work, stem)
    else:
        retries = {}
    show_retries(retries, work, stem)

    retried = f" ({len(retries)} on a retry)" if retries else ""
    print(f"{len(tables)} tables of the kit's deck completed{retried}, runner exit {code}")
    if code not in (0, 1) or (code == 1 and not violated):
        fail(f"the kit's runner ended with exit {code}")

    # A retried table's report is judged beside the runner's full one, which holds every other
    # table, and its rules are read back with the runner's own reader
    reports = [(report, violated)]
    if retries:
        runner = load_runner()
        for table in sorted(retries):
            retry_report = table_files(work, stem, table)[1]
            reports.append((retry_report, runner.get_rules_with_violations(retry_report)))
    counts, bad = judge(reports, macros)
    total = sum(counts.values())
    if bad:
        fail(f"{bad} of {total} markers are violations")
    print(f"ok  drc_kit: {total} markers, all {', '.join(sorted(MACRO_ALLOWED))} inside the macros' layouts")


if __name__ == "__main__":
    main()
