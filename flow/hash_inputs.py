#!/usr/bin/env python3
"""Writes the SHA-256 of a stage's inputs, touching the file only when they changed.

Usage: hash_inputs.py TARGET SETTINGS FILE...
"""

import hashlib
import sys


def main():
    target, settings, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    lines = [f"settings  {settings}\n"]
    for path in sorted(set(paths)):
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}\n")
    text = "".join(lines)
    try:
        with open(target) as old:
            if old.read() == text:
                return 0
    except FileNotFoundError:
        pass
    with open(target, "w") as new:
        new.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
