#!/usr/bin/env python3
"""SLVT share of the standard cells, per level and over the four slices and the top."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def count(netlist, top):
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    text = netlist.read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"{netlist} has no module {top}")
    flavours = {name: 0 for name in NAMES.values()}
    others = {}
    for master, _ in CELL.findall(body.group(1)):
        if master in KEYWORDS:
            continue
        found = FLAVOUR.search(master)
        if found:
            flavours[NAMES[found.group(1)]] += 1
        elif "ASAP7" in master:
            raise CheckError(f"{netlist}: cell {master} has no flavour that this check knows")
        else:
            others[master] = others.get(master, 0) + 1
    if not sum(flavours.values()):
        raise CheckError(f"{netlist}: no kit cell found in {top}")
    return flavours, others


def line(name, flavours, limit):
    total = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / total
    ok = share <= limit
    mix = ", ".join(f"{kind} {number}" for kind, number in flavours.items() if number)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: SLVT {share:.2f}% of {total} cells (at most {limit}%); {mix}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, required=True, help="the slice's final netlist")
    parser.add_argument("--top", type=Path, required=True, help="the top's final netlist")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()
    try:
        slice_cells, _ = count(args.slice, "gbn_slice")
        top_cells, blocks = count(args.top, "gbn_rx")
        copies = blocks.get("gbn_slice", 0)
        if copies != 4:
            raise CheckError(f"{args.top} holds {copies} instances of gbn_slice, not 4")
    except (CheckError, OSError) as error:
        print(f"FAIL  Vt mix: {error}")
        return 1
    overall = {kind: 4 * slice_cells[kind] + top_cells[kind] for kind in NAMES.values()}
    results = [line("gbn_slice", slice_cells, args.max_pct),
               line("gbn_rx without its slices", top_cells, args.max_pct),
               line("gbn_rx with four slices", overall, args.max_pct)]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
