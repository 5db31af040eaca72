#!/usr/bin/env python3
"""Scale the capacitance of chosen nets in a SPEF, for an estimate of what
metal fill adds where the extraction did not see it.

Usage: spef_scale.py IN.spef OUT.spef FACTOR {all,clock,data}
Clock nets are those whose names hold clk or clock.
"""
import re
import sys


def main():
    source, target, factor, which = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    names = {}
    scale = False
    in_caps = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0] == "*NAME_MAP":
                pass
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            if words and words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                clock = re.search(r"clk|clock", name) is not None
                scale = which == "all" or (which == "clock") == clock
                if scale:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor!r}\n"
            elif words and words[0] == "*CAP":
                in_caps = True
            elif words and words[0] in ("*RES", "*END", "*CONN"):
                in_caps = False
            elif in_caps and scale and words and words[0].isdigit():
                line = " ".join(words[:-1] + [repr(float(words[-1]) * factor)]) + "\n"
            out.write(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
