#!/usr/bin/env python3
"""Four-state run of the netlist: no output may be X or Z once the resets are applied"""

import argparse
from pathlib import Path

import netlist_sim as sim

# The TAP has no TDO enable and the memory BIST has no ports of its own, since its results
# come out through tap_tdo and the APB. apb_prdata counts only while apb_pready is high.
CONTROL = ("eq_valid", "apb_pready", "apb_pslverr", "tap_tdo")
DATA = ("eq_i", "eq_q", "apb_prdata")


def read_ports(lines):
    ports = {}
    for line in lines:
        if line.startswith("PORT "):
            _, name, width, samples, unknown, first = line.split()
            ports[name] = dict(width=int(width), samples=int(samples), unknown=int(unknown), first=float(first))
    missing = [name for name in CONTROL + DATA if name not in ports]
    if missing:
        raise sim.CheckError(f"bench reported no samples of {', '.join(missing)}")
    return ports


def bench_errors(lines):
    errors = [line for line in lines if line.startswith("ERROR ")]
    counts = [line for line in lines if line.startswith("ERRORS ")]
    if len(counts) != 1 or int(counts[0].split()[1]) != len(errors):
        raise sim.CheckError("bench error count missing or inconsistent")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--scan-chains", type=int, default=40)
    parser.add_argument("--idcode", default="0x10AC5001", help="IDCODE the TAP must read")
    args = parser.parse_args()
    idcode = f"{int(args.idcode, 16):08x}"

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = sim.netlist_from(args, work)
    binary = sim.compile_top(work, "four_state", netlist, args.lanes, scan_chains=args.scan_chains)
    lines = sim.simulate(work, "four_state", binary, ["+run=four_state"])
    ports = read_ports(lines)
    errors = bench_errors(lines)
    idcodes = [line.split()[1] for line in lines if line.startswith("IDCODE ")]
    if len(idcodes) != 2 or set(idcodes) != {idcode}:
        errors.append(f"IDCODE reads {' '.join(idcodes) or 'missing'}, expected {idcode} twice")
    for line in errors:
        print(f"FAIL  {line}")

    unknown = 0
    bits = 0
    for name in CONTROL + DATA:
        port = ports[name]
        kind = "control" if name in CONTROL else "data"
        where = f"{name:12s} {kind:7s} {port['width']:3d} bits"
        if port["samples"] == 0:
            print(f"FAIL  {where}: never sampled")
            unknown += 1
        elif port["unknown"]:
            print(f"FAIL  {where}: X or Z in {port['unknown']} of {port['samples']} samples, "
                  f"first at {port['first']:.1f} ns")
        else:
            print(f"ok    {where}: known in all {port['samples']} samples")
        unknown += port["unknown"]
        bits += port["width"]

    control_bits = sum(ports[name]["width"] for name in CONTROL)
    samples = sum(ports[name]["samples"] for name in CONTROL + DATA)
    print(f"four-state: {len(CONTROL + DATA)} outputs checked ({control_bits} control and "
          f"{bits - control_bits} data bits), {unknown} unknown in {samples} samples, "
          f"{len(errors)} bench errors")
    sim.write_figure(work, "four_state", dict(outputs=len(CONTROL + DATA), control_bits=control_bits,
                                              bits=bits, samples=samples, unknown=unknown,
                                              bench_errors=len(errors)))
    return unknown == 0 and not errors


if __name__ == "__main__":
    sim.main_guard(main)
