"""Antenna ratios on a level's GDS, with the metal and gates inside macros.

The kit's antenna deck counts a net as protected when any diffusion joins it
through the whole metal stack, so a gate whose driver is joined only by a
higher metal passes there although it is unprotected while the lower layers
are etched. This check runs a copy of that deck, made at run time in the
build folder and never committed, in which a diffusion protects a gate only
on the layers whose metal joins it, layer by layer. The copy is made by three
substitutions in the kit's deck, and each must match exactly once.

A gate whose cumulative metal ratio exceeds the limit of 200 but stays within
220 is listed and stands; one above 220, or any other antenna rule's item,
fails the check. A missing tool, deck, report or value fails it too.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

STAND = 220.0
LIMIT = 200.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}

# Each substitution: the text in the kit's deck and its replacement.
SUBSTITUTIONS = [
    # No net counts as protected by a diffusion anywhere on the net.
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # Each layer's ratio sees the diffusions joined up to that layer ...
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    # ... and a joined diffusion clears that layer's metal.
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message):
    print(f"FAIL antenna-gds: {message}")
    sys.exit(1)


def make_deck(kit_deck, deck):
    if not os.path.exists(kit_deck):
        fail(f"the kit's antenna deck {kit_deck} is missing")
    text = open(kit_deck).read()
    for old, new in SUBSTITUTIONS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's deck holds {count} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    script_dir = re.compile(r"^\s*script_dir = .*$", re.M)
    if len(script_dir.findall(text)) != 1:
        fail("the kit's deck does not set script_dir exactly once")
    text = script_dir.sub(f"script_dir = '{os.path.dirname(kit_deck)}'", text)
    os.makedirs(os.path.dirname(deck), exist_ok=True)
    with open(deck, "w") as out:
        out.write(text)


def read_report(path):
    """Each flagged gate by its polygon: the rules that flag it and the ratios."""
    if not os.path.exists(path):
        fail(f"no report {path}")
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    gates = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygons = [value for value in values if value.startswith("polygon:")]
        if len(polygons) != 1:
            fail(f"an item of {category} has {len(polygons)} polygons")
        ratios = {}
        for value in values:
            if value.startswith("polygon:"):
                continue
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if not match:
                fail(f"unread value {value!r} in {category}")
            ratios[match.group(1)] = float(match.group(2))
        gate = gates.setdefault(polygons[0], {"rules": {}, "cell": item.findtext("cell", "")})
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match and match.group(1) in CUMULATIVE:
            key = CUMULATIVE[match.group(1)]
            if key not in ratios:
                fail(f"an item of {category} has no {key}")
            gate["rules"][category] = ratios[key]
        else:
            gate["rules"][category] = None
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    work = os.path.abspath(args.work)
    deck = os.path.join(work, "antenna_strict.drc")
    make_deck(os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"), deck)
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}",
               "-rd", f"log={log}.deck"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (log {log})")

    gates = read_report(report)
    failed = 0
    stands = 0
    for polygon, gate in sorted(gates.items()):
        rules = gate["rules"]
        metal = {rule: ratio for rule, ratio in rules.items() if ratio is not None}
        other = sorted(rule for rule, ratio in rules.items() if ratio is None)
        worst = max(metal.values()) if metal else None
        order = sorted(metal, key=lambda rule: LAYERS.index(rule.split("_", 1)[1]))
        first = order[0] if order else None
        peak = next(rule for rule in order if metal[rule] == worst) if order else None
        if other or (worst is not None and worst > STAND):
            verdict = "FAIL"
            failed += 1
        else:
            verdict = "stands"
            stands += 1
        text = f"{verdict:6} {gate['cell']} gate {polygon[len('polygon: '):]}"
        if metal:
            text += (f": ratio {worst:.1f} ({peak.split('_', 1)[1]}; above {LIMIT:.0f} from "
                     f"{first.split('_', 1)[1]} up)")
        if other:
            text += f"; also {', '.join(other)}"
        print(text)
    print(f"antenna-gds {args.top}: {len(gates)} gates flagged, {stands} within {STAND:.0f} stand, {failed} fail")
    if failed:
        print(f"FAIL antenna-gds {args.top}")
        sys.exit(1)
    print(f"PASS antenna-gds {args.top}")


if __name__ == "__main__":
    main()
