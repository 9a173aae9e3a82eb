#!/usr/bin/env python3
"""Flat timing across the hierarchy, and clock trees, in sta sessions of one corner and mode."""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)"


def level_files(args, level):
    """The netlists, parasitics and instances of one session's design."""
    slice_out = args.signoff / "gbn_slice"
    if level == "gbn_slice":
        return {"STA_TOP": "gbn_slice", "STA_NETLISTS": str(slice_out / "layout" / "final.v"),
                "spef": slice_out / "parasitics"}
    top_out = args.signoff / "gbn_rx"
    return {"STA_TOP": "gbn_rx",
            "STA_NETLISTS": f"{top_out / 'layout' / 'final.v'} {slice_out / 'layout' / 'final.v'}",
            "spef": top_out / "parasitics", "block_spef": slice_out / "parasitics",
            "STA_BLOCK_INSTANCES": " ".join(SLICES)}


def mode_sdcs(level, mode, variant):
    """The SDCs of one mode, as the level's sign-off configuration and its includes list them."""
    pending = [PROJECT / "signoff" / f"{level}{variant}.toml"]
    found = []
    while pending:
        path = pending.pop(0)
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        included = config.get("include", [])
        pending += [PROJECT / name for name in ([included] if isinstance(included, str) else included)]
        found += [entry["sdc"] for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(found) != 1:
        raise SystemExit(f"{level}{variant}: {len(found)} definitions of mode {mode}, expected 1")
    return [PROJECT / name for name in found[0]]


def session(args, script, level, mode, corner):
    files = level_files(args, level)
    work = args.work / level / mode / corner
    work.mkdir(parents=True, exist_ok=True)
    override = args.sdc.get(f"{level}:{mode}")
    sdc = " ".join(str(path) for path in ([override] if override else mode_sdcs(level, mode, args.variant)))
    environment = dict(os.environ, STA_CORNER=corner, STA_WORK=str(work), STA_SDC=sdc,
                       STA_TOP=files["STA_TOP"], STA_NETLISTS=files["STA_NETLISTS"],
                       STA_SPEF=str(files["spef"] / f"{corner}.spef"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if "block_spef" in files:
        environment["STA_BLOCK_SPEF"] = str(files["block_spef"] / f"{corner}.spef")
        environment["STA_BLOCK_INSTANCES"] = files["STA_BLOCK_INSTANCES"]
    log = work / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(PROJECT / "scripts" / script)]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
            status = f"sta exited {result.returncode}" if result.returncode else ""
        except FileNotFoundError:
            status = "sta is not installed"
        except subprocess.TimeoutExpired:
            status = f"sta timed out after {args.timeout} s"
    text = log.read_text()
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    if errors:
        status = errors[0]
    return {"level": level, "mode": mode, "corner": corner, "log": log, "work": work, "text": text, "status": status}


def run_sessions(args, script, plan):
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda entry: session(args, script, *entry), plan))


def flat_timing(args):
    plan = [("gbn_rx", mode, corner) for mode in args.modes for corner in args.corners]
    failed = 0
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}  (ps)")
    for result in run_sessions(args, "flat_timing.tcl", plan):
        where = f"{result['mode']:6} {result['corner']:6}"
        found = re.search(rf"^RESULT setup_wns {NUMBER} setup_tns {NUMBER} hold_wns {NUMBER} hold_tns {NUMBER}$", result["text"], re.M)
        if result["status"] or not found:
            failed += 1
            print(f"{where} FAIL  {result['status'] or 'no result line'}; see {result['log']}")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in found.groups())
        ok = setup_wns >= 0 and hold_wns >= 0
        # The slew limit is the SDC's; a mode without one has no slew check and fails.
        slew = re.search(rf"^SLEW limit {NUMBER} slack {NUMBER} violations (\d+)$", result["text"], re.M)
        if not slew or not 0 < float(slew.group(1)) < 1e6:
            ok = False
            slew_text = "slew: no limit set" if slew else "slew: no result line"
        else:
            limit, slack, violations = float(slew.group(1)), float(slew.group(2)), int(slew.group(3))
            ok = ok and violations == 0
            slew_text = f"slew {violations} pins over {limit:.0f} ps (worst slack {slack:.1f})"
        failed += not ok
        print(f"{where} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:9.1f} {hold_tns:10.1f}  {slew_text}  {'PASS' if ok else 'FAIL'}")
    return failed


def clock_numbers(path, pattern):
    if not path.is_file():
        return None
    return re.findall(pattern, path.read_text(), re.M)


def clock_tree(args):
    plan = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    failed = 0
    for result in run_sessions(args, "clock_tree.tcl", plan):
        where = f"{result['level']} {result['mode']} {result['corner']}"
        work = result["work"]
        slew = re.search(rf"^SLEW pins (\d+) worst {NUMBER} at (\S*) over (\d+)$", result["text"], re.M)
        limit = re.search(rf"^LIMIT (none|{NUMBER})$", result["text"], re.M)
        skews = clock_numbers(work / "skew_setup.rpt", rf"^\s*{NUMBER} setup skew$")
        latencies = clock_numbers(work / "latency.rpt", rf"^\s*{NUMBER}\s+{NUMBER} latency$")
        clocks = re.findall(r"^CLOCK (\S+) registers (\d+)$", result["text"], re.M)
        if result["status"] or not slew or not limit or not skews or not latencies or not clocks:
            failed += 1
            print(f"FAIL  {where}: {result['status'] or 'a report section is missing'}; see {result['log']}")
            continue
        pins, worst, worst_pin, over = slew.groups()
        bound = limit.group(1)
        registers = ", ".join(f"{name} {count}" for name, count in clocks)
        spread = "; ".join(f"{low}-{high}" for low, high in latencies)
        print(f"      {where}: registers {registers}; latency {spread} ps; setup skew {', '.join(skews)} ps")
        ok = int(over) == 0 and int(pins) > 0
        failed += not ok
        against = "no clock-path limit in the SDC" if bound == "none" else f"limit {bound} ps, {over} pins over"
        print(f"{'PASS' if ok else 'FAIL'}  {where}: clock slew worst {float(worst):.1f} ps at {worst_pin} "
              f"over {pins} clock pins, {against}")
        if int(over):
            print(f"      pins over the limit: {work / 'clock_slew.rpt'}")
    return failed


def case_analysis(args):
    """Fails where a mode's SDCs hold constant a pin that the netlists drive."""
    failed = 0
    for mode in args.modes:
        work = args.work / mode
        work.mkdir(parents=True, exist_ok=True)
        override = args.sdc.get(f"gbn_rx:{mode}")
        sdc = " ".join(str(path) for path in ([override] if override else mode_sdcs("gbn_rx", mode, args.variant)))
        environment = dict(os.environ, STA_CORNER="SS", STA_WORK=str(work), STA_SDC=sdc, STA_TOP="gbn_rx",
                           STA_NETLISTS=" ".join(str(path) for path in args.netlists), STA_SPEF="none")
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = work / "sta.log"
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(PROJECT / "scripts" / "case_analysis.tcl")]
        with open(log, "w") as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout)
                status = f"sta exited {result.returncode}" if result.returncode else ""
            except FileNotFoundError:
                status = "sta is not installed"
            except subprocess.TimeoutExpired:
                status = f"sta timed out after {args.timeout} s"
        text = log.read_text()
        errors = re.findall(r"^(?:Error|ERROR|\[ERROR).*$", text, re.M)
        found = re.search(r"^RESULT checked (\d+) driven (\d+)$", text, re.M)
        if status or errors or not found:
            failed += 1
            print(f"FAIL  {mode}: {status or (errors[0] if errors else 'no result line')}; see {log}")
            continue
        checked, driven = (int(value) for value in found.groups())
        for line in re.findall(r"^DRIVEN (.*)$", text, re.M):
            print(f"      {mode}: {line}")
        ok = driven == 0 and checked > 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {mode}: {checked} objects under case analysis, {driven} driven by the netlist")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["flat-timing", "clock-tree", "case-analysis"])
    parser.add_argument("--signoff", type=Path, default=PROJECT / "build" / "signoff", help="the sign-off tool's output folders")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--levels", nargs="+", default=["gbn_slice", "gbn_rx"])
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL:MODE=FILE in place of the mode's SDCs")
    parser.add_argument("--variant", default="", help="suffix of the sign-off configuration that lists the modes (_b0)")
    parser.add_argument("--netlists", type=Path, nargs="+", default=[], help="case-analysis: the top's and the slice's netlists")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    commands = {"flat-timing": flat_timing, "clock-tree": clock_tree, "case-analysis": case_analysis}
    failed = commands[args.command](args)
    print(f"{'FAIL' if failed else 'PASS'}  {args.command}: {failed} sessions failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
