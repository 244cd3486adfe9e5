#!/usr/bin/env python3
# A copy of a tile netlist in which the first two-input AND of the return
# queue has become an OR. Every equivalence proof of the tile must find it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_R(\s+\\u_return_queue\.\S+)", re.M)
match = gate.search(text)
if not match:
    sys.exit(f"{source}: no AND2x2_ASAP7_75t_R in u_return_queue")
text = text[:match.start()] + match.group(1) + "OR2x2_ASAP7_75t_R" + match.group(2) + text[match.end():]
print(f"{target}: {match.group(2).strip()} is an OR2x2_ASAP7_75t_R")

with open(target, "w") as stream:
    stream.write(text)
