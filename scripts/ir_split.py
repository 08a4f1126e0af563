#!/usr/bin/env python3
import argparse
import json
import sys

TOTAL_LIMIT = 3.0
LEVEL_LIMIT = 1.5


def drop_of(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        return None, f"{level}: no sign-off report at {path}"
    except (OSError, json.JSONDecodeError) as error:
        return None, f"{level}: {path} cannot be read ({error})"

    if report.get("name") != level:
        return None, f"{level}: {path} is the report of {report.get('name')!r}"
    if report.get("early"):
        return None, f"{level}: {path} is an early run, which has no drop analysis"
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        ir_status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        return None, f"{level}: {path} has no ir_drop_pct figure (ir check: {ir_status})"
    return float(value), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--partition-name", default="tfb_channel")
    parser.add_argument("--top-name", default="tfb_core")
    args = parser.parse_args()

    drops = {}
    problems = []
    for level, path in ((args.partition_name, args.partition), (args.top_name, args.top)):
        value, problem = drop_of(path, level)
        if problem:
            problems.append(problem)
        else:
            drops[level] = value
            print(f"{level:12s} {value:6.3f} %  (limit {LEVEL_LIMIT} %)  {path}")

    for problem in problems:
        print(f"FAIL ir-split {problem}")
    if problems:
        return 1

    # The figure is the worst rail of each level, so the sum is an upper bound
    # of the drop seen at any cell of the partition.
    total = sum(drops.values())
    print(f"{'sum':12s} {total:6.3f} %  (limit {TOTAL_LIMIT} %)")
    over = [level for level, value in drops.items() if value > LEVEL_LIMIT]
    if over or total > TOTAL_LIMIT:
        reasons = [f"{level} over {LEVEL_LIMIT} %" for level in over]
        if total > TOTAL_LIMIT:
            reasons.append(f"sum over {TOTAL_LIMIT} %")
        print(f"FAIL ir-split {', '.join(reasons)}")
        return 1
    print(f"PASS ir-split partition {drops[args.partition_name]:.3f} % + top {drops[args.top_name]:.3f} % = {total:.3f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
