import re
import sys

import odb

PARTITION = "xpic_polarization"
STREAM_CORNERS = ["northwest", "southwest", "northeast", "southeast"]

# Port groups and the edge that the interface gives each.
PORT_EDGES = [
    (r"s_axis_rx\d_.*|error_return\d_.*", "west", "spine"),
    (r"rx_clk|core_rst_n|rx_rst_n", "west", None),
    (r"m_axis_fec\d_.*|scan_en|test_mode|scan_in\[\d\]|scan_out\[\d\]", "east", "spine"),
    (r"s_axis_cfg_.*|m_axis_cfg_.*", "south", "stem"),
    (r"core_clk", "south", "strip"),
]


def um(value):
    return value / 1000.0


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def is_flop(inst):
    return re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None


def plain_name(inst):
    return inst.getName().replace("\\", "")


def partitions(block):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                   key=lambda inst: inst.getName())
    return found


def geometry(block):
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    parts = partitions(block)
    boxes = [box_um(inst.getBBox()) for inst in parts]
    figures = {"die": die, "core": core, "partitions": []}
    for inst, box, corner in zip(parts, boxes, STREAM_CORNERS):
        figures["partitions"].append({"name": plain_name(inst), "corner": corner, "box": box,
                                      "orientation": inst.getOrient()})
    if len(boxes) != 4:
        return figures
    north_west, south_west, north_east, south_east = boxes
    figures["aspect"] = (die[2] - die[0]) / (die[3] - die[1])
    figures["north_channel"] = north_east[0] - north_west[2]
    figures["stem"] = (south_west[2], core[1], south_east[0], south_west[3])
    figures["stem_width"] = south_east[0] - south_west[2]
    figures["spine"] = (core[0], max(south_west[3], south_east[3]), core[2], min(north_west[1], north_east[1]))
    figures["spine_height"] = figures["spine"][3] - figures["spine"][1]
    figures["strip"] = (core[0], core[1], min(south_west[0], north_west[0]), south_west[3])
    figures["strip_width"] = figures["strip"][2] - figures["strip"][0]
    figures["south_offset"] = north_west[0] - south_west[0]
    return figures


def cell_area(insts):
    return sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)


def utilization(block):
    rows = sum(um(row.getBBox().dx()) * um(row.getBBox().dy()) for row in block.getRows())
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    area = cell_area(cells)
    regions = {}
    for region in block.getRegions():
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        boxes = [box_um(box) for box in region.getBoundaries()]
        region_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        outside = 0
        for inst in members:
            x, y = inst.getLocation()
            if not any(box[0] <= um(x) <= box[2] and box[1] <= um(y) <= box[3] for box in boxes):
                outside += 1
        regions[region.getName()] = {"cells": len(members), "area": cell_area(members),
                                     "region_area": region_area, "outside": outside, "boxes": boxes}
    return {"cells": len(cells), "cell_area": area, "row_area": rows,
            "utilization": area / rows if rows else 0.0, "regions": regions}


def pin_sides(block):
    die = box_um(block.getDieArea())
    sides = {}
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x0, y0, x1, y1 = box_um(box)
                layer = box.getTechLayer().getName()
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                if x0 <= die[0] + 0.01:
                    side = "west"
                elif x1 >= die[2] - 0.01:
                    side = "east"
                elif y0 <= die[1] + 0.01:
                    side = "south"
                elif y1 >= die[3] - 0.01:
                    side = "north"
                else:
                    side = "inside"
                sides[bterm.getName()] = (side, centre, layer)
    return sides


def supply_layers(block):
    layers = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    name = via.getName()
                    layers.setdefault(net.getName(), {}).setdefault("vias", {})
                    layers[net.getName()]["vias"][name] = layers[net.getName()]["vias"].get(name, 0) + 1
                else:
                    name = box.getTechLayer().getName()
                    layers.setdefault(net.getName(), {}).setdefault("layers", {})
                    layers[net.getName()]["layers"][name] = layers[net.getName()]["layers"].get(name, 0) + 1
    return layers


def sinks(net):
    """The pins and ports that a net reaches through repair buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found.extend(("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("sg13g2_buf"):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
            else:
                found.append(("pin", iterm))
    return found


def driver_through_buffers(net):
    """The instance that drives a net, looking back through repair buffers."""
    while net is not None:
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not driver:
            return None
        inst = driver[0].getInst()
        if not inst.getMaster().getName().startswith("sg13g2_buf"):
            return inst
        net = inst.findITerm("A").getNet()
    return None


def chains(block):
    """Follows each chain from its scan_in port to the partition pin or scan_out port that it reaches."""
    found = {}
    for index in range(10):
        start = block.findBTerm(f"scan_in[{index}]")
        net = start.getNet() if start else None
        flops = []
        end = None
        while net is not None and end is None and len(flops) < 100000:
            following = None
            for kind, item in sinks(net):
                if kind == "port" and item.getName().startswith("scan_out"):
                    end = item.getName()
                elif kind == "pin" and item.getInst().getMaster().isBlock() \
                        and item.getMTerm().getName().startswith("scan_in"):
                    end = f"{plain_name(item.getInst())}/{item.getMTerm().getName()}"
                elif kind == "pin" and item.getMTerm().getName() == "SCD":
                    following = item.getInst()
            if end is None and following is None:
                break
            if following is not None and end is None:
                flops.append(following)
                net = following.findITerm("Q").getNet()
        found[index] = {"flops": flops, "end": end}
    return found


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = [other for other in net.getITerms() if other.isOutputSignal()]
        if not driver:
            return None
        inst = driver[0].getInst()
        source = "CLK" if inst.getMaster().getName().startswith("sg13g2_slgcp") else "A"
        source_iterm = inst.findITerm(source)
        net = source_iterm.getNet() if source_iterm else None
    return None


def report(path, output):
    db, block = load(path)
    figures = geometry(block)
    usage = utilization(block)
    lines = [f"database {path}"]
    die = figures["die"]
    lines.append(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {figures.get('aspect', 0):.3f}")
    for part in figures["partitions"]:
        box = part["box"]
        lines.append(f"partition {part['name']} {part['corner']} {part['orientation']} "
                     f"at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    for key in ["north_channel", "stem_width", "spine_height", "strip_width", "south_offset"]:
        if key in figures:
            lines.append(f"{key.replace('_', ' ')} {figures[key]:.2f} um")
    lines.append(f"top cells {usage['cells']}, cell area {usage['cell_area']:.0f} um2, "
                 f"row area {usage['row_area']:.0f} um2, utilization {usage['utilization']:.3f}")
    for name, region in sorted(usage["regions"].items()):
        fill = region["area"] / region["region_area"] if region["region_area"] else 0.0
        lines.append(f"region {name}: {region['cells']} cells, {region['area']:.0f} um2 in "
                     f"{region['region_area']:.0f} um2 ({fill:.3f}), {region['outside']} outside")
    for index, chain in chains(block).items():
        lines.append(f"chain {index}: {len(chain['flops'])} top flops, ends at {chain['end']}")
    text = "\n".join(lines) + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    report(sys.argv[1], sys.argv[2])
