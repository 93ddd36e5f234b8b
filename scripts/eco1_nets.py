#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files, split into those an ECO touched and the rest."""

import argparse
import re
import sys


def nets(path, section):
    found = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                text = [line]
            elif name is not None:
                text.append(line)
            if name is not None and line.rstrip().endswith(";"):
                found[name] = "".join(text)
                name = None
    if not inside:
        print(f"FAIL  eco1_nets: {path} has no {section} section")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--touched", required=True, help="the ECO's list of nets whose pins changed")
    args = parser.parse_args()
    touched = {line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")}

    for section in ("SPECIALNETS", "NETS"):
        before = nets(args.start, section)
        after = nets(args.changed, section)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        others = [name for name in changed if name not in touched]
        print(f"{section}: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
              f"{len(changed)} changed, of which {len(changed) - len(others)} touched by the ECO and "
              f"{len(others)} moved by the router")
        for name in others[:40]:
            print(f"  moved by the router: {name}")
        if len(others) > 40:
            print(f"  and {len(others) - 40} more")
        for name in removed:
            print(f"  removed: {name}")


if __name__ == "__main__":
    main()
