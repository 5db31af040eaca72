#!/usr/bin/env python3
"""Usage: handoff_bad_views.py move-pin LEF OUT PIN MICRONS
          handoff_bad_views.py remove-arc LIBERTY OUT PIN TIMING_TYPE
          handoff_bad_views.py shift-arc LIBERTY OUT PIN TIMING_TYPE PICOSECONDS
"""

import re
import sys


def move_pin(source, out, pin, microns):
    """Shifts every shape of one LEF pin along x"""
    lines = open(source).read().split("\n")
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", pin]:
            inside = True
        elif words == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            coordinates = [float(word) for word in words[1:5]]
            coordinates[0] += microns
            coordinates[2] += microns
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = indent + "RECT  " + " ".join(f"{value:g}" for value in coordinates) + " ;"
            moved += 1
    if not moved:
        sys.exit(f"no RECT of pin {pin} in {source}")
    open(out, "w").write("\n".join(lines))
    print(f"{out}: {moved} shapes of {pin} moved by {microns:g} um")


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def timing_groups(text, pin, timing_type):
    """(start, end) of every timing() group of the pin with that timing_type"""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"no pin {pin}")
    pin_end = group_end(text, match.start())
    groups = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        if re.search(r"\btiming_type\s*:\s*" + timing_type + r"\s*;", text[start:end]):
            groups.append((start, end))
    if not groups:
        sys.exit(f"no {timing_type} arc on pin {pin}")
    return groups


def time_unit_ps(text):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        sys.exit("no time_unit of 1ps or 1ns")
    return 1.0 if match.group(1) == "ps" else 1000.0


def remove_arc(source, out, pin, timing_type):
    text = open(source).read()
    for start, end in reversed(timing_groups(text, pin, timing_type)):
        text = text[:start] + text[end:]
    open(out, "w").write(text)
    print(f"{out}: {timing_type} arc of {pin} removed")


def shift_arc(source, out, pin, timing_type, picoseconds):
    text = open(source).read()
    shift = picoseconds / time_unit_ps(text)

    def shifted(values):
        return re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:.6g}",
                      values.group(0))

    for start, end in reversed(timing_groups(text, pin, timing_type)):
        group = re.sub(r"values\s*\([^)]*\)", shifted, text[start:end])
        text = text[:start] + group + text[end:]
    open(out, "w").write(text)
    print(f"{out}: {timing_type} arc of {pin} shifted by {picoseconds:g} ps")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "move-pin" and len(arguments) == 4:
        move_pin(*arguments[:3], float(arguments[3]))
    elif command == "remove-arc" and len(arguments) == 4:
        remove_arc(*arguments)
    elif command == "shift-arc" and len(arguments) == 5:
        shift_arc(*arguments[:4], float(arguments[4]))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
