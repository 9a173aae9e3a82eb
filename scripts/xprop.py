#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output may be unknown after reset."""

import argparse
import json
import re
import sys
from pathlib import Path

from kit_models import CheckError, cell_models, run

PROJECT = Path(__file__).resolve().parent.parent
BENCHES = {"gbn_rx": "xprop_rx_tb", "gbn_slice": "xprop_slice_tb"}
MACRO_MODELS = ["fakeregfile_128x64.v", "fakeram7_256x34.v", "fakeram7_2048x39.v", "fakeram_256x128.v"]


ASSERTION = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\b")


def without_assertions(text, name):
    """The text with every concurrent assertion statement removed, up to its closing semicolon."""
    kept = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        quoted = False
        end = None
        for index in range(match.end(), len(text)):
            character = text[index]
            if quoted:
                if character == "\\":
                    continue
                if character == '"' and text[index - 1] != "\\":
                    quoted = False
            elif character == '"':
                quoted = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            elif character == ";" and depth == 0:
                end = index + 1
                break
        if end is None:
            raise CheckError(f"an assertion in {name} has no end")
        kept.append(text[position:match.start()])
        kept.append("\n" * text.count("\n", match.start(), end))
        position = end
    kept.append(text[position:])
    result = "".join(kept)
    if re.search(r"\bassert\s+property\b", result):
        raise CheckError(f"an assertion in {name} was left in")
    return result


def sources(args, work):
    if not args.netlist:
        design = json.loads((PROJECT / "designs" / f"{args.top}{args.variant}.json").read_text())
        # Icarus cannot parse every expression of the concurrent assertions, and skips
        # them anyway, so it reads copies of the RTL without them (line numbers kept).
        copies = work / "rtl"
        copies.mkdir(parents=True, exist_ok=True)
        files = []
        for name in design["files"]:
            source = PROJECT / name
            if not source.is_file():
                raise CheckError(f"no source {source}")
            copy = copies / source.name
            copy.write_text(without_assertions(source.read_text(), name))
            files.append(copy)
        # The RTL instantiates the clock gate cell, and read_liberty gives no model of it.
        _, gates = cell_models(work, args.timeout)
        return [*files, gates]
    netlists = [Path(name) for name in args.netlist]
    for path in netlists:
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
    return [*cell_models(work, args.timeout), *netlists]


def simulate(args):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    bench = BENCHES[args.top]
    files = [*sources(args, work), *(PROJECT / "macros" / name for name in MACRO_MODELS), PROJECT / "scripts" / f"{bench}.sv"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"no source {path}")

    # The RTL's concurrent assertions are not judged here; the testbench's own checks
    # are immediate ones.
    image = work / "xprop.vvp"
    image.unlink(missing_ok=True)
    log = work / "compile.log"
    try:
        run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", bench, *map(str, files)], log, args.timeout)
    except CheckError:
        print(f"FAIL  {args.top}: Icarus could not build the design; its messages:")
        for line in log.read_text().splitlines():
            if re.search(r"error|sorry", line, re.I):
                print(f"      {line}")
        raise
    run(["vvp", "-n", str(image)], work / "run.log", args.timeout)

    output = (work / "run.log").read_text()
    summary = re.search(r"^XPROP (\S+): .*$", output, re.M)
    verdict = re.findall(r"^XPROP (PASS|FAIL)$", output, re.M)
    if not summary or len(verdict) != 1:
        raise CheckError(f"the simulation gave no verdict; see {work / 'run.log'}")
    for line in re.findall(r"^UNKNOWN .*$", output, re.M):
        print(f"      {line}")
    print(f"      {summary.group(0)}")
    return verdict[0] == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", choices=sorted(BENCHES), required=True)
    parser.add_argument("--netlist", action="append", help="simulate these netlists (the level's first) in place of the RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--variant", default="", help="suffix of the design file, such as _b0")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    what = "netlist" if args.netlist else "RTL"
    try:
        passed = simulate(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  xprop of the {args.top} {what}: {error}")
        return 1
    print(f"{'PASS' if passed else 'FAIL'}  xprop of the {args.top} {what}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
