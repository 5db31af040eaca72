#!/usr/bin/env python3
"""Gate-level patch of an ECO: the fan-in cones of new and changed registers.

Usage: cones.py --new SYNTH.v --old FINAL.v --lib LIB... --changed NAME...
                --scan-exclude PATTERN... [--prefix eco1] --out PATCH.tcl

The cones are taken from the synthesized netlist of the patched RTL, back to
registers and ports, which have the same names in both netlists. A cone gate
whose function and inputs already exist in the frozen layout is reused instead
of copied. Gates of the frozen layout that only fed the old inputs of the
changed registers are swept.
"""

import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

PREFIX = "eco1"
SYMMETRIC = {}
# Largest support for which nets are compared by function
MOST_INPUTS = 10


def bitwise(expression, values, mask):
    """A Liberty function over truth-table bit vectors."""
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
            return mask ^ primary()
        if token == "(":
            value = either()
            take()
        elif token == "0":
            value = 0
        elif token == "1":
            value = mask
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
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

    return either()


def tcl(name):
    return "{" + netlist.plain(name) + "}"


class Design:
    def __init__(self, path, cells):
        self.module = netlist.read(path)
        self.cells = cells
        self.module.instances = [inst for inst in self.module.instances if inst.pins]
        self.instances = {netlist.plain(inst.name): inst for inst in self.module.instances}
        self.driver = {}
        self.loads = {}
        for inst in self.module.instances:
            cell = cells.get(inst.cell)
            if cell is None and not inst.pins:
                continue
            if cell is None:
                sys.exit(f"no Liberty cell {inst.cell}")
            for pin, net in inst.pins.items():
                if cell.pins.get(pin) == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.inputs = set(self.module.port_bits("input"))

    def kind(self, inst):
        cell = self.cells[inst.cell]
        if cell.sequential or cell.clock_gate:
            return "register"
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "")
            inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
            if len(inputs) == 1 and function == inputs[0]:
                return "buffer"
        return "gate"

    def signature(self, inst):
        """Output functions and input pin names, the same for every drive and Vt."""
        cell = self.cells[inst.cell]
        outputs = sorted((pin, cell.functions.get(pin, "").replace(" ", ""))
                         for pin, direction in cell.pins.items() if direction == "output")
        return tuple(outputs)

    def symmetric(self, inst):
        """True when every input pin can take any other's place."""
        cell = self.cells[inst.cell]
        if inst.cell in SYMMETRIC:
            return SYMMETRIC[inst.cell]
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        result = len(outputs) == 1 and len(inputs) <= 5 and outputs[0] in cell.functions
        if result:
            function = cell.functions[outputs[0]]
            for bits in range(1 << len(inputs)):
                values = {pin: (bits >> place) & 1 for place, pin in enumerate(inputs)}
                ones = sum(values.values())
                same = {pin: 1 if place < ones else 0 for place, pin in enumerate(inputs)}
                if netlist.evaluate(function, values) != netlist.evaluate(function, same):
                    result = False
                    break
        SYMMETRIC[inst.cell] = result
        return result

    def key(self, inst, inputs):
        """Signature and input nets, in pin order or as a set for a symmetric gate."""
        if self.symmetric(inst):
            return (self.signature(inst), tuple(sorted(net for _, net in inputs)))
        return (self.signature(inst), tuple(sorted(inputs)))

    def support(self, net, memo):
        """Registers and ports that a net depends on, or None past MOST_INPUTS."""
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in self.driver or self.kind(self.driver[net][0]) == "register":
            result = frozenset([net])
        else:
            inst, _ = self.driver[net]
            result = frozenset()
            for pin, input_net in inst.pins.items():
                if self.cells[inst.cell].pins.get(pin) != "input":
                    continue
                part = self.support(input_net, memo)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > MOST_INPUTS:
                    result = None
                    break
        memo[net] = result
        return result

    def table(self, net, patterns, mask, memo):
        """The net's truth table with its support nets given as patterns."""
        if net in patterns:
            return patterns[net]
        if net in memo:
            return memo[net]
        inst, pin = self.driver[net]
        cell = self.cells[inst.cell]
        values = {input_pin: self.table(input_net, patterns, mask, memo)
                  for input_pin, input_net in inst.pins.items() if cell.pins.get(input_pin) == "input"}
        memo[net] = bitwise(cell.functions[pin], values, mask)
        return memo[net]

    def through_buffers(self, net):
        """The net ahead of any buffers that drive this one."""
        while net in self.driver:
            inst, pin = self.driver[net]
            if self.kind(inst) != "buffer":
                break
            net = next(n for p, n in inst.pins.items() if self.cells[inst.cell].pins.get(p) == "input")
        return net


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--scan-exclude", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    # New cells and nets are named after the ECO, so a later ECO on the same
    # layout gives them names of its own
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()
    PREFIX = args.prefix

    cells = netlist.read_liberty(args.lib)
    new = Design(args.new, cells)
    old = Design(args.old, cells)

    # Registers to build: those new to the RTL and those whose input changed
    targets = []
    added_registers = []
    for name, inst in new.instances.items():
        if new.kind(inst) != "register":
            continue
        if name not in old.instances:
            targets.append(inst)
            added_registers.append(inst)
        elif name in args.changed:
            targets.append(inst)
    missing = set(args.changed) - {netlist.plain(inst.name) for inst in targets}
    if missing:
        sys.exit(f"changed registers not found: {sorted(missing)}")

    # Old and new nets at the cones' edges
    mapping = {}

    def boundary(net):
        if net in mapping:
            return mapping[net]
        if net not in new.driver:
            if net not in new.inputs:
                sys.exit(f"net {net} has no driver and is no input port")
            mapping[net] = ("old", net)
            return mapping[net]
        inst, pin = new.driver[net]
        name = netlist.plain(inst.name)
        if new.kind(inst) == "register" and name in old.instances:
            old_net = old.instances[name].pins.get(pin)
            if old_net is None:
                sys.exit(f"{name} has no pin {pin} in the layout")
            mapping[net] = ("old", old_net)
            return mapping[net]
        return None

    # Outputs of the new registers
    for inst in added_registers:
        for pin, net in inst.pins.items():
            if cells[inst.cell].pins.get(pin) == "output":
                mapping[net] = ("new", f"{PREFIX}_register_net_{len(mapping)}_{pin}")

    # Cone gates in order from the edges inwards
    order = []
    seen = set()
    buffered = {}

    def resolve(net):
        while net in buffered:
            net = buffered[net]
        return mapping.get(net) or boundary(net)

    def walk(net):
        if boundary(net) is not None:
            return
        inst, pin = new.driver[net]
        if new.kind(inst) == "register":
            return
        if new.kind(inst) == "buffer":
            source = next(n for p, n in inst.pins.items() if cells[inst.cell].pins.get(p) == "input")
            walk(source)
            buffered[net] = source
            return
        name = netlist.plain(inst.name)
        if name in seen:
            return
        seen.add(name)
        for input_pin, input_net in inst.pins.items():
            if cells[inst.cell].pins.get(input_pin) != "output":
                walk(input_net)
        order.append(inst)

    data_pins = {}
    for inst in targets:
        cell = cells[inst.cell]
        for pin, net in inst.pins.items():
            if cell.pins.get(pin) == "input" and not (cell.clocked_on and pin in cell.clocked_on):
                walk(net)
                data_pins.setdefault(netlist.plain(inst.name), []).append((pin, net))

    # Old gates by signature and canonical inputs, for reuse
    index = {}
    for inst in old.module.instances:
        if old.kind(inst) != "gate":
            continue
        key = old.key(inst, [(pin, old.through_buffers(net)) for pin, net in inst.pins.items()
                             if cells[inst.cell].pins.get(pin) == "input"])
        index.setdefault(key, inst)

    # Functions of the layout's nets of small support, grouped by support
    old_supports = {}
    by_support = {}
    for net, (inst, _) in old.driver.items():
        if old.kind(inst) == "register":
            continue
        support = old.support(net, old_supports)
        if support:
            by_support.setdefault(support, []).append(net)

    def new_support(net, memo):
        net = unbuffered(net)
        if net in memo:
            return memo[net]
        ref = mapping.get(net) or boundary(net)
        if ref is not None:
            result = old.support(ref[1], old_supports) if ref[0] == "old" else frozenset([("register", net)])
        else:
            inst, _ = new.driver[net]
            result = frozenset()
            for pin, input_net in inst.pins.items():
                if cells[inst.cell].pins.get(pin) != "input":
                    continue
                part = new_support(input_net, memo)
                if part is None:
                    result = None
                    break
                result |= part
                if len(result) > MOST_INPUTS:
                    result = None
                    break
        memo[net] = result
        return result

    def new_table(net, patterns, mask, memo, old_memo):
        net = unbuffered(net)
        if net in memo:
            return memo[net]
        ref = mapping.get(net) or boundary(net)
        if ref is not None:
            if ref[0] == "old":
                return old.table(ref[1], patterns, mask, old_memo)
            return patterns[("register", net)]
        inst, pin = new.driver[net]
        cell = cells[inst.cell]
        values = {input_pin: new_table(input_net, patterns, mask, memo, old_memo)
                  for input_pin, input_net in inst.pins.items() if cell.pins.get(input_pin) == "input"}
        memo[net] = bitwise(cell.functions[pin], values, mask)
        return memo[net]

    def unbuffered(net):
        while net in buffered:
            net = buffered[net]
        return net

    # Each cone gate is found in the layout by its structure, then by its
    # function over the same registers and ports, or else copied
    structural = 0
    functional = 0
    support_memo = {}
    for inst in order:
        outputs = [(pin, net) for pin, net in inst.pins.items() if cells[inst.cell].pins.get(pin) == "output"]
        inputs = [(pin, resolve(net)) for pin, net in inst.pins.items() if cells[inst.cell].pins.get(pin) == "input"]
        if all(ref and ref[0] == "old" for _, ref in inputs):
            key = new.key(inst, [(pin, old.through_buffers(ref[1])) for pin, ref in inputs])
            match = index.get(key)
            if match is not None:
                for pin, net in outputs:
                    mapping[net] = ("old", match.pins[pin])
                structural += 1
                continue
        if len(outputs) != 1:
            continue
        net = outputs[0][1]
        support = new_support(net, support_memo)
        if not support or support not in by_support:
            continue
        variables = sorted(support)
        mask = (1 << (1 << len(variables))) - 1
        patterns = {}
        for place, variable in enumerate(variables):
            pattern = 0
            for row in range(1 << len(variables)):
                if (row >> place) & 1:
                    pattern |= 1 << row
            patterns[variable] = pattern
        old_memo = {}
        wanted = new_table(net, patterns, mask, {}, old_memo)
        for candidate in by_support[support]:
            if old.table(candidate, patterns, mask, old_memo) == wanted:
                mapping[net] = ("old", old.through_buffers(candidate))
                functional += 1
                break

    # Gates still needed by the registers, copied from the synthesized netlist
    copy_names = {}
    needed = []
    visited = set()

    def need(net):
        net = unbuffered(net)
        if net in mapping or boundary(net) is not None:
            return
        inst, _ = new.driver[net]
        name = netlist.plain(inst.name)
        if name in visited:
            return
        visited.add(name)
        for pin, input_net in inst.pins.items():
            if cells[inst.cell].pins.get(pin) == "input":
                need(input_net)
        needed.append(inst)

    for name, pins in data_pins.items():
        for pin, net in pins:
            need(net)

    def resolve(net):
        net = unbuffered(net)
        if net in copy_names:
            return copy_names[net]
        return mapping.get(net) or boundary(net)

    copied = []
    for counter, inst in enumerate(needed, 1):
        gate = f"{PREFIX}_gate_{counter}"
        for pin, net in inst.pins.items():
            if cells[inst.cell].pins.get(pin) == "output":
                copy_names[net] = ("new", f"{PREFIX}_net_{counter}_{pin}")
        pins = [(pin, resolve(net)) for pin, net in inst.pins.items()]
        copied.append((gate, inst.cell, pins))
    reused = structural + functional

    # Gates of the layout that fed only the old inputs of changed registers
    removed = []
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net in new.module.port_bits("output"):
        load_count[net] = load_count.get(net, 0) + 1
    used = set()
    for _, _, pins in copied:
        for _, ref in pins:
            if ref and ref[0] == "old":
                used.add(ref[1])
    for name in args.changed:
        for pin, net in data_pins.get(name, []):
            ref = resolve(net)
            if ref[0] == "old":
                used.add(ref[1])
    for name in args.changed:
        inst = old.instances[name]
        stack = []
        for pin, _ in data_pins[name]:
            old_net = inst.pins[pin]
            load_count[old_net] -= 1
            stack.append(old_net)
        while stack:
            net = stack.pop()
            if load_count.get(net, 0) > 0 or net in used or net not in old.driver:
                continue
            driver, _ = old.driver[net]
            if old.kind(driver) == "register" or netlist.plain(driver.name) in removed:
                continue
            outputs = [n for p, n in driver.pins.items() if cells[driver.cell].pins.get(p) == "output"]
            if any(load_count.get(n, 0) > 0 or n in used for n in outputs):
                continue
            removed.append(netlist.plain(driver.name))
            for pin, input_net in driver.pins.items():
                if cells[driver.cell].pins.get(pin) == "input":
                    load_count[input_net] -= 1
                    stack.append(input_net)

    def excluded(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.scan_exclude)

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/eco1/cones.py from {args.new} and {args.old}\n")
        out.write(f"# {len(order)} cone gates: {len(copied)} copied, {structural} found in the layout by "
                  f"structure and {functional} by function; "
                  f"{len(added_registers)} new registers; {len(removed)} gates swept\n\n")
        out.write("set eco_gates {\n")
        for gate, master, pins in copied:
            connections = " ".join(f"{{{pin} {ref[0]} {tcl(ref[1])}}}" for pin, ref in pins)
            out.write(f"  {{{gate} {master} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_registers {\n")
        for inst in added_registers:
            name = netlist.plain(inst.name)
            connections = " ".join(f"{{{pin} {ref[0]} {tcl(ref[1])}}}" for pin, ref in
                                   ((pin, resolve(net))
                                    for pin, net in inst.pins.items()
                                    if not (cells[inst.cell].clocked_on and pin in cells[inst.cell].clocked_on)))
            scan = 0 if excluded(name) else 1
            out.write(f"  {{{tcl(name)} {inst.cell} {scan} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_changed {\n")
        for name in args.changed:
            connections = " ".join(f"{{{pin} {ref[0]} {tcl(ref[1])}}}" for pin, ref in
                                   ((pin, resolve(net)) for pin, net in data_pins[name]))
            out.write(f"  {{{tcl(name)} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_swept {\n")
        for name in removed:
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")
    print(f"{len(order)} cone gates: {len(copied)} copied, {structural} found by structure, "
          f"{functional} by function; "
          f"{len(added_registers)} new registers; {len(removed)} swept")


if __name__ == "__main__":
    main()
