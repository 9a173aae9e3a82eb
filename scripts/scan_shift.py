#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist through every chain."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

from kit_models import CheckError, cell_models, run

PROJECT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["fakeregfile_128x64.v", "fakeram7_256x34.v", "fakeram7_2048x39.v", "fakeram_256x128.v"]
PERIOD_NS = 10
EXTRA_CYCLES = 64
RESET_CYCLES = 4
SETTLE_CYCLES = 4


# Chain report
def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("yes", "no"):
            raise CheckError(f"{path} line {number} is not a chain row: {line!r}")
        chains.append({"index": int(fields[0]), "length": int(fields[1]), "inverts": fields[2] == "yes", "clock": fields[3]})
    if not chains:
        raise CheckError(f"{path} lists no chain")
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(len(chains))):
        raise CheckError(f"{path} gives chains {indices}, not 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


# Netlist ports
def top_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"no port declarations found in module {top} of {netlist}")
    return ports


def bench(top, ports, chains, clocks, resets):
    for name in ("scan_en", "scan_in", "scan_out", *clocks, *resets):
        if name not in ports:
            raise CheckError(f"the netlist of {top} has no port {name}")
    count = len(chains)
    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             f"  localparam int CHAINS = {count};",
             f"  localparam int CYCLES = {cycles};",
             "  int length [CHAINS];",
             "  bit inverts [CHAINS];", ""]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "",
              "  bit [CHAINS-1:0] pattern [CYCLES];",
              "  int mismatches [CHAINS];",
              "  int compared [CHAINS];", "",
              "  task automatic clock_cycle();",
              f"    #{PERIOD_NS / 2};",
              "    " + " ".join(f"{name} = 1;" for name in clocks),
              f"    #{PERIOD_NS / 2};",
              "    " + " ".join(f"{name} = 0;" for name in clocks),
              "  endtask", "",
              "  initial begin"]
    for chain in chains:
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
        lines.append(f"    inverts[{chain['index']}] = {int(chain['inverts'])};")
    # A functional reset first, then shift with the resets released, as in the shift SDC
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in ("scan_in", *clocks):
            value = f"1'b{int(resets[name])}" if name in resets else "'0"
            lines.append(f"    {name} = {value};")
    clock_list = " ".join(f"{name} = 0;" for name in clocks)
    release = " ".join(f"{name} = 1'b{int(not active)};" for name, active in resets.items())
    lines += [f"    {clock_list}",
              "    scan_in = '0;",
              f"    repeat ({RESET_CYCLES}) clock_cycle();",
              f"    {release}",
              f"    repeat ({SETTLE_CYCLES}) clock_cycle();",
              "    scan_en = 1;",
              "    for (int t = 0; t < CYCLES; t++)",
              "      for (int c = 0; c < CHAINS; c++)",
              "        pattern[t][c] = 1'($urandom);",
              "    for (int t = 0; t < CYCLES; t++) begin",
              "      scan_in = pattern[t];",
              "      clock_cycle();",
              "      for (int c = 0; c < CHAINS; c++) begin",
              "        if (length[c] > 0 && t >= length[c] - 1) begin",
              "          compared[c]++;",
              "          if (scan_out[c] !== (pattern[t - length[c] + 1][c] ^ inverts[c]))",
              "            mismatches[c]++;",
              "        end",
              "      end",
              "    end",
              "    for (int c = 0; c < CHAINS; c++)",
              "      $display(\"CHAIN %0d length %0d inverts %0d compared %0d mismatches %0d\",",
              "               c, length[c], inverts[c], compared[c], mismatches[c]);",
              "    $display(\"SCAN DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(args):
    level = json.loads((PROJECT / "designs" / f"{args.top}.json").read_text())
    clocks = [clock["port"] for clock in level["clocks"]]
    # Each reset port, and whether it is active high
    resets = {reset["port"]: reset["active"] == "high" for reset in [level["reset"], *level.get("more_resets", [])]}
    chains = read_chains(args.chains)
    netlists = [Path(path) for path in args.netlist]
    for path in netlists:
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
    ports = top_ports(netlists[0], args.top)
    if "scan_in" not in ports:
        raise CheckError(f"the netlist of {args.top} has no port scan_in")
    width = re.fullmatch(r"\[(\d+):0\]", ports["scan_in"][1] or "[0:0]")
    if not width or int(width.group(1)) + 1 != len(chains):
        raise CheckError(f"{args.chains} lists {len(chains)} chains, and the netlist has scan_in {ports['scan_in'][1]}")

    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(work, args.timeout)
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(bench(args.top, ports, chains, clocks, resets))
    sources = [*models, *(PROJECT / "macros" / name for name in MACRO_MODELS), *netlists, testbench]

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "--Mdir", str(build), "--build-jobs", str(args.jobs),
         *map(str, sources)], work / "build.log", args.timeout)
    run([str(build / "Vscan_shift_tb")], work / "run.log", args.timeout)

    # Results
    output = (work / "run.log").read_text()
    rows = re.findall(r"^CHAIN (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+)$", output, re.M)
    if "SCAN DONE" not in output or len(rows) != len(chains):
        raise CheckError(f"the simulation ended without a result for every chain; see {work / 'run.log'}")
    failed = 0
    released = ", ".join(f"{name} at {int(not active)}" for name, active in resets.items())
    print(f"      {args.top}: {RESET_CYCLES} cycles of reset, then shift with scan_en at 1 and {released}")
    for index, length, inverts, compared, mismatches in rows:
        ok = int(mismatches) == 0 and int(compared) > 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {args.top} chain {index}: {length} flops, "
              f"{'inverting' if inverts == '1' else 'not inverting'}, {mismatches} of {compared} bits wrong at scan_out")
    return failed


# A copy of a netlist with one flop's scan input tied low, for the self-test
def break_chain(args):
    text = Path(args.netlist[0]).read_text()
    name = args.instance.replace("\\", "")
    pattern = re.compile(rf"(\\{re.escape(name)}\s+\([^;]*?\.SI\()[^)]*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0)", text, count=1)
    if count != 1:
        raise CheckError(f"no scan flop {name} in {args.netlist[0]}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"wrote {args.out} with the scan input of {name} tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["run", "break"])
    parser.add_argument("--top", default="gbn_slice")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then those it instantiates")
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--instance")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        if args.command == "break":
            return break_chain(args)
        if args.chains is None or args.work is None:
            raise CheckError("run needs --chains and --work")
        failed = simulate(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  scan shift of {args.top}: {error}")
        return 1
    print(f"{'FAIL' if failed else 'PASS'}  scan shift of {args.top}: {failed} chains failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
