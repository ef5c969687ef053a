# Flat netlist reader

import re

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def bits(name, width):
    """Return the bit names of a port or wire, LSB first."""
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return the modules of a gate-level Verilog file, with each connection split into bits."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    widths = {}
    position = 0
    module = None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def width():
        if tokens[position] != "[":
            return None
        take()
        high = int(take())
        take()
        low = int(take())
        take()
        return (high, low)

    def expression():
        """Return the bits of one connection, MSB first."""
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                if take() == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = clean(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                take()
                return list(reversed(bits(name, (high, low))))
            take()
            return [f"{name}[{high}]"]
        if name in widths:
            return list(reversed(bits(name, widths[name])))
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(clean(take()))
            modules[module.name] = module
            widths = {}
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            size = width()
            while True:
                name = clean(take())
                widths[name] = size
                if token != "wire":
                    for bit in bits(name, size):
                        module.ports[bit] = token
                if take() == ";":
                    break
        elif token == "assign":
            target = expression()
            take()
            value = expression()
            take()
            for left, right in zip(target, value):
                module.aliases[left] = right
        else:
            cell = clean(token)
            name = clean(take())
            pins = {}
            take()
            while tokens[position] != ")":
                if tokens[position] == ",":
                    take()
                    continue
                take()
                pin = clean(take())
                take()
                if tokens[position] == ")":
                    connection = []
                else:
                    connection = expression()
                take()
                pins[pin] = connection
            take()
            take()
            module.instances[name] = (cell, pins)
    return modules


def output_pins(model_files):
    """Return {cell: set of output pin names} from the simulation models."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)")
    output = re.compile(r"^\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in model_files:
        cell = None
        with open(path) as source:
            for line in source:
                match = header.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = output.match(line)
                if match and cell:
                    outputs[cell].add(match.group(1))
    return outputs
