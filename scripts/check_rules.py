import os
import re
import sys

import odb
from openroad import Tech


def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set (\w+) (\S+)$", text, re.M):
        settings[name] = value
    for name, value in re.findall(r"^set (\w+) \{([^}]*)\}", text, re.M):
        settings[name] = value.split()
    return settings


# The buffers and gates of a clock tree pass the clock on from one pin to
# another. A net that reaches any other pin is a leaf net, which the rule leaves
# free.
TREE_CELLS = re.compile(r"sg13g2_(buf|inv|lgcp|slgcp)_\d+$")
# Antenna diodes hang on trunk nets after routing and take no clock.
DIODES = re.compile(r"sg13g2_antenna")
PIN_ACCESS = 1.0


def tree_output(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_trunks(block, clock_ports):
    trunks = []
    pending = [block.findBTerm(name).getNet() for name in clock_ports if block.findBTerm(name)]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and not DIODES.match(iterm.getInst().getMaster().getName())]
        if loads and all(TREE_CELLS.match(iterm.getInst().getMaster().getName()) for iterm in loads):
            trunks.append(net)
        for iterm in loads:
            inst = iterm.getInst()
            if TREE_CELLS.match(inst.getMaster().getName()):
                output = tree_output(inst)
                if output is not None:
                    pending.append(output.getNet())
    return trunks


def wire_shapes(wire):
    """Yields layer name, box and whether the box belongs to a via."""
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), True
            else:
                yield item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()), False


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia() or box.getBlockVia()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    level = os.environ["LEVEL"]
    # RULES_DB points the check at another database than the routed one.
    path = os.environ.get("RULES_DB", "build/%s/9_final.odb" % level)
    settings = read_settings("flow/rules/manufacturing.tcl")

    tech = Tech()
    db = tech.getDB()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    findings = []

    # CLOCK LAYERS
    clock_layers = set(settings["rules_clock_layers"])
    clock_ports = [name for name in ("core_clk", "mgmt_clk") if block.findBTerm(name)]
    trunks = clock_trunks(block, clock_ports)
    for net in trunks:
        wire = net.getWire()
        if wire is None:
            findings.append("clock: %s is not routed" % net.getName())
            continue
        for layer, (x0, y0, x1, y1), is_via in wire_shapes(wire):
            length = max(x1 - x0, y1 - y0) / dbu
            if layer not in clock_layers and not is_via and length > PIN_ACCESS:
                findings.append("clock: %s runs %.2f um on %s at (%.2f, %.2f)" % (net.getName(), length, layer, x0 / dbu, y0 / dbu))

    # PADDING
    padded = set(settings["rules_padded_masters"])
    gap = round(int(settings["rules_padding_sites"]) * float(settings["rules_site_width"]) * dbu)
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), master.getName() in padded, inst.getName()))
    for y, cells in rows.items():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < gap:
                findings.append("padding: %s and %s stand %.2f um apart" % (left[3], right[3], (right[0] - left[1]) / dbu))

    # RESERVED TRACKS
    # A block shape on the layer must leave the track's wire and its spacing
    # free. Metal4 inside a macro's outline is the macro's.
    layer = settings["rules_reserved_layer"]
    pitch = round(float(settings["rules_reserved_pitch"]) * dbu)
    offset = round(float(settings["rules_reserved_offset"]) * dbu)
    keep = round((float(settings["rules_reserved_width"]) / 2 + float(settings["rules_reserved_spacing"])) * dbu)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def inside_macro(box):
        return any(m.xMin() <= box[0] and box[2] <= m.xMax() and m.yMin() <= box[1] and box[3] <= m.yMax() for m in macros)

    def on_track(box):
        first = (box[0] - keep - offset + pitch - 1) // pitch
        return first * pitch + offset < box[2] + keep

    def judge(owner, box):
        if on_track(box) and not inside_macro(box):
            findings.append("reserved: %s has %s at (%.3f, %.3f) to (%.3f, %.3f)"
                            % (owner, layer, box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu))

    for net in block.getNets():
        for shape_layer, box in special_shapes(net):
            if shape_layer == layer:
                judge(net.getName(), box)
        wire = net.getWire()
        if wire is not None:
            for shape_layer, box, _ in wire_shapes(wire):
                if shape_layer == layer:
                    judge(net.getName(), box)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == layer:
                    judge("pin " + bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    for finding in findings[:int(os.environ.get("RULES_SHOW", "200"))]:
        print(finding)
    counts = {}
    for finding in findings:
        rule = finding.split(":")[0]
        counts[rule] = counts.get(rule, 0) + 1
    print("check_rules: %s, %d clock trunk nets, %s" % (path, len(trunks),
          ", ".join("%s %d" % (rule, counts.get(rule, 0)) for rule in ("clock", "padding", "reserved"))))
    sys.exit(1 if findings else 0)


main()
