#!/usr/bin/env python3
import argparse

import netlist_edit as edit

CONE_DEPTH = 4


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist in which one flop no longer sees the local reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--reset-flop", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, module = edit.load(arguments.netlist)
    flop = next((name for name in module.cells if name.startswith(arguments.flop + "$")), arguments.flop)
    reset = next((name for name in module.cells if name.startswith(arguments.reset_flop + "$")), arguments.reset_flop)
    for name in (flop, reset):
        if name not in module.cells:
            raise SystemExit(f"{name} is not in the netlist")

    # The reset stage holds the active-low reset, so its QN is low while the
    # reset is released. Every copy of it through buffers and inverters is
    # tied to its released value below.
    released = {}
    pending = [(module.cells[reset][1]["QN"][0], 0)]
    while pending:
        net, value = pending.pop()
        if net in released:
            continue
        released[net] = value
        for instance, pin in module.loads.get(net, []):
            if instance == "":
                continue
            cell, pins = module.cells[instance]
            if edit.graph.BUFFER.match(cell):
                pending.extend((output, value) for output in pins["Y"])
            elif edit.graph.INVERTER.match(cell):
                pending.extend((output, value ^ 1) for output in pins["Y"])

    # only gates that feed this flop alone are changed
    edits = []
    frontier = [module.cells[flop][1]["D"][0]]
    for _ in range(CONE_DEPTH):
        next_frontier = []
        for net in frontier:
            driver = module.drivers.get(net)
            if not driver or driver[0] == "" or len(module.loads.get(net, [])) != 1:
                continue
            cell, pins = module.cells[driver[0]]
            if cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
                continue
            for pin, bits in pins.items():
                if pin in edit.graph.CELL_OUTPUTS:
                    continue
                if bits[0] in released:
                    edits.append((driver[0], pin, released[bits[0]]))
                else:
                    next_frontier.append(bits[0])
        frontier = next_frontier
    if not edits:
        raise SystemExit(f"no reset input found in the logic before {flop}")

    for instance, pin, value in edits:
        text = edit.set_pin(text, instance, pin, f"1'b{value}")
        print(f"{instance} {pin} tied to {value}, so {flop} is no longer reset")
    edit.write(arguments.out, text)


if __name__ == "__main__":
    main()
