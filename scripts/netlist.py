"""Flat gate-level Verilog as written by synthesis and the layout tools."""

import re
from dataclasses import dataclass, field

IDENTIFIER = r"(?:\\\S+(?:\s|$)|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENTIFIER}\s*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    declarations: dict = field(default_factory=dict)
    wires: list = field(default_factory=list)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)

    def port_bits(self, direction):
        """Every bit of the ports of one direction, as net names."""
        bits = []
        for port in self.ports:
            kind, width = self.declarations[port]
            if kind != direction:
                continue
            if width is None:
                bits.append(port)
            else:
                high, low = width
                bits.extend(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        return bits


def normal(token):
    """One spelling per name: an escaped name keeps its backslash and ends in
    one space, so that it stays apart from a bit of a bus."""
    token = token.strip()
    match = re.fullmatch(r"(\\\S+)\s*(.*)", token, re.S)
    if match:
        return match.group(1) + " " + re.sub(r"\s+", "", match.group(2))
    return re.sub(r"\s+", "", token)


def plain(name):
    """A name for messages."""
    return name.replace("\\", "").strip()


def read(path):
    """The single module of a flat netlist."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one module, found {len(modules)}")
    name, port_text, body = modules[0]
    module = Module(name=normal(name), ports=[normal(port) for port in port_text.split(",") if port.strip()])

    # Escaped names end at white space and may hold ';', so statements are
    # split on the semicolons outside them.
    statements = []
    current = []
    position = 0
    for match in re.finditer(r"\\\S+\s|;", body):
        if match.group() == ";":
            current.append(body[position:match.start()])
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(body[position:match.end()])
        position = match.end()
    if body[position:].strip():
        raise ValueError(f"{path}: text after the last statement")

    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
            names = [normal(item) for item in match.group(4).split(",")]
            for item in names:
                if keyword == "wire":
                    if item not in module.declarations:
                        module.wires.append((item, width))
                else:
                    module.declarations[item] = (keyword, width)
            continue
        if keyword == "assign":
            match = re.fullmatch(rf"assign\s+({NET})\s*=\s*({NET})", statement, re.S)
            if not match:
                raise ValueError(f"{path}: only plain assigns are read: {statement[:80]}")
            module.assigns.append((normal(match.group(1)), normal(match.group(2))))
            continue
        match = re.fullmatch(rf"({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unreadable statement: {statement[:80]}")
        if "{" in match.group(3):
            raise ValueError(f"{path}: concatenations are not read: {statement[:80]}")
        instance = Instance(cell=normal(match.group(1)), name=normal(match.group(2)))
        for pin, net in re.findall(rf"\.({IDENTIFIER})\s*\(\s*({NET})?\s*\)", match.group(3)):
            if net:
                instance.pins[normal(pin)] = normal(net)
        module.instances.append(instance)
    missing = [port for port in module.ports if port not in module.declarations]
    if missing:
        raise ValueError(f"{path}: ports without a direction: {missing[:5]}")
    return module


def write(module, path):
    def declare(keyword, name, width):
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        return f"  {keyword} {bits}{name};\n"

    with open(path, "w") as netlist:
        netlist.write(f"module {module.name}(" + ", ".join(module.ports) + ");\n")
        for port in module.ports:
            kind, width = module.declarations[port]
            netlist.write(declare(kind, port, width))
        for name, width in module.wires:
            netlist.write(declare("wire", name, width))
        for target, source in module.assigns:
            netlist.write(f"  assign {target} = {source};\n")
        for instance in module.instances:
            pins = ",\n".join(f"    .{pin}({net})" for pin, net in instance.pins.items())
            netlist.write(f"  {instance.cell} {instance.name} (\n{pins}\n  );\n")
        netlist.write("endmodule\n")


@dataclass
class Cell:
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    state: tuple = ()
    next_state: str = ""
    clocked_on: str = ""
    gate_clock_pin: str = ""
    sequential: bool = False
    clock_gate: bool = False
    physical: bool = False


LIBERTY_TOKENS = re.compile(
    r'\b(cell|pin|ff|latch|statetable|bus|bundle)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|(\{)|(\})'
    r'|\b(direction|function|next_state|clocked_on|clock_gate_clock_pin|clock_gating_integrated_cell'
    r'|is_physical_cell)\s*:\s*"?([^;"]*?)"?\s*;')


def read_liberty(paths):
    """Pins, their directions and functions, and the kind of every cell."""
    import gzip

    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKENS.finditer(text):
            group, name, opening, closing, attribute, value = match.groups()
            if group:
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(name.strip(), Cell())
                elif group == "pin" and cell is not None and stack[-2] == "cell":
                    pin = name.strip()
                elif group in ("ff", "latch", "statetable") and cell is not None and stack[-2] == "cell":
                    cell.sequential = True
                    if group == "ff":
                        cell.state = tuple(part.strip() for part in name.split(","))
            elif opening:
                stack.append("{")
            elif closing:
                ended = stack.pop() if stack else None
                if ended == "cell":
                    cell = None
                elif ended == "pin" and stack and stack[-1] == "cell":
                    pin = None
            elif cell is not None:
                if attribute == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif attribute == "is_physical_cell" and value.strip() == "true":
                    cell.physical = True
                elif attribute in ("next_state", "clocked_on") and stack[-1] == "ff" and stack[-2] == "cell":
                    setattr(cell, attribute, value.strip())
                elif attribute == "clock_gate_clock_pin" and pin is not None and value.strip() == "true":
                    cell.gate_clock_pin = pin
                elif pin is not None and stack[-1] == "pin":
                    if attribute == "direction":
                        cell.pins[pin] = value.strip()
                    elif attribute == "function":
                        cell.functions[pin] = value.strip()
    return cells


def evaluate(expression, values):
    """A Liberty function for the given input values, 0 or 1."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value ^ other if operator == "^" else value | other
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"unreadable: {expression}")
    return result
