#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import netlist_graph as graph

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_[RLS]+$")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_[RLS]+$")


class ChainError(Exception):
    pass


def read_order(path):
    chains = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != ["chain", "position", "instance"]:
            raise SystemExit(f"{path}: header is {header}, not chain, position, instance")
        for number, row in enumerate(rows, start=2):
            if len(row) != 3 or not row[0].isdigit() or not row[1].isdigit():
                raise SystemExit(f"{path}:{number}: unparsed line {row}")
            chain, position, name = int(row[0]), int(row[1]), graph.plain(row[2])
            elements = chains.setdefault(chain, [])
            if position != len(elements):
                raise SystemExit(f"{path}:{number}: chain {chain} position {position} out of order")
            elements.append(name)
    return chains


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_scan_endpoint(module, block_master):
    def check(instance, pin):
        if instance == "":
            return pin.startswith("scan_out[")
        cell = module.cells[instance][0]
        if SCAN_FLOP.match(cell):
            return pin == "SI"
        if LATCH.match(cell) and instance.startswith("scan_lockup"):
            return pin == "D"
        if cell == block_master:
            return pin.startswith("scan_in[")
        return False
    return check


def step(module, net, expected, endpoint):
    reached = graph.follow(module, net, endpoint)
    if len(reached) != 1 or reached[0][:2] != expected:
        found = ", ".join(f"{instance or 'port'} {pin}" for instance, pin, _ in reached) or "nothing"
        raise ChainError(f"expected {expected[0] or 'port'} {expected[1]}, the path reaches {found}")
    return reached[0][2]


def bus_bit(pins, pin, index):
    bits = pins[pin]
    return bits[len(bits) - 1 - index]


def trace_module_chain(module, chain, elements, endpoint):
    """Flops and inversion from scan_in[chain] to scan_out[chain] of one module."""
    net = f"scan_in[{chain}]"
    flops = 0
    inversion = 0
    for position, name in enumerate(elements):
        if name not in module.cells:
            raise ChainError(f"position {position}: {name} is not in the netlist")
        cell, pins = module.cells[name]
        if SCAN_FLOP.match(cell):
            into, out, flop = "SI", "QN", 1
        elif LATCH.match(cell):
            into, out, flop = "D", "Q", 0
        else:
            raise ChainError(f"position {position}: {name} is a {cell}, neither scan flop nor latch")
        try:
            inversion ^= step(module, net, (name, into), endpoint)
        except ChainError as error:
            raise ChainError(f"position {position}: {error}")
        flops += flop
        inversion ^= flop
        net = pins[out][0]
    inversion ^= step(module, net, ("", f"scan_out[{chain}]"), endpoint)
    return flops, inversion


def main():
    parser = argparse.ArgumentParser(description="Expected length and polarity of every scan chain, "
                                     "traced through a netlist in stitching order.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = graph.parse(arguments.netlist)
    if len(modules) != 1:
        raise SystemExit(f"{arguments.netlist}: {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    directions = {}
    block = None
    block_results = {}
    block_order = {}

    # the block's own chains, traced once in its own netlist
    if arguments.block_netlist:
        blocks = graph.parse(arguments.block_netlist)
        if len(blocks) != 1:
            raise SystemExit(f"{arguments.block_netlist}: {len(blocks)} modules, expected one")
        block = next(iter(blocks.values()))
        directions[block.name] = {name for name, way in block.ports.items() if way == "output"}
        graph.connect(block, {})
        block_endpoint = is_scan_endpoint(block, None)
        block_order = read_order(arguments.block_chains)
        for chain, elements in sorted(block_order.items()):
            try:
                block_results[chain] = trace_module_chain(block, chain, elements, block_endpoint)
            except ChainError as error:
                block_results[chain] = error
    directions.setdefault("fakeram7_64x256", {"rd_out"})
    graph.connect(module, directions)
    endpoint = is_scan_endpoint(module, block.name if block else None)

    order = read_order(arguments.chains)
    chain_count = len(module.bits("scan_in"))
    block_instances = []
    if block:
        block_instances = sorted((name for name, (cell, _) in module.cells.items() if cell == block.name), key=natural)
    block_chains = len(block.bits("scan_in")) if block else 0

    lengths = []
    inversions = []
    traced = []
    for chain in range(chain_count):
        try:
            if chain in order:
                flops, inversion = trace_module_chain(module, chain, order[chain], endpoint)
                where = "own"
            elif block and chain < len(block_instances) * block_chains:
                instance = block_instances[chain // block_chains]
                inner = chain % block_chains
                where = f"{instance} chain {inner}"
                result = block_results.get(inner, ChainError(f"{block.name} has no chain {inner} in its order"))
                if isinstance(result, ChainError):
                    raise ChainError(f"inside {block.name} chain {inner}: {result}")
                flops, inversion = result
                pins = module.cells[instance][1]
                inversion ^= step(module, f"scan_in[{chain}]", (instance, f"scan_in[{inner}]"), endpoint)
                inversion ^= step(module, bus_bit(pins, "scan_out", inner), ("", f"scan_out[{chain}]"), endpoint)
            else:
                raise ChainError("no stitching order names this chain")
            print(f"chain {chain}: {where}, {flops} flops, {'inverting' if inversion else 'not inverting'}")
            lengths.append(flops)
            inversions.append(inversion)
            traced.append(1)
        except ChainError as error:
            print(f"chain {chain}: not as stitched: {error}")
            if chain in order:
                cells, names = module.cells, order[chain]
            else:
                cells, names = (block.cells, block_order.get(chain % block_chains, [])) if block else ({}, [])
            lengths.append(sum(1 for name in names if SCAN_FLOP.match(cells.get(name, ("",))[0])))
            inversions.append(lengths[-1] & 1)
            traced.append(0)

    with open(arguments.out, "w") as stream:
        stream.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inversions))}}};\n")
        stream.write(f"localparam bit CHAIN_TRACED [CHAIN_COUNT] = '{{{', '.join(map(str, traced))}}};\n")
        stream.write(f"localparam int LONGEST_CHAIN = {max(lengths) if lengths else 0};\n")
    print(f"{sum(traced)} of {chain_count} chains traced as stitched")


if __name__ == "__main__":
    sys.exit(main())
