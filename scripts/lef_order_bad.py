#!/usr/bin/env python3
"""Usage: lef_order_bad.py REFERENCE.lef CANDIDATE.lef

The order compare must fail on the candidate with the shapes of pclk and
presetn exchanged. Exits 0 when it does.
"""
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, candidate = sys.argv[1:]
    text = Path(candidate).read_text()
    ports = {}
    for pin in ("pclk", "presetn"):
        found = re.search(rf"^(\s+PIN {pin}\n.*?)(\s+PORT\n.*?\s+END\n)(.*?^\s+END {pin}\s*$)", text, re.S | re.M)
        if not found:
            raise SystemExit(f"FAIL no port of {pin} in {candidate}")
        ports[pin] = found
    swapped = text.replace(ports["pclk"].group(0), "\x00").replace(ports["presetn"].group(0), "\x01")
    swapped = swapped.replace("\x00", ports["pclk"].group(1) + ports["presetn"].group(2) + ports["pclk"].group(3))
    swapped = swapped.replace("\x01", ports["presetn"].group(1) + ports["pclk"].group(2) + ports["presetn"].group(3))
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "swapped.lef"
        bad.write_text(swapped)
        result = subprocess.run([sys.executable, str(Path(__file__).with_name("lef_compare.py")), "--order",
                                 reference, str(bad)], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output")
    if result.returncode == 1 and "FAULT west edge:" in result.stdout:
        print("PASS the order compare fails on pclk and presetn swapped")
        return 0
    print("FAIL the order compare did not fail on pclk and presetn swapped")
    return 1


if __name__ == "__main__":
    sys.exit(main())
