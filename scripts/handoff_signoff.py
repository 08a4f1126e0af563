#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The views must be those of the layout that the run judged. Anything the
# run read under build/ is a layout or a view, and a change there fails.
# Sources that changed since (constraints, RTL, configuration) are listed,
# so that the hand-off can say what the run did not see.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--accept", nargs="+", default=["PASS"], help="verdicts that may be handed off")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL {args.level}: no readable sign-off report ({error})")
        return 1

    problems = []
    if report.get("name") != args.level:
        problems.append(f"{args.report} is the report of {report.get('name')!r}")
    verdict = report.get("verdict")
    if verdict not in args.accept:
        problems.append(f"verdict {verdict}, not one of {' '.join(args.accept)}")

    changed = []
    for path, judged in sorted(report.get("inputs", {}).items()):
        current = checksum(path) if os.path.isfile(path) else None
        if current == judged:
            continue
        if path.startswith("build/"):
            problems.append(f"{path} is {'missing' if current is None else 'not the file that the run judged'}")
        else:
            changed.append(path)

    print(f"{args.level} {args.report}: verdict {verdict}, {len(report.get('inputs', {}))} inputs")
    for path in changed:
        print(f"{args.level} note: {path} changed since the sign-off run")
    for problem in problems:
        print(f"FAIL {args.level}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
