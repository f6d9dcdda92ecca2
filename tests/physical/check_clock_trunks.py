#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

common.in_openroad(__file__)
import odb  # noqa: E402

# TARGETS
TRUNK_LAYERS = ("Metal4", "Metal5")
WIDTH_FACTOR = 2.0
SPACING_FACTOR = 2.0
PARTITION = "xpic_polarization"
# A trunk reaches each buffer's Metal1 pin through a via stack. The router may jog on Metal2 or
# Metal3 beside the stack to meet a trunk track, so such a stub is accepted up to this length,
# and the stubs of a net together up to this length for each of its pins.
PIN_ACCESS_UM = 2.0

TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
DIODE = re.compile(r"sg13g2_antenna")


def tree_output(iterm):
    """The output pin through which a clock passes a tree cell, or None at a sink."""
    inst = iterm.getInst()
    name = inst.getMaster().getName()
    pin = iterm.getMTerm().getName()
    if TREE_CELL.match(name) and pin == "A":
        return inst.findITerm("X") or inst.findITerm("Y")
    if CLOCK_GATE.match(name) and pin == "CLK":
        return inst.findITerm("GCLK")
    return None


def is_partition_pin(iterm):
    return iterm.getInst().getMaster().getName() == PARTITION


def clock_nets(block, ports):
    """Every net of the named clocks from its port through buffers, inverters and clock gates."""
    found = []
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise common.Unreadable(f"no clock port {port}")
        queue.append(bterm.getNet())
    seen = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found.append(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            output = tree_output(iterm)
            if output is not None and output.getNet() is not None:
                queue.append(output.getNet())
    return found


def classify(net):
    """A trunk drives only tree cells, clock gates and partition clock pins; a leaf drives a sink.
    Antenna diodes are no loads."""
    loads = [iterm for iterm in net.getITerms()
             if not iterm.isOutputSignal() and not DIODE.match(iterm.getInst().getMaster().getName())]
    if not loads:
        return "open", loads
    if all(tree_output(iterm) is not None or is_partition_pin(iterm) for iterm in loads):
        return "trunk", loads
    return "leaf", loads


def wire_segments(block, net):
    """(layer, length in um, width in um) of every routed segment of a net; vias are left out."""
    wire = net.getWire()
    if wire is None:
        return None
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            point = shape.point
            if not shape.shape.isVia():
                box = shape.shape
                length = abs(point.x() - previous.x()) + abs(point.y() - previous.y())
                width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                if length > 0:
                    segments.append((shape.layer.getName(), common.microns(block, length),
                                     common.microns(block, width)))
            previous = point
    return segments


def rule_faults(tech, net):
    """The trunk rule on a net, and what it lacks on the trunk layers."""
    rule = net.getNonDefaultRule()
    if rule is None:
        return "none", ["no non-default rule"]
    faults = []
    for name in TRUNK_LAYERS:
        layer = tech.findLayer(name)
        layer_rule = rule.getLayerRule(layer)
        width = layer_rule.getWidth() if layer_rule else 0
        spacing = layer_rule.getSpacing() if layer_rule else 0
        if width < WIDTH_FACTOR * layer.getWidth():
            faults.append(f"rule {rule.getName()} gives {width} nm width on {name}, "
                          f"needs {WIDTH_FACTOR * layer.getWidth():.0f} nm")
        if spacing < SPACING_FACTOR * layer.getSpacing():
            faults.append(f"rule {rule.getName()} gives {spacing} nm spacing on {name}, "
                          f"needs {SPACING_FACTOR * layer.getSpacing():.0f} nm")
    return rule.getName(), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="a routed database (final.odb)")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "rx_clk"])
    parser.add_argument("--leaves", action="store_true", help="list every leaf net as well")
    arguments = parser.parse_args()

    db, block = common.load(arguments.database)
    tech = db.getTech()
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    minimum_width = {name: common.microns(block, tech.findLayer(name).getWidth()) for name in TRUNK_LAYERS}
    lower = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"
             and layer.getRoutingLevel() < tech.findLayer(TRUNK_LAYERS[0]).getRoutingLevel()}

    nets = clock_nets(block, arguments.clocks)
    marked = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
    unreached = sorted(marked - {net.getName() for net in nets})

    # WIRES BY NET
    rows = []
    totals = {"trunk": {}, "leaf": {}}
    counts = {"trunk": 0, "leaf": 0, "open": 0}
    faults = {}
    for net in nets:
        kind, loads = classify(net)
        counts[kind] += 1
        if kind == "open":
            continue
        segments = wire_segments(block, net) or []
        lengths = {}
        for layer, length, _ in segments:
            lengths[layer] = lengths.get(layer, 0.0) + length
            totals[kind][layer] = totals[kind].get(layer, 0.0) + length
        if kind == "leaf":
            if arguments.leaves:
                rows.append([net.getName(), "leaf", "", *(f"{lengths.get(name, 0.0):.1f}" for name in layers), "", ""])
            continue

        # TRUNK JUDGEMENT
        rule, found = rule_faults(tech, net)
        if not segments:
            found.append("the trunk is not routed")
        if any(layer in TRUNK_LAYERS and width < WIDTH_FACTOR * minimum_width[layer] - 1e-6
               for layer, _, width in segments):
            found.append("segments on Metal4 or Metal5 narrower than double width")
        if any(layer not in TRUNK_LAYERS and not (layer in lower and length <= PIN_ACCESS_UM)
               for layer, length, _ in segments):
            found.append(f"segments off Metal4 and Metal5 beyond {PIN_ACCESS_UM:.0f} um of pin access")
        if sum(length for layer, length, _ in segments if layer in lower) > PIN_ACCESS_UM * (len(loads) + 1):
            found.append(f"more than {PIN_ACCESS_UM:.0f} um a pin below Metal4")
        for fault in found:
            faults.setdefault(fault, []).append(net.getName())
        widths = [width for layer, _, width in segments if layer in TRUNK_LAYERS]
        rows.append([net.getName(), "trunk", rule, *(f"{lengths.get(name, 0.0):.1f}" for name in layers),
                     f"{min(widths):.2f}" if widths else "-", "MISS" if found else "ok"])

    # TOTALS
    # Only layers that carry clock wire are shown, besides the trunk layers.
    shown = [index for index, name in enumerate(layers)
             if name in TRUNK_LAYERS or totals["trunk"].get(name) or totals["leaf"].get(name)]
    rows = [row[:3] + [row[3 + index] for index in shown] + row[3 + len(layers):] for row in rows]
    layers = [layers[index] for index in shown]
    for kind in ("trunk", "leaf"):
        rows.append([f"all {counts[kind]} {kind} nets", kind, "",
                     *(f"{totals[kind].get(name, 0.0):.1f}" for name in layers), "", ""])
    print(f"database {arguments.database}")
    print(f"clock nets from {', '.join(arguments.clocks)}: {counts['trunk']} trunk, {counts['leaf']} leaf, "
          f"{counts['open']} without loads; lengths and widths in um")
    common.print_table(["net", "kind", "rule", *layers, "narrowest", "verdict"], rows)
    trunk_total = sum(totals["trunk"].values())
    on_layers = sum(totals["trunk"].get(name, 0.0) for name in TRUNK_LAYERS)
    print(f"trunk length {trunk_total:.1f} um, {on_layers:.1f} um on {' and '.join(TRUNK_LAYERS)}")

    verdict = common.Verdict()
    verdict.judge(counts["trunk"] > 0, "no trunk net found above the last buffer level")
    for fault, names in faults.items():
        verdict.judge(False, f"{fault}: {len(names)} of {counts['trunk']} trunk nets ({', '.join(names[:3])})")
    verdict.judge(not unreached, f"nets marked CLOCK but not reached from the clock ports: {', '.join(unreached[:5])}")
    return verdict.finish()


if __name__ == "__main__":
    common.run(main)
