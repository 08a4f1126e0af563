#!/usr/bin/env python3
import re
import sys

STAGES = ["u_rst_sync", "u_chan0/u_reset_sync", "u_chan1/u_reset_sync",
          "u_chan2/u_reset_sync", "u_chan3/u_reset_sync"]
PERIOD = 8.333

# Stated bounds of the core's resets: an edge
# at the core's pins takes a change of rst_core_n if the change comes more
# than LATEST before it, and never takes a change that comes more than EARLY
# after it. A fall is never taken by an edge before it.
LATEST = 3.5
EARLY = {"fall": 0.0, "rise": 0.2}


def read_log(path):
    corner = None
    values = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"PATH (fall|rise|clock) (max|min) (\S+)$", line)
            if match:
                current = match.groups()
                continue
            match = re.match(r"END (\w+)$", line)
            if match:
                corner = match.group(1)
                current = None
                continue
            if current is None:
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+data arrival time", line)
            if match and (current, "arrival") not in values:
                values[(current, "arrival")] = float(match.group(1))
            match = re.match(r"\s*(-?[0-9.]+)\s+slack", line)
            if match:
                values[(current, "slack")] = float(match.group(1))
    return corner, values


def window(values, stage, change):
    """Edges at the core's pins that take a change at t: never one before
    t + first, always one after t + last."""
    late = values[((change, "max", stage), "arrival")]
    early = values[((change, "min", stage), "arrival")]
    if change == "fall":
        setup = (values[(("clock", "max", stage), "arrival")]
                 + values[(("clock", "max", stage), "slack")] - PERIOD)
        hold = (values[(("clock", "min", stage), "arrival")]
                - values[(("clock", "min", stage), "slack")])
    else:
        setup = late + values[(("rise", "max", stage), "slack")] - PERIOD
        hold = early - values[(("rise", "min", stage), "slack")]
    return early, late, early - hold, late - setup


def main(paths):
    problems = []
    bounds = {}
    print("corner  change  synchronizer           reset arrival (ns)  an edge takes it: never before, always after")
    for path in paths:
        corner, values = read_log(path)
        if corner is None:
            problems.append(f"{path} has no END line")
            continue
        for change in ("fall", "rise"):
            for stage in STAGES:
                try:
                    early, late, first, last = window(values, stage, change)
                except KeyError as missing:
                    problems.append(f"{corner} {change} {stage}: no figure for {missing}")
                    continue
                print(f"{corner:6}  {change:6}  {stage:22} {early:6.3f} to {late:6.3f}     t + {first:.3f}, t + {last:.3f}")
                low, high = bounds.get(change, (first, last))
                bounds[change] = (min(low, first), max(high, last))
                if first <= -EARLY[change]:
                    problems.append(f"{corner} {stage}: an edge {-first:.3f} ns before the {change} can take it")
                if last >= LATEST:
                    problems.append(f"{corner} {stage}: an edge {last:.3f} ns after the {change} may miss it")
    for change, (low, high) in bounds.items():
        print(f"{change} at t: taken at the latest by the first edge after t + {high:.3f} ns, never by an edge before t {low:+.3f} ns")
    for problem in problems:
        print(f"FAIL reset-arrival: {problem}")
    if problems:
        sys.exit(1)
    print("PASS reset-arrival")


if __name__ == "__main__":
    main(sys.argv[1:])
