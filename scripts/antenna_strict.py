#!/usr/bin/env python3
"""Usage: antenna_strict.py GDS --work FOLDER [--top CELL] [--threads N] [--timeout S] [--as-shipped]"""

import argparse
import collections
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser(description="Runs IHP SG13G2's antenna deck with each layer's protection judged on the net as built up to that layer.")
parser.add_argument("gds")
parser.add_argument("--work", required=True, help="folder for the edited deck, its log and its report")
parser.add_argument("--top", default="raisin_dec")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--as-shipped", action="store_true", help="run the kit's deck without the edits, for comparison")
args = parser.parse_args()
label = "KIT DECK" if args.as_shipped else "STRICT"


def stop(message):
    print(f"ANTENNA {label} ERROR: {message}")
    sys.exit(2)


kit_decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(kit_decks, "antenna.drc")
rules_json = os.path.join(kit_decks, "sg13g2_tech_default.json")
for path in (args.gds, kit_deck, rules_json):
    if not os.path.isfile(path):
        stop(f"missing {path}")

# Deck edits
# The kit decides protection once, from every source or drain area on the
# finished net, so a driver that only a higher metal joins also protects the
# gate while the lower metals are etched. Here each layer's ratio is taken
# with the net as it stands at that layer, and is dropped only when that
# partial net already reaches more than 0.16 um2 of source or drain. The
# whole-net flag is cleared, so every gate is held to the limits without a
# diode on the layers where it was unprotected.
edits = [
    ("    { var => eval(layer.to_s) },\n",
     "    { var => eval(layer.to_s), 'drain' => diode },\n"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(drain) > 0.16 ? 0.0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    ("logger.info('Starting IHP-SG13G2 DRC rules.')\n",
     "logger.info('Starting IHP-SG13G2 DRC rules, protection judged layer by layer.')\n"),
]
if args.as_shipped:
    edits = []
with open(kit_deck) as source:
    deck = source.read()
for old, new in edits:
    count = deck.count(old)
    if count != 1:
        stop(f"edit matched {count} times instead of once in {kit_deck}: {old.strip()}")
    deck = deck.replace(old, new)

os.makedirs(args.work, exist_ok=True)
name = "antenna_kit" if args.as_shipped else "antenna_strict"
strict_deck = os.path.join(args.work, f"{name}.drc")
report = os.path.join(args.work, f"{name}.lyrdb")
log = os.path.join(args.work, f"{name}.log")
with open(strict_deck, "w") as target:
    target.write(deck)
if os.path.exists(report):
    os.remove(report)

# Deck run
# The copy lives outside the kit, so the rule values are passed by path.
command = [args.klayout, "-b", "-r", strict_deck,
           "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
           "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}",
           "-rd", f"drc_json={rules_json}", "-rd", f"drc_json_default={rules_json}"]
print(" ".join(command), flush=True)
start = time.time()
try:
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    stop(f"no result after {args.timeout:.0f} s, see {log}")
seconds = time.time() - start
if status != 0:
    with open(log) as output:
        print("".join(output.readlines()[-15:]), end="")
    stop(f"KLayout exited with {status}, see {log}")

# Report summary
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    stop(f"cannot read {report}: {error}")
items = root.find("items")
if root.find("categories") is None or items is None:
    stop(f"{report} has no categories or items")
rules = [category.findtext("name") for category in root.find("categories")]
markers = collections.Counter()
worst = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    if rule not in rules:
        stop(f"{report} holds a marker of unknown rule {rule!r}")
    markers[rule] += 1

    # Ratio markers carry their net's figures as tagged values. A metal rule
    # is judged on m1_ratio and the sum_m1_* totals, a via rule on sum_v1*.
    figures = {}
    place = ""
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("[#"):
            name, _, figure = text[2:].partition("] float:")
            figures[name] = float(figure)
        elif not place:
            place = text.split("(", 1)[-1].split(";", 1)[0]
    if rule.startswith(("Ant.b_", "Ant.e_")):
        names = [name for name in figures if name == "m1_ratio" or name.startswith("sum_m1")]
    elif rule.startswith(("Ant.d_", "Ant.f_")):
        names = [name for name in figures if name.startswith("sum_v1")]
    else:
        names = []
    if names:
        ratio = max(figures[name] for name in names)
        if ratio > worst.get(rule, (-1.0, ""))[0]:
            worst[rule] = (ratio, place)

print(f"deck ran {seconds:.0f} s on {args.gds} ({args.top}), {len(rules)} rules, report {report}")
print(f"{'rule':<18} {'markers':>8} {'worst ratio':>12}  at gate (um)")
for rule in rules:
    if markers[rule]:
        ratio, place = worst.get(rule, (None, ""))
        figure = "-" if ratio is None else f"{ratio:.1f}"
        print(f"{rule:<18} {markers[rule]:>8} {figure:>12}  {place}")
total = sum(markers.values())
if worst:
    rule = max(worst, key=lambda name: worst[name][0])
    print(f"worst antenna ratio {worst[rule][0]:.1f} ({rule})")
if total:
    print(f"ANTENNA {label} FAIL: {total} markers in {len(markers)} rules")
    sys.exit(1)
print(f"ANTENNA {label} PASS: no markers")
