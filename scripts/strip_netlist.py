#!/usr/bin/env python3
"""Usage: strip_netlist.py IN OUT [--remove-port NAME ...]"""

import argparse
import sys

import netlist

parser = argparse.ArgumentParser(description="Copies a netlist without some output ports and without cells that connect nothing.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

module = netlist.read(args.source)

# A removed port stays as a wire, so its driver keeps its load.
for port in args.remove_port:
    if port not in module.ports:
        sys.exit(f"{args.source} has no port {port}")
    kind, width = module.declarations.pop(port)
    if kind != "output":
        sys.exit(f"{port} is an {kind}; only outputs can be removed")
    module.ports.remove(port)
    module.wires.insert(0, (port, width))

# Taps, fill and decap
bare = [instance for instance in module.instances if not instance.pins]
module.instances = [instance for instance in module.instances if instance.pins]

netlist.write(module, args.target)
print(f"{args.target}: {len(module.instances)} cells, {len(bare)} bare cells and {len(args.remove_port)} ports removed")
