#!/usr/bin/env python3
"""Combined static IR drop of the slice and the top, from each level's sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def drops(report):
    """{rail: percent} from the ir check's items, and the level's ir_drop_pct figure."""
    if not report.is_file():
        raise CheckError(f"no sign-off report {report}")
    data = json.loads(report.read_text())
    figure = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{report} has no figure ir_drop_pct (the ir check did not run or did not finish)")
    rails = {}
    for item in data.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{report}: item {name} gives no drop: {item.get('text')!r}")
        rails[name.removeprefix("drop/")] = float(value.group(1))
    if not rails:
        raise CheckError(f"{report} lists no drop/RAIL item under the ir check")
    # The items give five significant digits, so the figure may differ in the last one.
    if abs(max(rails.values()) - figure) > 1e-4 * max(1.0, figure):
        raise CheckError(f"{report}: ir_drop_pct {figure} is not the worst rail {max(rails.values())}")
    return rails, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, required=True, help="the slice's report.json")
    parser.add_argument("--top", type=Path, required=True, help="the top's report.json")
    parser.add_argument("--max-pct", type=float, default=3.0)
    args = parser.parse_args()
    try:
        slice_rails, slice_worst = drops(args.slice)
        top_rails, top_worst = drops(args.top)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  combined IR drop: {error}")
        return 1

    # A rail that the two levels name alike adds up; the worst drops always do.
    failed = 0
    print(f"      slice worst {slice_worst:.3f}%, top worst {top_worst:.3f}%")
    for rail in sorted(set(slice_rails) | set(top_rails)):
        if rail not in slice_rails or rail not in top_rails:
            print(f"FAIL  {rail}: measured at one level only")
            failed += 1
            continue
        total = slice_rails[rail] + top_rails[rail]
        ok = total <= args.max_pct
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {rail}: {slice_rails[rail]:.3f}% in the slice + {top_rails[rail]:.3f}% at the top "
              f"= {total:.3f}% (at most {args.max_pct}%)")
    total = slice_worst + top_worst
    ok = total <= args.max_pct
    failed += not ok
    print(f"{'PASS' if ok else 'FAIL'}  worst of each level: {total:.3f}% (at most {args.max_pct}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
