import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\]:.,;=]")

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+|CKBUF\w*)_ASAP7_75t_[RLS]+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[RLS]+$")


def plain(name):
    """Netlist and database spellings of one instance name agree once unescaped."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens_of(text):
    return TOKEN.findall(text)


def parse_expression(tokens, position, module):
    """One connection expression, as a list of bit names, most significant first."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            result.extend(part)
        return result, position + 1
    if "'" in token:
        width, value = token.split("'")
        radix = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
        count = int(width)
        return [f"1'b{(number >> index) & 1}" for index in range(count - 1, -1, -1)], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse(path):
    """Structural netlist as written by the layout tools: one module, named connections."""
    with open(path) as stream:
        text = stream.read()
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = tokens_of(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "endmodule":
            module = None
            if len(tokens) == 1:
                continue
            tokens = tokens[1:]
            head = tokens[0]
        if head == "module":
            module = Module(plain(tokens[1]))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {statement.strip()[:80]}")
        if head in ("input", "output", "inout", "wire"):
            position = 1
            width = None
            if tokens[1] == "[":
                width = (int(tokens[2]), int(tokens[4]))
                position = 6
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = plain(token)
                if width:
                    module.widths[name] = width
                if head != "wire":
                    module.ports[name] = head
            continue
        if head == "assign":
            equals = tokens.index("=")
            target, _ = parse_expression(tokens, 1, module)
            source, _ = parse_expression(tokens, equals + 1, module)
            if len(target) != len(source):
                raise ValueError(f"{path}: widths differ in {statement.strip()[:80]}")
            module.cells[f"assign {len(module.cells)}"] = ("assign", {"A": source, "Y": target})
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell = head
        instance = plain(tokens[1])
        body = tokens[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise ValueError(f"{path}: unparsed connection in {instance}")
            pin = body[position + 1]
            if body[position + 3] == ")":
                pins[pin] = []
                position += 4
                continue
            bits, position = parse_expression(body, position + 3, module)
            if body[position] != ")":
                raise ValueError(f"{path}: unparsed connection {pin} in {instance}")
            pins[pin] = bits
            position += 1
        module.cells[instance] = (cell, pins)
    return modules


def connect(module, directions):
    """Loads and drivers of every bit; directions gives the output pins of non-cell masters."""
    for name, direction in module.ports.items():
        for bit in module.bits(name):
            if direction == "input":
                module.drivers[bit] = ("", name)
            else:
                module.loads.setdefault(bit, []).append(("", bit))
    for instance, (cell, pins) in module.cells.items():
        outputs = directions.get(cell)
        for pin, bits in pins.items():
            if outputs is None:
                is_output = pin in CELL_OUTPUTS
            else:
                is_output = pin in outputs
            if outputs is not None and len(bits) > 1:
                high_first = list(range(len(bits) - 1, -1, -1))
                labels = [f"{pin}[{index}]" for index in high_first]
            else:
                labels = [pin] * len(bits)
            for bit, label in zip(bits, labels):
                if is_output:
                    module.drivers[bit] = (instance, label)
                else:
                    module.loads.setdefault(bit, []).append((instance, label))


def follow(module, net, is_endpoint):
    """Endpoints reached from a net through buffers and inverters, with the inversion of each path."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        bit, inversion = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin in module.loads.get(bit, []):
            if is_endpoint(instance, pin):
                reached.append((instance, pin, inversion))
                continue
            if instance == "":
                continue
            cell, pins = module.cells[instance]
            if cell == "assign":
                pending.append((pins["Y"][pins["A"].index(bit)], inversion))
            elif BUFFER.match(cell):
                pending.extend((output, inversion) for output in pins.get("Y", []))
            elif INVERTER.match(cell):
                pending.extend((output, inversion ^ 1) for output in pins.get("Y", []))
    return reached
