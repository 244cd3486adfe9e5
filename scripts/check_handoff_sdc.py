#!/usr/bin/env python3
"""Compare each hand-off SDC's worst slack with that of the committed one.

Each prefix names a session's figures (PREFIX.slack) and its log
(PREFIX.log). A mode fails when a figure differs by more than the
tolerance, when a figure or file is missing, or when reading the hand-off
SDC printed a warning or error that reading the committed one did not.

usage: check_handoff_sdc.py [--tolerance PS] MODE COMMITTED HANDOFF [MODE COMMITTED HANDOFF ...]
"""
import argparse
import re
import sys

MESSAGE = re.compile(r"\[(WARNING|ERROR) ([A-Z]+-\d+)\]")


def read_slack(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            kind, corner, value = line.split("\t")
            figures[(kind, corner)] = float(value)
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def constraint_messages(path):
    """Message ids printed between the session's two markers around read_sdc."""
    found = set()
    inside = False
    seen_end = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("handoff: reading"):
                inside = True
            elif line.startswith("handoff: constraints read"):
                inside = False
                seen_end = True
            elif inside:
                found.update(match.group(2) for match in MESSAGE.finditer(line))
            if line.startswith("Error") or "[ERROR" in line:
                found.add("error: " + line.strip())
    if not seen_end:
        raise ValueError(f"{path}: the constraints were never read to the end")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if len(args.runs) % 3:
        parser.error("give MODE COMMITTED HANDOFF in threes")

    failed = 0
    print(f"{'mode':<8} {'check':<9} {'corner':<6} {'committed_ps':>12} {'handoff_ps':>11} {'diff_ps':>8}  verdict")
    for index in range(0, len(args.runs), 3):
        mode, committed, handoff = args.runs[index:index + 3]
        try:
            reference = read_slack(committed + ".slack")
            figures = read_slack(handoff + ".slack")
            extra = constraint_messages(handoff + ".log") - constraint_messages(committed + ".log")
        except (OSError, ValueError) as error:
            print(f"{mode:<8} FAIL: {error}")
            failed += 1
            continue
        for key in sorted(reference):
            kind, corner = key
            if key not in figures:
                print(f"{mode:<8} {kind:<9} {corner:<6} {reference[key]:>12.2f} {'missing':>11} {'':>8}  FAIL")
                failed += 1
                continue
            diff = figures[key] - reference[key]
            verdict = "pass" if abs(diff) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"{mode:<8} {kind:<9} {corner:<6} {reference[key]:>12.2f} {figures[key]:>11.2f} {diff:>8.2f}  {verdict}")
        for message in sorted(extra):
            print(f"{mode:<8} new message while reading the hand-off SDC: {message}  FAIL")
            failed += 1

    print(f"tolerance {args.tolerance} ps; {'FAIL' if failed else 'PASS'}" + (f" ({failed} failing)" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
