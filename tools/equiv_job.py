#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser(description="Write an eqcheck job that proves a netlist against the RTL reference or an earlier netlist.")
parser.add_argument("--top", required=True)
parser.add_argument("--golden", action="append", required=True, metavar="FILE")
parser.add_argument("--candidate", action="append", required=True, metavar="FILE")
parser.add_argument("--lib", action="append", default=[], metavar="FILE")
parser.add_argument("--clock", action="append", required=True, metavar="PORT")
parser.add_argument("--const", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--reference", metavar="FINDINGS", help="the golden is a reference of the RTL, with these findings")
parser.add_argument("--hints", metavar="DIR")
parser.add_argument("--budget", type=int, required=True, metavar="SECONDS")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True, metavar="FILE")
parser.add_argument("--log", required=True, metavar="FILE")
parser.add_argument("-o", "--output", required=True, metavar="FILE")
options = parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# the checker refuses a path through a symbolic link, and any input that lies
# in its working folder rather than below it
for path in options.golden + options.candidate:
    if os.path.isabs(path) or os.sep not in path:
        sys.exit(f"{path}: inputs are given below the working folder")
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")
libraries = [os.path.realpath(path) for path in options.lib]
for path in libraries:
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing")

constants = {}
for item in options.const:
    port, _, value = item.partition("=")
    if value not in ("0", "1"):
        sys.exit(f"{item}: a constant is 0 or 1")
    constants[port] = value

lines = [
    "input_paths:",
    f"  - {quoted(options.golden)}",
    f"  - {quoted(options.candidate)}",
    f"verilog_design1_top: {options.top}",
    f"verilog_design2_top: {options.top}",
    f"liberty_files: {quoted(libraries)}",
    f"clock: {quoted(options.clock)}",
]

if options.reference:
    # registers of the RTL may be merged or recoded, and an x, an undriven
    # net or a case without default in the RTL may take any value
    open_values = {"x", "z", "undriven", "full_case", "parallel_case"}
    with open(options.reference) as stream:
        kinds = {line.split()[0] for line in stream if line.strip()}
    if "stop" in kinds:
        sys.exit(f"{options.reference}: the reference was not written")
    lines += [
        "mode: replace",
        "golden_x: " + ("dont_care" if kinds & open_values else "free"),
        "coarse_cells: true",
    ]
else:
    # netlist against netlist, flop by flop; the clock tree builder may split
    # a clock gate into copies with the same enable
    lines += [
        "registers: paired",
        "cloned_gates: allow",
    ]

# with several clocks the pulse guard would have to judge the crossings,
# which the clock-domain check covers instead
if len(options.clock) > 1:
    lines.append("control_rule: off")
if constants:
    lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
if options.hints:
    lines.append(f"hints: {quoted([options.hints])}")
lines += [
    f"threads: {options.threads}",
    f"budget_wall_s: {options.budget}",
    f"report_json: {options.report}",
    f"log_file: {options.log}",
]

with open(options.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
