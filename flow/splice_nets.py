#!/usr/bin/env python3
"""Splice the nets routed in a scratch layout into the layout they came from."""
import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, and the section's span."""
    found = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not found:
        raise SystemExit("no NETS section")
    entries = {}
    for entry in re.split(r"\n(?=    - )", found.group(2)):
        name = entry.split()[1]
        entries[name] = entry
    return entries, found.span(2)


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF whose open nets the scratch layout routed")
    parser.add_argument("scratch", help="DEF of the scratch session, routed nets regular, the rest special")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = open(args.layout).read()
    scratch = open(args.scratch).read()
    entries, span = net_entries(layout)
    routed, _ = net_entries(scratch)
    spliced = 0
    for name, entry in routed.items():
        # Held nets are listed there for their connections alone
        if "+ ROUTED" not in entry:
            continue
        if name not in entries:
            raise SystemExit(f"net {name} of the scratch layout is not in {args.layout}")
        if "+ ROUTED" in entries[name]:
            raise SystemExit(f"net {name} is routed in {args.layout} already")
        if connections(entry) != connections(entries[name]):
            raise SystemExit(f"net {name} connects other pins in the scratch layout")
        entries[name] = entry
        spliced += 1
    left = [name for name, entry in entries.items() if "+ ROUTED" not in entry and len(connections(entry)) > 1
            and not re.search(r"\+ USE (POWER|GROUND)", entry)]
    if left:
        raise SystemExit(f"{len(left)} nets stay open, such as {left[0]}")
    body = "\n".join(entries.values())
    open(args.output, "w").write(layout[:span[0]] + body + layout[span[1]:])
    print(f"splice: {spliced} nets routed in the scratch layout, {len(entries)} nets in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
