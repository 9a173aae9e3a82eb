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
    slice_netlist = args.netlist.get("gbn_slice", slice_out / "layout" / "final.v")
    if level == "gbn_slice":
        return {"STA_TOP": "gbn_slice", "STA_NETLISTS": str(slice_netlist), "spef": slice_out / "parasitics"}
    top_out = args.signoff / "gbn_rx"
    top_netlist = args.netlist.get("gbn_rx", top_out / "layout" / "final.v")
    return {"STA_TOP": "gbn_rx",
            "STA_NETLISTS": f"{top_netlist} {slice_netlist}",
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
        print(f"{where} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:9.1f} {hold_tns:10.1f}  {slew_text}  {'PASS' if ok else 'FAIL'}")
        ok = multicycle_endpoints(result, where) and ok
        failed += not ok
    return failed


def multicycle_endpoints(result, where):
    """Every multicycle must cover exactly the endpoints that its reason names."""
    text = result["text"]
    ok = True
    for line in re.findall(r"^UNREAD (.*)$", text, re.M):
        print(f"{where} FAIL  not read: {line}")
        ok = False
    crossing = set(re.findall(r"^CROSSING_RESETN (\S+)$", text, re.M))
    for index, sources, targets, count in re.findall(r"^MULTICYCLE (\d+) from \{(.*)\} to \{(.*)\} endpoints (\d+)$", text, re.M):
        ends = re.findall(rf"^MULTICYCLE_END {index} (\S+)$", text, re.M)
        for end in ends:
            print(f"{where} {sources} reaches {end}")
        # The register reset's release into core_clk has four cycles because only the
        # RESETN pins of the core_clk copy of its synchroniser are behind it.
        if (sources, targets) == ("reg_rst_n", "core_clk"):
            good = bool(crossing) and set(ends) == crossing and len(ends) == int(count)
            detail = f"{len(ends)} {targets} endpoints"
            if good:
                detail += ", exactly the RESETN pins of u_crossing_reset_sync"
            if set(ends) - crossing:
                detail += f"; not a RESETN pin of u_crossing_reset_sync: {' '.join(sorted(set(ends) - crossing))}"
            if crossing - set(ends):
                detail += f"; RESETN pins of u_crossing_reset_sync not reached: {' '.join(sorted(crossing - set(ends)))}"
            if not crossing:
                detail += "; the netlist has no RESETN pin of u_crossing_reset_sync"
        else:
            good = False
            detail = f"no rule names the endpoints that this multicycle may cover ({count} endpoints)"
        print(f"{where} multicycle from {sources} to {targets}: {detail}  {'PASS' if good else 'FAIL'}")
        ok = ok and good
    return ok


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
        limit = re.search(rf"^LIMIT (none|{NUMBER} (clock_path|design|liberty))$", result["text"], re.M)
        unread = re.findall(r"^UNREAD (.*)$", result["text"], re.M)
        skews = clock_numbers(work / "skew_setup.rpt", rf"^\s*{NUMBER} setup skew$")
        latencies = clock_numbers(work / "latency.rpt", rf"^\s*{NUMBER}\s+{NUMBER} latency$")
        clocks = re.findall(r"^CLOCK (\S+) registers (\d+)$", result["text"], re.M)
        if result["status"] or not slew or not limit or not skews or not latencies or not clocks:
            failed += 1
            print(f"FAIL  {where}: {result['status'] or 'a report section is missing'}; see {result['log']}")
            continue
        pins, worst, worst_pin, over = slew.groups()
        registers = ", ".join(f"{name} {count}" for name, count in clocks)
        spread = "; ".join(f"{low}-{high}" for low, high in latencies)
        print(f"      {where}: registers {registers}; latency {spread} ps; setup skew {', '.join(skews)} ps")
        for line in unread:
            print(f"      {where}: not read: {line}")
        # With no limit at all there is nothing to hold the tree to, so that fails too.
        ok = int(over) == 0 and int(pins) > 0 and limit.group(1) != "none" and not unread
        failed += not ok
        if limit.group(1) == "none":
            against = "no set_max_transition in the SDC and no default_max_transition in the libraries"
        else:
            kind = {"clock_path": "clock-path set_max_transition", "design": "design-wide set_max_transition",
                    "liberty": "the libraries' default_max_transition"}[limit.group(3)]
            against = f"limit {float(limit.group(2)):g} ps ({kind}), {over} pins over"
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
        found = re.search(r"^RESULT checked (\d+) driven (\d+) unread (\d+)$", text, re.M)
        if status or errors or not found:
            failed += 1
            print(f"FAIL  {mode}: {status or (errors[0] if errors else 'no result line')}; see {log}")
            continue
        checked, driven, unread = (int(value) for value in found.groups())
        for line in re.findall(r"^DRIVEN (.*)$", text, re.M):
            print(f"      {mode}: {line}")
        for line in re.findall(r"^UNREAD (.*)$", text, re.M):
            print(f"      {mode}: not read: {line}")
        ok = driven == 0 and unread == 0 and checked > 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {mode}: {checked} objects under case analysis, {driven} driven by the netlist, "
              f"{unread} calls not read")
    return failed


def rewire(args):
    """A copy of a netlist in which one instance's pin joins the net on that pin of another, for the self-tests."""
    source = args.netlist.get("gbn_rx")
    if source is None or not source.is_file():
        raise SystemExit(f"rewire needs --netlist gbn_rx=FILE, got {source}")
    text = source.read_text()

    def connection(prefix):
        found = re.search(rf"\\{re.escape(prefix)}\S*\s+\([^;]*?\.{re.escape(args.pin)}\(([^)]*)\)", text)
        if not found:
            raise SystemExit(f"no instance {prefix}* with pin {args.pin} in {source}")
        return found

    net = connection(args.like).group(1)
    target = connection(args.instance)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:target.start(1)] + net + text[target.end(1):])
    print(f"wrote {args.out} with {args.pin} of {args.instance}* on net {net}, was {target.group(1)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["flat-timing", "clock-tree", "case-analysis", "rewire"])
    parser.add_argument("--signoff", type=Path, default=PROJECT / "build" / "signoff", help="the sign-off tool's output folders")
    parser.add_argument("--work", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--levels", nargs="+", default=["gbn_slice", "gbn_rx"])
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL:MODE=FILE in place of the mode's SDCs")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE in place of the level's final netlist")
    parser.add_argument("--variant", default="", help="suffix of the sign-off configuration that lists the modes (_b0)")
    parser.add_argument("--netlists", type=Path, nargs="+", default=[], help="case-analysis: the top's and the slice's netlists")
    parser.add_argument("--pin", default="RESETN", help="rewire: the pin to move")
    parser.add_argument("--like", help="rewire: the instance whose net the pin joins (name prefix)")
    parser.add_argument("--instance", help="rewire: the instance whose pin moves (name prefix)")
    parser.add_argument("--out", type=Path, help="rewire: the netlist to write")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    args.netlist = {level: Path(path) for level, path in (entry.split("=", 1) for entry in args.netlist)}
    if args.command == "rewire":
        return rewire(args)
    if args.work is None:
        raise SystemExit(f"{args.command} needs --work")
    commands = {"flat-timing": flat_timing, "clock-tree": clock_tree, "case-analysis": case_analysis}
    failed = commands[args.command](args)
    print(f"{'FAIL' if failed else 'PASS'}  {args.command}: {failed} sessions failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
