#!/usr/bin/env python3
"""Bad netlist for the failure demonstrations: one pin of one instance tied to a constant or left open"""

import argparse
import re
import sys
from pathlib import Path

import netlist_sim as sim


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="Verilog netlist, or a database to write one from")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="instance name as in the database")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=("0", "1", "x", "open"), required=True)
    args = parser.parse_args()

    output = Path(args.output)
    netlist = Path(args.source)
    if netlist.suffix == ".odb":
        try:
            netlist = sim.write_netlist(netlist, output.with_name(output.stem + "_source.v"))
        except sim.CheckError as error:
            sys.exit(str(error))

    text = netlist.read_text()
    name = args.instance if re.fullmatch(r"\w+", args.instance) else f"\\{args.instance} "
    start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"no instance {args.instance} in {netlist}")
    end = text.index(";", start)
    connection = "" if args.value == "open" else f"1'b{args.value}"
    statement, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}({connection})", text[start:end])
    if count != 1:
        sys.exit(f"{args.instance} has no pin {args.pin}")

    output.write_text(text[:start] + statement + text[end:])
    change = "left open" if args.value == "open" else f"tied to {args.value}"
    print(f"{output}: {args.instance} {args.pin} {change}")


if __name__ == "__main__":
    main()
