#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a flat netlist with some outputs of its top made internal wires.")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("netlist")
parser.add_argument("copy")
options = parser.parse_args()

with open(options.netlist) as stream:
    text = stream.read()

header = re.search(r"^module\s+" + re.escape(options.top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{options.netlist}: no module {options.top}")
ports = [port.strip() for port in header.group(1).split(",")]
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

for port in options.drop_output:
    if port not in ports:
        sys.exit(f"{options.netlist}: {options.top} has no port {port}")
    ports.remove(port)

    # the driver stays, and drives a wire that nothing reads
    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        sys.exit(f"{options.netlist}: no output declaration of {port}")

port_list = ",\n    ".join(ports)
text = text[:header.start()] + f"module {options.top} ({port_list});" + body + text[body_end:]

with open(options.copy, "w") as stream:
    stream.write(text)
