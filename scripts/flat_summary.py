#!/usr/bin/env python3
import argparse
import sys

INSTANCES = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]


def number(text):
    return float(text) if text != "" else None


def read_results(paths):
    runs = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            sys.exit(f"FAIL flat-timing: {path} cannot be read ({error})")
        run = None
        for line in lines:
            fields = line.split("\t")
            kind = fields[0]
            if kind == "run":
                run = {"corner": fields[1], "mode": fields[2], "stage": fields[3], "file": path,
                       "boundary": {}, "clock": {}, "pairs": {}, "budget": {}, "unparsed": None, "slack": None}
                runs[(fields[1], fields[2])] = run
            elif run is None:
                sys.exit(f"FAIL flat-timing: {path} does not start with a run line")
            elif kind == "budget":
                run["budget"][fields[3]] = (fields[4], number(fields[5]), number(fields[6]))
            elif kind == "slack":
                run["slack"] = [float(value) for value in fields[3:7]]
            elif kind == "clock":
                run["clock"][fields[3]] = (number(fields[4]), number(fields[5]), int(fields[6]))
            elif kind == "boundary":
                key = (fields[4], fields[6])
                run["boundary"].setdefault(key, {})[fields[3]] = (number(fields[7]), fields[8] if len(fields) > 8 else "")
            elif kind == "pair":
                run["pairs"].setdefault(fields[3], []).append((fields[4], float(fields[5]), fields[6], fields[7]))
            elif kind == "unparsed":
                run["unparsed"] = int(fields[3])
            else:
                sys.exit(f"FAIL flat-timing: {path} has an unknown line: {line}")
    return runs


def check_complete(runs):
    problems = []
    for key, run in runs.items():
        if run["slack"] is None or run["unparsed"] is None or not run["budget"]:
            problems.append(f"{run['file']} is incomplete")
        elif run["unparsed"]:
            problems.append(f"{key[0]} {key[1]}: {run['unparsed']} boundary reports could not be read")
    return problems


def timing(runs, args):
    problems = check_complete(runs)
    stages = {run["stage"] for run in runs.values()}
    if "placed" in stages:
        print("Placed netlists without parasitics: wires are ideal and so are the clocks, "
              "so these are not sign-off figures.")
    print()
    print(f"{'corner':8s}{'mode':7s}{'setup WNS':>11s}{'setup TNS':>11s}{'hold WNS':>11s}{'hold TNS':>11s}")
    for (corner, mode), run in sorted(runs.items()):
        if run["slack"] is None:
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = run["slack"]
        print(f"{corner:8s}{mode:7s}{setup_wns:11.3f}{setup_tns:11.3f}{hold_wns:11.3f}{hold_tns:11.3f}")
        if setup_wns < 0:
            problems.append(f"setup misses by {-setup_wns:.3f} ns at {corner} {mode} (TNS {setup_tns:.3f} ns)")
        if hold_wns < 0:
            problems.append(f"hold misses by {-hold_wns:.3f} ns at {corner} {mode} (TNS {hold_tns:.3f} ns)")

    # Budget figures: the worst delay outside each partition instance, as
    # the partition's input or output delay would state it, against the
    # revised budget, in every corner and mode. The raw reset is held to the
    # top's bound instead.
    for side, label in (("max", "maximum, from the setup paths"), ("min", "minimum, from the hold paths")):
        for (corner, mode), run in sorted(runs.items()):
            if not run["boundary"]:
                continue
            shown = corner == ("slow" if side == "max" else "fast")
            if shown:
                print()
                print(f"Outside delay in ns at {corner} {mode}, {label}:")
                print(f"{'group':12s}{'dir':5s}{'budget':>8s}" + "".join(f"{name:>10s}" for name in INSTANCES))
            for group, _ in run["boundary"]:
                if group not in run["budget"]:
                    problems.append(f"{corner} {mode}: no budget for {group}")
            for group, (kind, high, low) in run["budget"].items():
                cells = run["boundary"].get((group, side), {})
                limit = high if side == "max" else (None if kind == "bound" else low)
                values = []
                for instance in INSTANCES:
                    value, pin = cells.get(instance, (None, ""))
                    over = False
                    if value is not None and limit is not None:
                        excess = value - limit if side == "max" else limit - value
                        if round(excess, 3) > 0:
                            over = True
                            word = "over" if side == "max" else "under"
                            problems.append(f"{corner} {mode} {instance} {group}: {side} {value:.3f} ns is {excess:.3f} ns "
                                            f"{word} its budget of {limit:g} ns (at {pin})")
                    values.append((f"{value:9.3f}" + ("*" if over else " ")) if value is not None else f"{'-':>9s} ")
                if shown:
                    budget = f"{limit:8g}" if limit is not None else f"{'-':>8s}"
                    print(f"{group:12s}{kind:5s}{budget}" + "".join(f"{value:>10s}" for value in values))
            if shown:
                print("A * marks a figure beyond its budget.")

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("corner,mode,instance,group,side,outside_ns,pin\n")
            for (corner, mode), run in sorted(runs.items()):
                for (group, side), cells in sorted(run["boundary"].items()):
                    for instance, (value, pin) in sorted(cells.items()):
                        shown = f"{value:.3f}" if value is not None else ""
                        handle.write(f"{corner},{mode},{instance},{group},{side},{shown},{pin}\n")

    print()
    if problems:
        for problem in problems:
            print(f"FAIL flat-timing {problem}")
        return 1
    print(f"PASS flat-timing {len(runs)} corner and mode runs" + (" (placed netlists)" if "placed" in stages else ""))
    return 0


def skew(runs, limit):
    problems = check_complete(runs)
    placed = [key for key, run in runs.items() if run["stage"] != "routed"]
    if placed:
        print(f"FAIL clock-skew the flat runs are on placed netlists, which have no clock tree "
              f"({', '.join(' '.join(key) for key in placed)}); the check needs the routed levels")
        return 1

    print(f"{'corner':8s}{'mode':7s}{'level':9s}{'pin':>9s}{'mean':>9s}{'inside':>9s}{'to top':>9s}{'flops':>7s}")
    for (corner, mode), run in sorted(runs.items()):
        if "top" not in run["clock"]:
            problems.append(f"{corner} {mode}: no clock arrival of the top's registers")
            continue
        top_mean = run["clock"]["top"][1]
        print(f"{corner:8s}{mode:7s}{'top':9s}{'':>9s}{top_mean:9.3f}{'':>9s}{'':>9s}{run['clock']['top'][2]:7d}")
        for instance in INSTANCES:
            if instance not in run["clock"] or run["clock"][instance][0] is None:
                problems.append(f"{corner} {mode}: no clock arrival at the pin of {instance}")
                continue
            pin, mean, count = run["clock"][instance]
            if count == 0:
                problems.append(f"{corner} {mode}: no register of {instance} has a clock arrival")
                continue
            offset = mean - top_mean
            print(f"{corner:8s}{mode:7s}{instance:9s}{pin:9.3f}{mean:9.3f}{mean - pin:9.3f}{offset:9.3f}{count:7d}")
            if abs(offset) > limit:
                problems.append(f"{corner} {mode}: the registers of {instance} are clocked {offset * 1000:.0f} ps "
                                f"from the top's on average (limit {limit * 1000:.0f} ps)")

        for instance in INSTANCES:
            for group, value, start, end in run["pairs"].get(instance, []):
                if abs(value) > limit:
                    problems.append(f"{corner} {mode} {instance} {group}: {value * 1000:.0f} ps between "
                                    f"{start} and {end} (limit {limit * 1000:.0f} ps)")
        worst = max((abs(pair[1]) for pairs in run["pairs"].values() for pair in pairs), default=None)
        if worst is None:
            problems.append(f"{corner} {mode}: no register-to-register path crosses a partition pin")
        else:
            print(f"{corner:8s}{mode:7s}worst skew across a partition pin {worst * 1000:.0f} ps")

    if problems:
        for problem in problems:
            print(f"FAIL clock-skew {problem}")
        return 1
    print(f"PASS clock-skew within {limit * 1000:.0f} ps in {len(runs)} corner and mode runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="result files of the flat runs")
    parser.add_argument("--skew", type=float, help="judge the clock skew with this limit in ns")
    parser.add_argument("--csv", help="file for every boundary figure")
    args = parser.parse_args()
    runs = read_results(args.results)
    if not runs:
        print("FAIL flat-timing: no runs")
        return 1
    if args.skew is not None:
        return skew(runs, args.skew)
    return timing(runs, args)


if __name__ == "__main__":
    sys.exit(main())
