#!/usr/bin/env python3
import argparse

import netlist_edit as edit


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with one input pin of one cell tied to a constant.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True, help="instance name, without the suffix that synthesis adds to flops")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", type=int, choices=[0, 1], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, module = edit.load(arguments.netlist)
    cell = next((name for name in module.cells if name.startswith(arguments.cell + "$")), arguments.cell)
    if cell not in module.cells:
        raise SystemExit(f"{arguments.cell} is not in the netlist")
    if arguments.pin in edit.graph.CELL_OUTPUTS or arguments.pin not in module.cells[cell][1]:
        raise SystemExit(f"{cell} has no input pin {arguments.pin}")

    text = edit.set_pin(text, cell, arguments.pin, f"1'b{arguments.value}")
    print(f"{arguments.pin} of {cell} tied to {arguments.value}")
    edit.write(arguments.out, text)


if __name__ == "__main__":
    main()
