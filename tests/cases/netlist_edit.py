import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import netlist_graph as graph  # noqa: E402

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    if SIMPLE.match(name):
        return name
    return "\\" + name + " "


def load(path):
    with open(path) as stream:
        text = stream.read()
    modules = graph.parse(path)
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    graph.connect(module, {})
    return text, module


def statement_span(text, instance):
    name = verilog_name(instance)
    match = re.search(r"(?<=\s)" + re.escape(name.rstrip()) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {instance} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, expression):
    """The netlist text with one single-bit pin of one instance reconnected."""
    start, end = statement_span(text, instance)
    body = text[start:end]
    connection = re.compile(r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)")
    if len(connection.findall(body)) != 1:
        raise SystemExit(f"pin {pin} of {instance} not found once")
    body = connection.sub(lambda _: f".{pin}({expression})", body)
    return text[:start] + body + text[end:]


def net_expression(bit):
    if bit.startswith("1'b"):
        return bit
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and SIMPLE.match(match.group(1)):
        return bit
    return verilog_name(bit)


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)
