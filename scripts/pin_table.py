#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ROWS = [
    ("Spike", [r"spike_.*"]),
    ("Register port", [r"reg_.*"]),
    ("Drain", [r"drain_valid", r"drain_addr\[\d+\]", r"drain_ready", r"drain_rvalid", r"drain_rdata\[\d+\]"]),
    ("Drain idle flag", [r"drain_idle"]),
    ("Self-test", [r"bist_.*"]),
    ("Scan control", [r"scan_mode", r"scan_en"]),
    ("Scan data", [r"scan_in\[\d+\]", r"scan_out\[\d+\]"]),
    ("Clocks", [r".*_clk"]),
    ("Resets", [r".*_rst_n"]),
]


def fail(text):
    print(f"pin_table: {text}", file=sys.stderr)
    sys.exit(1)


def read_abstract(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[pin]["shapes"].append((layer, x0, y0, x1, y1))
            elif pin and words == ["END", pin]:
                pin = None
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins


# Budgets and loads of the func constraints, by port
def read_constraints(path):
    budgets = defaultdict(dict)
    loads = {}
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        delay = re.match(r"set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\b.*"
                         r"\[get_ports \{(\S+)\}\]\s*$", line)
        load = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{(\S+)\}\]\s*$", line)
        if delay:
            kind, value, clock, side, port = delay.groups()
            budgets[port][(kind, side)] = float(value)
            budgets[port]["clock"] = clock
        elif load:
            loads[load.group(2)] = float(load.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay", "set_load")):
            fail(f"{path}: line not read: {line[:80]}")
    return budgets, loads


def number(value):
    return f"{value:,.2f}"


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# spike_data[0] .. spike_data[15] as spike_data[15:0]
def compress(names):
    buses = defaultdict(list)
    order = []
    for name in names:
        base, bit = split_bit(name)
        if base not in buses:
            order.append(base)
        buses[base].append(bit)
    parts = []
    for base in order:
        bits = sorted(bit for bit in buses[base] if bit is not None)
        if not bits:
            parts.append(f"``{base}``")
            continue
        runs = []
        start = previous = bits[0]
        for bit in bits[1:]:
            if bit != previous + 1:
                runs.append((start, previous))
                start = bit
            previous = bit
        runs.append((start, previous))
        for low, high in reversed(runs):
            parts.append(f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``")
    return ", ".join(parts)


def edge_of(centre, size):
    x, y = centre
    width, height = size
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def position_text(names, pins, size):
    clusters = defaultdict(list)
    for name in names:
        layer, x0, y0, x1, y1 = pins[name]["shapes"][0]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        edge = edge_of(centre, size)
        along = centre[1] if edge in ("west", "east") else centre[0]
        clusters[(edge, layer)].append((along, name))
    ordered = sorted(clusters.items(), key=lambda item: -len(item[1]))
    parts = []
    for index, ((edge, layer), members) in enumerate(ordered):
        axis = "y" if edge in ("west", "east") else "x"
        places = sorted(along for along, _ in members)
        if len(places) == 1:
            span = number(places[0])
        elif len(places) == 2 and len(names) == 2:
            span = " and ".join(number(along) for along, _ in members)
        else:
            span = f"{number(places[0])} to {number(places[-1])}"
        text = f"{edge}, {layer}, {axis} {span}"
        if index > 0:
            text += f" ({compress(sorted((name for _, name in members), key=port_key))})"
        parts.append(text)
    return "; ".join(parts)


def port_key(name):
    base, bit = split_bit(name)
    return (base, -1 if bit is None else bit)


def nanoseconds(value):
    text = f"{value:g}"
    return text if "." in text else text + ".0"


def budget_text(names, budgets, kind):
    values = sorted({(budgets[name][(kind, "max")], budgets[name][(kind, "min")])
                     for name in names if (kind, "max") in budgets.get(name, {})})
    return ", ".join(f"{nanoseconds(high)} / {nanoseconds(low)}" for high, low in values)


def clock_text(names, budgets):
    by_clock = defaultdict(list)
    for name in names:
        if "clock" in budgets.get(name, {}):
            by_clock[budgets[name]["clock"]].append(name)
    if not by_clock:
        return ""
    ordered = sorted(by_clock.items(), key=lambda item: -len(item[1]))
    text = f"``{ordered[0][0]}``"
    for clock, members in ordered[1:]:
        text += f", {compress(sorted(members, key=port_key))} on ``{clock}``"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run whose hand-off views are read, e.g. R4")
    parser.add_argument("--abstract", default="build/handoff/nufenen_pcg/nufenen_pcg.lef")
    parser.add_argument("--constraints", default="build/handoff/nufenen_pcg/nufenen_pcg_func.sdc")
    parser.add_argument("--output", default="doc/pins_nufenen_pcg.rst")
    arguments = parser.parse_args()

    size, pins = read_abstract(arguments.abstract)
    budgets, loads = read_constraints(arguments.constraints)
    signal = sorted((name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")), key=port_key)
    placed = set()
    lines = [
        f".. Written by scripts/pin_table.py --run {arguments.run} from the hand-off abstract and func constraints"
        f" of {arguments.run}. Edit the script, not this file.",
        "",
        f"Positions are pin centres in the hand-off abstract of {arguments.run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Ports",
        "     - Edge, layer, position (um)",
        "     - Clock",
        "     - Input max / min (ns)",
        "     - Output max / min (ns)",
        "     - Load (fF)",
    ]
    for title, patterns in ROWS:
        names = [name for name in signal if name not in placed
                 and any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not names:
            fail(f"no pin of {title} in {arguments.abstract}")
        placed.update(names)
        for name in names:
            if not pins[name]["shapes"]:
                fail(f"pin {name} has no shape")
        inputs = [name for name in names if pins[name]["direction"] == "INPUT"]
        outputs = [name for name in names if pins[name]["direction"] == "OUTPUT"]
        ports = []
        if inputs:
            ports.append(f"{compress(inputs)} in")
        if outputs:
            ports.append(f"{compress(outputs)} out")
        load_values = sorted({loads[name] * 1000 for name in outputs if name in loads})
        clock = clock_text(names, budgets)
        if title == "Resets" and not clock:
            clock = "see below"
        lines += [
            f"   * - {title}",
            f"     - {', '.join(ports)}",
            f"     - {position_text(names, pins, size)}",
            f"     - {clock}".rstrip(),
            f"     - {budget_text(inputs, budgets, 'input')}".rstrip(),
            f"     - {budget_text(outputs, budgets, 'output')}".rstrip(),
            f"     - {', '.join(f'{value:g}' for value in load_values)}".rstrip(),
        ]
    left = [name for name in signal if name not in placed]
    if left:
        fail(f"pins in no row: {', '.join(left)}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"pin_table: {arguments.output}, {len(placed)} pins in {len(ROWS)} rows, run {arguments.run}")


if __name__ == "__main__":
    main()
