#!/usr/bin/env python3
"""Table of the probes and beats that the workload run carried, for each run and seed."""
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
entries = int(sys.argv[2])
runs = sys.argv[3].split()
seeds = [int(word) for word in sys.argv[4].split()]

faults = []
print(f"{'run':<8}  {'carried':<7}  " + "  ".join(f"seed {seed:<3}" for seed in seeds) + "  lowest")
for run in runs:
    carried = {"probes": [], "beats": []}
    for seed in seeds:
        log = folder / run / f"seed{seed}.log"
        text = log.read_text() if log.exists() else ""
        lines = [line.strip() for line in text.splitlines()]
        found = {kind: re.search(rf"^FIGURE {run}_{figure}_pct (\S+)$", text, re.M)
                 for kind, figure in (("probes", "probe"), ("beats", "beat"))}
        seen = re.search(r"^FIGURE merge_entries (\d+)$", text, re.M)
        fault = None
        if not text:
            fault = "missing"
        elif "simulator exit 0" not in lines:
            fault = "the simulator failed"
        elif "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            fault = "no BENCH PASS"
        elif None in found.values() or seen is None:
            fault = f"no {run}_probe_pct, {run}_beat_pct or merge_entries figure"
        elif int(seen.group(1)) != entries:
            fault = f"the run read {seen.group(1)} entries from CONFIG, not {entries}"
        if fault:
            faults.append(f"{log}: {fault}")
        for kind in carried:
            value = float(found[kind].group(1)) if fault is None else None
            if value is not None and value < 100.0:
                faults.append(f"{log}: {value:.2f}% of the offered {kind} carried")
            carried[kind].append(value)
    for kind, values in carried.items():
        cells = "  ".join(f"{value:8.2f}" if value is not None else f"{'-':>8}" for value in values)
        known = [value for value in values if value is not None]
        lowest = f"{min(known):6.2f}" if known else "     -"
        print(f"{run:<8}  {kind:<7}  {cells}  {lowest}")

for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
