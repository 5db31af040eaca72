#!/usr/bin/env python3
"""Usage: scan_chains.py NETLIST --liberty LIB... --scan-in-pin SI --scan-enable-pin SE
                      --clock clk_adc=0-7 --clock pclk=8 [--exclude PATTERN...] [--description TSV]
                      [--plusargs FILE]"""

import argparse
import fnmatch
import sys
from collections import defaultdict

import netlist

parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist from scan_in to scan_out along the scan inputs.")
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--scan-in-pin", required=True)
parser.add_argument("--scan-enable-pin", required=True)
parser.add_argument("--clock", action="append", required=True, help="PORT=FIRST-LAST, the chains that it shifts")
parser.add_argument("--exclude", nargs="*", default=[], help="flops that stay off the chains")
parser.add_argument("--spares", help="spare flops, which stay off the chains until a change wires them in")
parser.add_argument("--description", help="the chains as the layout flow wrote them down, for the tester")
parser.add_argument("--plusargs", help="file for the lengths and inversions of the chains")
args = parser.parse_args()

cells = netlist.read_liberty(args.liberty)
module = netlist.read(args.netlist)

expected_clock = {}
for item in args.clock:
    port, chains = item.split("=")
    first, _, last = chains.partition("-")
    for chain in range(int(first), int(last or first) + 1):
        expected_clock[chain] = port
chain_count = len([bit for bit in module.port_bits("input") if bit.startswith("scan_in[")])
if sorted(expected_clock) != list(range(chain_count)):
    sys.exit(f"FAIL the netlist has {chain_count} scan inputs, the clocks name chains {sorted(expected_clock)}")

faults = []
drivers = {}
loads = defaultdict(list)
for instance in module.instances:
    cell = cells.get(instance.cell)
    if cell is None:
        if instance.pins:
            faults.append(f"cell {instance.cell} of {netlist.plain(instance.name)} is in no library")
        continue
    for pin, net in instance.pins.items():
        if cell.pins.get(pin) == "output":
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

# An assign passes its net on unchanged.
aliases = defaultdict(list)
for target, source in module.assigns:
    aliases[source].append(target)
    drivers[target] = (None, source)
outputs = set(module.port_bits("output"))
inputs = set(module.port_bits("input"))


def single_input(instance):
    """For a buffer or inverter, its input pin, output pin and inversion."""
    cell = cells[instance.cell]
    if cell.sequential or cell.clock_gate:
        return None
    ins = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(ins) != 1 or len(outs) != 1 or outs[0] not in cell.functions:
        return None
    low = netlist.evaluate(cell.functions[outs[0]], {ins[0]: 0})
    high = netlist.evaluate(cell.functions[outs[0]], {ins[0]: 1})
    if low == high:
        return None
    return ins[0], outs[0], low


def scan_flop(instance):
    cell = cells.get(instance.cell)
    return cell is not None and cell.sequential and args.scan_in_pin in cell.pins


def flop_outputs(instance):
    """Each connected output of a scan flop, with its inversion from the scan input."""
    cell = cells[instance.cell]
    values = {pin: 0 for pin in cell.pins}
    values[args.scan_enable_pin] = 1
    stored = {}
    for level in (0, 1):
        values[args.scan_in_pin] = level
        stored[level] = netlist.evaluate(cell.next_state, values)
    if stored[0] == stored[1]:
        raise ValueError(f"{instance.cell}: the scan input does not reach the state")
    result = []
    for pin, function in cell.functions.items():
        if pin not in instance.pins:
            continue
        state = {cell.state[0]: stored[0], cell.state[1]: 1 - stored[0]}
        result.append((instance.pins[pin], netlist.evaluate(function, state)))
    return result


def next_stops(net, inverted):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs and net.startswith("scan_out["):
            stops.append(("port", net, inverted))
        for target in aliases.get(net, []):
            pending.append((target, inverted))
        for instance, pin in loads.get(net, []):
            if pin == args.scan_in_pin and scan_flop(instance):
                stops.append(("flop", instance, inverted))
                continue
            buffer = single_input(instance)
            if buffer and buffer[0] == pin and buffer[1] in instance.pins:
                pending.append((instance.pins[buffer[1]], inverted ^ buffer[2]))
    return stops


def clock_root(instance):
    """The port that clocks a flop, and whether the clock arrives inverted."""
    cell = cells[instance.cell]
    pin = cell.clocked_on.strip("() ").lstrip("!")
    inverted = cell.clocked_on.count("!") % 2
    net = instance.pins.get(pin)
    for _ in range(256):
        if net in inputs:
            return net, inverted
        if net not in drivers:
            return None, inverted
        source, pin = drivers[net]
        if source is None:
            net = pin
            continue
        source_cell = cells[source.cell]
        if source_cell.clock_gate:
            net = source.pins.get(source_cell.gate_clock_pin)
            continue
        buffer = single_input(source)
        if not buffer:
            return None, inverted
        inverted ^= buffer[2]
        net = source.pins.get(buffer[0])
    return None, inverted


# Chains
on_chain = {}
chains = []
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    inverted = 0
    flops = []
    ending = None
    while ending is None:
        stops = next_stops(net, inverted)
        if len(stops) != 1:
            where = f"after {netlist.plain(flops[-1].name)}" if flops else "at scan_in"
            ending = f"{len(stops)} scan inputs or outputs {where}" if stops else f"broken {where}"
            break
        kind, target, inverted = stops[0]
        if kind == "port":
            ending = target
            break
        if target.name in on_chain:
            ending = f"joins chain {on_chain[target.name]} at {netlist.plain(target.name)}"
            break
        on_chain[target.name] = chain
        flops.append(target)
        onward = flop_outputs(target)
        if len(onward) != 1:
            ending = f"{len(onward)} connected outputs at {netlist.plain(target.name)}"
            break
        net, flip = onward[0]
        inverted ^= flip
    if not flops:
        faults.append(f"chain {chain} holds no flop")
    if ending != f"scan_out[{chain}]":
        faults.append(f"chain {chain} ends at {ending}" if ending.startswith("scan_out") else f"chain {chain}: {ending}")
    clocks = defaultdict(int)
    for flop in flops:
        port, clock_inverted = clock_root(flop)
        clocks[f"{'!' if clock_inverted else ''}{port}"] += 1
    wrong = {clock: count for clock, count in clocks.items() if clock != expected_clock[chain]}
    if wrong:
        faults.append(f"chain {chain} has flops on {', '.join(f'{count} on {clock}' for clock, count in wrong.items())}, "
                      f"not only {expected_clock[chain]}")
    chains.append((chain, len(flops), inverted, expected_clock[chain], flops))

# Full scan
flop_count = 0
excluded = 0
spares = 0
for instance in module.instances:
    cell = cells.get(instance.cell)
    if cell is None or not cell.sequential:
        continue
    flop_count += 1
    if args.spares and fnmatch.fnmatchcase(netlist.plain(instance.name), args.spares):
        spares += 1
        if instance.name in on_chain:
            faults.append(f"spare flop {netlist.plain(instance.name)} is on chain {on_chain[instance.name]}")
    elif any(fnmatch.fnmatchcase(netlist.plain(instance.name), pattern) for pattern in args.exclude):
        excluded += 1
        if instance.name in on_chain:
            faults.append(f"flop {netlist.plain(instance.name)} is excluded but on chain {on_chain[instance.name]}")
    elif not scan_flop(instance):
        faults.append(f"flop {netlist.plain(instance.name)} ({instance.cell}) has no scan input")
    elif instance.name not in on_chain:
        faults.append(f"scan flop {netlist.plain(instance.name)} is on no chain")

# The description must list each chain's flops in shift order, and the
# inversion at its scan output.
if args.description:
    described = defaultdict(list)
    with open(args.description) as description:
        header = description.readline().split()
        for line in description:
            row = dict(zip(header, line.split()))
            described[int(row["chain"])].append((row["position"], row["instance"].replace("\\", ""), row["inverted"]))
    for chain, length, inverted, _, flops in chains:
        rows = described.get(chain, [])
        names = [name for position, name, _ in rows if position != "out"]
        traced = [netlist.plain(flop.name) for flop in flops]
        ends = [int(flip) for position, _, flip in rows if position == "out"]
        if names != traced:
            first = next((index for index, pair in enumerate(zip(names, traced)) if pair[0] != pair[1]), min(len(names), len(traced)))
            faults.append(f"chain {chain} departs from the description at position {first}: "
                          f"{(names + ['(end)'])[first]} described, {(traced + ['(end)'])[first]} found")
        if ends != [inverted]:
            faults.append(f"chain {chain} ends {'inverted' if inverted else 'true'}, the description says {ends}")
    print(f"description {args.description}: {sum(len(rows) for rows in described.values())} rows")

print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  clock    first flop -> last flop")
for chain, length, inverted, clock, flops in chains:
    ends = f"{netlist.plain(flops[0].name)} -> {netlist.plain(flops[-1].name)}" if flops else "-"
    print(f"{chain:>5} {length:>6} {'yes' if inverted else 'no':>8}  {clock:8} {ends}")
print(f"{len(on_chain)} of {flop_count} flops on the chains, {excluded} excluded, {spares} spares")

if args.plusargs and not faults:
    with open(args.plusargs, "w") as plusargs:
        for chain, length, inverted, _, _ in chains:
            plusargs.write(f"+length{chain}={length} +inverted{chain}={inverted}\n")
for fault in faults[:20]:
    print(f"FAIL {fault}")
if len(faults) > 20:
    print(f"FAIL and {len(faults) - 20} more")
print("scan chains:", "failed" if faults else "traced")
sys.exit(1 if faults else 0)
