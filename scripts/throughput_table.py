#!/usr/bin/env python3
"""Table of the throughput run's link rate at each entry count and seed."""
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
entries = [int(word) for word in sys.argv[2].split()]
seeds = [int(word) for word in sys.argv[3].split()]

faults = []
print(f"{'entries':>7}  " + "  ".join(f"seed {seed:<3}" for seed in seeds) + "  mean")
for count in entries:
    rates = []
    for seed in seeds:
        log = folder / str(count) / f"seed{seed}.log"
        text = log.read_text() if log.exists() else ""
        rate = re.search(r"^FIGURE link_probe_pct (\S+)$", text, re.M)
        seen = re.search(r"^FIGURE merge_entries (\d+)$", text, re.M)
        lines = [line.strip() for line in text.splitlines()]
        if not text:
            faults.append(f"{log}: missing")
        elif "simulator exit 0" not in lines:
            faults.append(f"{log}: the simulator failed")
        elif "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            faults.append(f"{log}: no BENCH PASS")
        elif rate is None or seen is None:
            faults.append(f"{log}: no link_probe_pct or merge_entries figure")
        elif int(seen.group(1)) != count:
            faults.append(f"{log}: the run read {seen.group(1)} entries from CONFIG, not {count}")
        else:
            rates.append(float(rate.group(1)))
            continue
        rates.append(None)
    cells = "  ".join(f"{rate:8.2f}" if rate is not None else f"{'-':>8}" for rate in rates)
    known = [rate for rate in rates if rate is not None]
    mean = f"{sum(known) / len(known):6.2f}" if known else "     -"
    print(f"{count:>7}  {cells}  {mean}")

for fault in faults:
    print(fault)
sys.exit(1 if faults else 0)
