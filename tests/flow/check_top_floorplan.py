#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash",
                           os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.join(ROOT, "flow", "top"))
import report_floorplan as floorplan  # noqa: E402

# TARGETS
ASPECT = (1.2, 1.4)            # landscape, about 1.3:1
CHANNEL_MAX = 30.0             # plain channel between the north partitions
STRIP_MIN = 40.0               # core_clk strip west of the southwest partition
UTILIZATION = (0.47, 0.65)     # each fence, from 52% at the floorplan plus repair buffers
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal2"
CONFIG_UNITS = ("u_config_decoder/", "u_config_encoder/")
CENTRE_UNITS = ("u_register_bank/",)


class Checks:
    def __init__(self):
        self.results = []

    def expect(self, name, ok, detail=""):
        self.results.append((name, bool(ok), detail))

    def finish(self):
        for name, ok, detail in self.results:
            print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
        failed = sum(1 for _, ok, _ in self.results if not ok)
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return 1 if failed else 0


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def check_outline(checks, block, figures):
    parts = figures["partitions"]
    checks.expect("four partitions", len(parts) == 4, ", ".join(part["name"] for part in parts))
    if len(parts) != 4:
        return False
    aspect = figures["aspect"]
    checks.expect("die aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{aspect:.3f}")
    north_west, south_west, north_east, south_east = (part["box"] for part in parts)
    grid = (north_west[1] >= south_west[3] and north_east[1] >= south_east[3]
            and north_west[2] <= north_east[0] and south_west[2] <= south_east[0])
    checks.expect("streams 0 to 3 in NW, SW, NE, SE", grid)
    for part in parts:
        wanted = "R0" if part["corner"].startswith("north") else "MX"
        checks.expect(f"{part['name']} orientation", part["orientation"] == wanted,
                      f"{part['orientation']}, wanted {wanted}")
    checks.expect("north channel", 0.0 <= figures["north_channel"] <= CHANNEL_MAX,
                  f"{figures['north_channel']:.2f} um")
    checks.expect("clock strip", figures["strip_width"] >= STRIP_MIN, f"{figures['strip_width']:.2f} um")
    die = figures["die"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    spine = figures["spine"]
    checks.expect("spine across the middle", spine[1] < middle_y < spine[3],
                  f"y {spine[1]:.2f} to {spine[3]:.2f}")
    stem = figures["stem"]
    checks.expect("stem from the centre to the south edge",
                  stem[0] < middle_x < stem[2] and abs(stem[1] - figures["core"][1]) < 0.01,
                  f"x {stem[0]:.2f} to {stem[2]:.2f}, width {figures['stem_width']:.2f} um")
    return True


def check_partition_pins(checks, block, figures):
    for inst, part in zip(floorplan.partitions(block), figures["partitions"]):
        box = part["box"]
        edge = box[1] if part["corner"].startswith("north") else box[3]
        far = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getBBox()
            if min(abs(floorplan.um(pin.yMin()) - edge), abs(floorplan.um(pin.yMax()) - edge)) > 2.0:
                far.append(iterm.getMTerm().getName())
        checks.expect(f"{part['name']} pins face the spine", not far, ", ".join(far[:5]))


def check_ports(checks, block, figures):
    sides = floorplan.pin_sides(block)
    spine = figures["spine"]
    stem = figures["stem"]
    strip = figures["strip"]
    wrong = []
    unmatched = []
    supplies = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    for name, (side, (x, y), layer) in sorted(sides.items()):
        if name in supplies:
            continue
        rule = next((rule for rule in floorplan.PORT_EDGES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        _, wanted, within = rule
        ok = side == wanted
        if within == "spine":
            ok = ok and spine[1] <= y <= spine[3]
        elif within == "stem":
            ok = ok and stem[0] <= x <= stem[2]
        elif within == "strip":
            ok = ok and strip[0] <= x <= strip[2]
        if not ok:
            wrong.append(f"{name} on {side} at ({x:.1f}, {y:.1f})")
    checks.expect("ports on their edges", not wrong, "; ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else ""))
    checks.expect("every port has an edge rule", not unmatched, ", ".join(unmatched[:5]))
    layers = sorted({layer for name, (_, _, layer) in sides.items() if name not in supplies})
    checks.expect("signal port layers", set(layers) <= SIGNAL_LAYERS, ", ".join(layers))
    layers = sorted({layer for name, (_, _, layer) in sides.items() if name in supplies})
    checks.expect("supply port layers", layers == [SUPPLY_LAYER], ", ".join(layers))


def check_layers(checks, block):
    supply = floorplan.supply_layers(block)
    for net in ("VDD", "VSS"):
        layers = supply.get(net, {}).get("layers", {})
        checks.expect(f"{net} straps on {SUPPLY_LAYER}", SUPPLY_LAYER in layers, ", ".join(sorted(layers)))
    tech = block.getDataBase().getTech()
    top = tech.findLayer(SUPPLY_LAYER).getRoutingLevel()
    above = [layer for net in supply.values() for layer in net.get("layers", {})
             if tech.findLayer(layer).getRoutingLevel() > top]
    checks.expect("no supply above TopMetal2", not above, ", ".join(above))
    for inst in floorplan.partitions(block):
        box = inst.getBBox()
        joined = {}
        for net in ("VDD", "VSS"):
            joined[net] = 0
            for wire in block.findNet(net).getSWires():
                for shape in wire.getWires():
                    if shape.isVia() and shape.getTechVia() is None and shape.getBlockVia() is not None:
                        via = shape.getBlockVia()
                        if via.getBottomLayer().getName() == "TopMetal1" and via.getTopLayer().getName() == SUPPLY_LAYER \
                                and box.xMin() <= shape.xMin() and shape.xMax() <= box.xMax() \
                                and box.yMin() <= shape.yMin() and shape.yMax() <= box.yMax():
                            joined[net] += 1
        checks.expect(f"{floorplan.plain_name(inst)} supply pins joined from {SUPPLY_LAYER}",
                      joined["VDD"] > 0 and joined["VSS"] > 0, f"VDD {joined['VDD']}, VSS {joined['VSS']} vias")
    routing = open(os.path.join(ROOT, "flow", "common", "routing.tcl")).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", routing)
    ok = match is not None and {match.group(1), match.group(2)} <= SIGNAL_LAYERS and match.group(2) == "Metal5"
    checks.expect("signal routing layers", ok, match.group(0) if match else "no set_routing_layers -signal")


def check_placement(checks, block, figures):
    usage = floorplan.utilization(block)
    strip = figures["strip"]
    regions = usage["regions"]
    fills = {name: region["area"] / region["region_area"] for name, region in regions.items()
             if name != "clock_strip" and region["region_area"]}
    crowded = {name: round(fill, 3) for name, fill in fills.items() if not UTILIZATION[0] <= fill <= UTILIZATION[1]}
    checks.expect("fence utilization", fills and not crowded,
                  ", ".join(f"{name} {fill:.3f}" for name, fill in sorted(fills.items())))
    outside = {name: region["outside"] for name, region in regions.items() if region["outside"]}
    checks.expect("fence members inside their fences", not outside, str(outside))
    in_strip = []
    strip_members = set()
    for region in block.getRegions():
        if region.getName() == "clock_strip":
            strip_members = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getName() in strip_members:
            continue
        x, y = (floorplan.um(value) for value in inst.getLocation())
        if strip[0] <= x < strip[2] and strip[1] <= y < strip[3]:
            in_strip.append(inst.getName())
    checks.expect("clock strip free of logic", not in_strip, ", ".join(in_strip[:5]))
    config_out = []
    centre_cells = []
    for inst in block.getInsts():
        name = floorplan.plain_name(inst)
        x, y = (floorplan.um(value) for value in inst.getLocation())
        logic = not inst.getMaster().getName().startswith("sg13g2_buf")
        if name.startswith(CONFIG_UNITS) and logic and not inside(figures["stem"], x, y):
            config_out.append(name)
        if name.startswith(CENTRE_UNITS):
            centre_cells.append(x)
    checks.expect("configuration units in the stem", not config_out, ", ".join(config_out[:5]))
    die = figures["die"]
    middle = (die[0] + die[2]) / 2
    if centre_cells:
        mean = sum(centre_cells) / len(centre_cells)
        checks.expect("register bank near the centre", abs(mean - middle) < figures["stem_width"] + 200.0,
                      f"mean x {mean:.1f}, die centre {middle:.1f}")
    else:
        checks.expect("register bank near the centre", False, "no register bank cells")
    parts = [part["box"] for part in figures["partitions"]]
    for carrier in (0, 1):
        region = regions.get(f"exchange{carrier}")
        north, south = parts[2 * carrier], parts[2 * carrier + 1]
        low, high = max(north[0], south[0]), min(north[2], south[2])
        if region is None:
            checks.expect(f"exchange {carrier} between its pair", False, "no fence")
            continue
        box = region["boxes"][0]
        centre = (box[0] + box[2]) / 2
        checks.expect(f"exchange {carrier} between its pair", low <= centre <= high and region["cells"] > 0,
                      f"fence centre x {centre:.1f}, pair spans {low:.1f} to {high:.1f}")
    ports = floorplan.pin_sides(block)
    far = []
    for bterm in block.getBTerms():
        side = ports.get(bterm.getName(), ("", (0, 0), ""))[0]
        if side not in ("west", "east", "south") or bterm.getSigType() != "SIGNAL" \
                or bterm.getName() in ("core_clk", "rx_clk") or bterm.getName().startswith("scan"):
            continue
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            registers = [item.getInst() for kind, item in floorplan.sinks(net)
                         if kind == "pin" and item.getMTerm().getName() == "D" and floorplan.is_flop(item.getInst())]
        else:
            registers = [floorplan.driver_through_buffers(net)]
        wanted = {"west": "west_edge", "east": "east_edge", "south": "stem"}[side]
        for inst in registers:
            if inst is None or not floorplan.is_flop(inst):
                continue
            group = inst.getGroup()
            if group is None or group.getName() != wanted:
                far.append(f"{floorplan.plain_name(inst)} ({bterm.getName()})")
    checks.expect("edge registers in their edge fences", not far, ", ".join(far[:5]))


def check_chains(checks, block):
    chains = floorplan.chains(block)
    parts = floorplan.partitions(block)
    for index in range(8):
        partition, pin = divmod(index, 2)
        wanted = f"{floorplan.plain_name(parts[partition])}/scan_in[{pin}]" if partition < len(parts) else "?"
        checks.expect(f"chain {index} enters its partition", chains[index]["end"] == wanted,
                      f"{chains[index]['end']}, wanted {wanted}")
        out = block.findBTerm(f"scan_out[{index}]")
        driver = floorplan.driver_through_buffers(out.getNet()) if out else None
        drivers = [f"{floorplan.plain_name(driver)}/scan_out[{pin}]"] if driver is not None else []
        wanted = f"{floorplan.plain_name(parts[partition])}/scan_out[{pin}]" if partition < len(parts) else "?"
        checks.expect(f"chain {index} leaves its partition", drivers == [wanted], f"{drivers}, wanted {wanted}")
    all_flops = {inst.getName() for inst in block.getInsts() if floorplan.is_flop(inst)}
    stitched = set()
    for index, clock in ((8, "core_clk"), (9, "rx_clk")):
        chain = chains[index]
        flops = chain["flops"]
        stitched.update(inst.getName() for inst in flops)
        clocks = {floorplan.clock_port(inst.findITerm("CLK")) for inst in flops}
        checks.expect(f"chain {index} stitched to scan_out[{index}]",
                      chain["end"] == f"scan_out[{index}]" and len(flops) > 0,
                      f"{len(flops)} flops, ends at {chain['end']}")
        checks.expect(f"chain {index} on {clock} alone", clocks == {clock}, ", ".join(sorted(map(str, clocks))))
        last = floorplan.plain_name(flops[-1]) if flops else ""
        checks.expect(f"chain {index} does not end on a first synchronizer stage", "stage1" not in last, last)
    missing = all_flops - stitched
    checks.expect("every top flop on chain 8 or 9", not missing, ", ".join(sorted(missing)[:5]))


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "top", "6_placed.odb")
    checks = Checks()
    if not os.path.exists(path):
        checks.expect("placed database", False, f"{path} is missing")
        return checks.finish()
    _, block = floorplan.load(path)
    figures = floorplan.geometry(block)
    if check_outline(checks, block, figures):
        check_partition_pins(checks, block, figures)
        check_ports(checks, block, figures)
        check_layers(checks, block)
        check_placement(checks, block, figures)
        check_chains(checks, block)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
