#!/usr/bin/env python3
"""Judge a routed level from the flow's own reports, for continuous integration.

Fails when the detailed router left a violation, or the flow's last timing
report reads a negative setup or hold slack, unless signoff/pending lists the
level's item: LEVEL:routing (or LEVEL:drc) for router violations,
flow:LEVEL:slack for slack. The slack item is the project's own, since the
flow counts port budgets from one register near the mean clock arrival
where the sign-off command's slack check counts from the mean itself. A missing report, an unread line or a report without both slacks
fails too.

usage: check_route.py LEVEL REPORTS_DIR PENDING
"""
import os
import re
import sys


def pending_items(path):
    items = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                items.add(line.split()[0])
    return items


def drc_markers(path):
    """Count the router's markers; every line must belong to one."""
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                count += 1
            elif count == 0 or not re.match(r"^(srcs:|bbox\s*=|comment:|type:)", text):
                raise ValueError(f"{path}:{number}: unread line: {text[:60]}")
    return count


def slacks(path):
    """Worst setup and hold slack in ps from the flow's timing summary."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("wns_ps", "tns_ps", "hold_wns_ps"):
                raise ValueError(f"{path}:{number}: unread line: {line.strip()[:60]}")
            found[fields[0]] = float(fields[1])
    for key in ("wns_ps", "hold_wns_ps"):
        if key not in found:
            raise ValueError(f"{path}: no {key}")
    return found["wns_ps"], found["hold_wns_ps"]


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    level, reports, pending_path = sys.argv[1:]
    failures = 0
    try:
        listed = pending_items(pending_path)
        drc_files = [os.path.join(reports, name) for name in ("5_route.drc", "5_eco.drc")]
        markers = {path: drc_markers(path) for path in drc_files}
        setup, hold = slacks(os.path.join(reports, "6_final.timing"))
    except (OSError, ValueError) as error:
        print(f"{level} route_check FAIL: {error}")
        return 1

    for path, count in markers.items():
        stage = os.path.basename(path)
        if count == 0:
            print(f"{level} router_violations {stage} 0 PASS")
        elif {f"{level}:routing", f"{level}:drc"} & listed:
            print(f"{level} router_violations {stage} {count} LISTED")
        else:
            print(f"{level} router_violations {stage} {count} FAIL (not in signoff/pending)")
            failures += 1

    for name, value in (("setup_wns_ps", setup), ("hold_wns_ps", hold)):
        if value >= 0:
            print(f"{level} {name} {value:.1f} PASS")
        elif f"flow:{level}:slack" in listed:
            print(f"{level} {name} {value:.1f} LISTED")
        else:
            print(f"{level} {name} {value:.1f} FAIL (not in signoff/pending)")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
