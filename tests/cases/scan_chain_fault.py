#!/usr/bin/env python3
import argparse
import csv

import netlist_edit as edit


def chain_flop(order_path, place):
    chain, position = (int(part) for part in place.split(":"))
    with open(order_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if int(row["chain"]) == chain and int(row["position"]) == position:
                return edit.graph.plain(row["instance"])
    raise SystemExit(f"no flop at chain {chain} position {position}")


def main():
    parser = argparse.ArgumentParser(description="A copy of a stitched netlist with one scan fault.")
    parser.add_argument("fault", choices=["swap", "cut", "bypass"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--at", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, module = edit.load(arguments.netlist)

    # each chain takes the other's tail
    if arguments.fault == "swap":
        first, second = (chain_flop(arguments.chains, place) for place in arguments.at)
        first_in = module.cells[first][1]["SI"][0]
        second_in = module.cells[second][1]["SI"][0]
        text = edit.set_pin(text, first, "SI", edit.net_expression(second_in))
        text = edit.set_pin(text, second, "SI", edit.net_expression(first_in))
        print(f"scan inputs of {first} and {second} swapped")

    # nothing shifted in before the cut comes out
    elif arguments.fault == "cut":
        flop = chain_flop(arguments.chains, arguments.at[0])
        text = edit.set_pin(text, flop, "SI", "1'b0")
        print(f"scan input of {flop} tied low")

    # the chain loses a bit where the clocks meet
    else:
        latches = sorted(name for name in module.cells if name.startswith("scan_lockup"))
        if not latches:
            raise SystemExit("no lockup latch in the netlist")
        wires = []
        for latch in latches:
            pins = module.cells[latch][1]
            text = edit.set_pin(text, latch, "Q", "")
            wires.append(f" assign {edit.net_expression(pins['Q'][0])} = {edit.net_expression(pins['D'][0])};\n")
            print(f"lockup latch {latch} passed by a wire")
        end = text.rindex("endmodule")
        text = text[:end] + "".join(wires) + text[end:]

    edit.write(arguments.out, text)


if __name__ == "__main__":
    main()
