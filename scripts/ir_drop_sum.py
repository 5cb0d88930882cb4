#!/usr/bin/env python3
"""Static IR drop of the top and its worst partition, summed per rail"""

import argparse
import json
import re
import sys

DROP = re.compile(r"([0-9.]+(?:[eE][-+]?\d+)?) % \(at most [0-9.eE+-]+\)")


def fail(text):
    print(f"ir_drop_sum: FAIL {text}")
    sys.exit(1)


def drops(path):
    """Return {rail: drop in percent} from the ir check of a whole sign-off run"""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    name = report.get("name", "?")
    if report.get("early"):
        fail(f"{path} is from an early run, which measures no IR drop")
    if "ir" in report.get("not_run", []):
        fail(f"{path} did not run the ir check")
    checks = dict(report.get("checks", []))
    if "ir" not in checks:
        fail(f"no ir check in {path}")

    # Read each rail's drop
    rails = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        match = DROP.match(item.get("text", ""))
        if not match:
            fail(f"{name} gives no drop for {rail}: {item.get('text', '')!r}")
        rails[rail] = float(match[1])
    if not rails:
        fail(f"no rail in the ir check of {path}")

    # Hold the rails to the level's own figure
    figure = report.get("figures", {}).get("ir_drop_pct", checks["ir"].get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"no figure ir_drop_pct in {path}")
    if abs(max(rails.values()) - figure) > 1e-3 * max(figure, 1e-3):
        fail(f"{name}: worst rail {max(rails.values()):.5g}% differs from ir_drop_pct {figure:.5g}%")
    listed = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(rails.items()))
    print(f"ir_drop_sum: {name} ({report.get('verdict', 'no verdict')}): {listed}")
    return name, rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--partition", required=True, action="append", help="report.json of a partition")
    parser.add_argument("--limit", type=float, default=3.0, help="limit per rail in percent")
    options = parser.parse_args()

    # Read every level
    top_name, top = drops(options.top)
    partitions = [drops(path) for path in options.partition]
    for name, rails in partitions:
        if rails.keys() != top.keys():
            fail(f"{name} has rails {', '.join(sorted(rails))}, the top {', '.join(sorted(top))}")

    # Sum the top and the worst partition on each rail
    failed = 0
    for rail in sorted(top):
        worst_name, worst = max(((name, rails[rail]) for name, rails in partitions), key=lambda entry: entry[1])
        total = top[rail] + worst
        verdict = "PASS" if total <= options.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"ir_drop_sum: {verdict} {rail} {total:.3f}% = {top_name} {top[rail]:.3f}% + {worst_name} {worst:.3f}%,"
              f" limit {options.limit:g}%")
    if failed:
        fail(f"{failed} of {len(top)} rails over {options.limit:g}%")
    print(f"ir_drop_sum: PASS {len(top)} rails at most {options.limit:g}%")


if __name__ == "__main__":
    main()
