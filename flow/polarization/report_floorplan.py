import json
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None


def run_in_openroad(arguments):
    """Runs this script in OpenROAD's Python and returns its standard output."""
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", os.path.abspath(__file__)]
    result = subprocess.run(command + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise RuntimeError("OpenROAD could not read the database")
    return result.stdout


def load_facts(path):
    """The facts of one database, read in a separate OpenROAD process."""
    output = run_in_openroad(["--json", path])
    return json.loads(output[output.index("{"):])


# DATABASE QUERIES

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads_through_buffers(net):
    """Input pins and output ports that a net reaches, through any buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
    return found


def clock_root(iterm):
    """The input port at the root of a clock pin, through clock gates, buffers and inverters."""
    while iterm is not None:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
    return None


def trace_chain(block, index):
    """The scan flops from scan_in[index] to scan_out[index], in chain order."""
    flops = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    ends_at_port = False
    while net is not None:
        loads = loads_through_buffers(net)
        scan_loads = [load for load in loads
                      if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SCD"]
        ends_at_port = any(isinstance(load, odb.dbBTerm) and load.getName() == f"scan_out[{index}]"
                           for load in loads)
        if len(scan_loads) != 1 or len(flops) > 100000:
            break
        flop = scan_loads[0].getInst()
        if flop.getName() in flops:
            break
        flops.append(flop.getName())
        net = flop.findITerm("Q").getNet()
    return flops, ends_at_port


def collect(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    facts = {
        "database": path,
        "die": box(block, die),
        "core": box(block, core),
        "macros": [],
        "pins": [],
        "supply_pins": {},
        "regions": [],
        "unplaced": 0,
    }

    # CELLS AND MACROS
    cell_area = 0.0
    macro_area = 0.0
    sequential = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if not inst.isPlaced():
            facts["unplaced"] += 1
        if master.isBlock():
            macro_area += area
            facts["macros"].append({
                "name": inst.getName(),
                "master": master.getName(),
                "orient": inst.getOrient(),
                "box": box(block, inst.getBBox()),
            })
        elif not master.isFiller():
            cell_area += area
        if inst.findITerm("SCD") is not None:
            sequential[inst.getName()] = clock_root(inst.findITerm("CLK"))
        elif master.isSequential() and master.getName().startswith("sg13g2_df"):
            sequential[inst.getName()] = "no scan"
    # A cell in an SRAM's keep-out: 10 um beside it, 2 um above and below.
    keepouts = [[x0 - 10.0, y0 - 2.0, x1 + 10.0, y1 + 2.0]
                for x0, y0, x1, y1 in (macro["box"] for macro in facts["macros"])]
    facts["cells_in_keepouts"] = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        if any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keepouts):
            facts["cells_in_keepouts"] += 1

    core_area = microns(block, core.dx()) * microns(block, core.dy())
    facts["cell_area_um2"] = cell_area
    facts["macro_area_um2"] = macro_area
    facts["core_area_um2"] = core_area
    facts["utilization"] = (cell_area + macro_area) / core_area

    # PIN CHANNEL AND KEEP-OUTS
    for region in block.getRegions():
        boxes = [box(block, region_box) for region_box in region.getBoundaries()]
        members = set()
        for group in region.getGroups():
            members.update(inst.getName() for inst in group.getInsts())
        outside = []
        inside_others = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            x0, y0, x1, y1 = box(block, inst.getBBox())
            within = any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes)
            if inst.getName() in members and not within:
                outside.append(inst.getName())
            if within and inst.getName() not in members:
                inside_others.append(inst.getName())
        facts["regions"].append({"name": region.getName(), "boxes": boxes, "members": len(members),
                                 "members_outside": outside, "others_inside": inside_others})

    # PINS
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(block, shape)})
        if bterm.getSigType() in ("POWER", "GROUND"):
            facts["supply_pins"][bterm.getName()] = sorted({shape["layer"] for shape in shapes})
        else:
            facts["pins"].append({"name": bterm.getName(), "shapes": shapes})

    # SCAN CHAINS
    chains = []
    chained = set()
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        flops, ends_at_port = trace_chain(block, index)
        roots = sorted({str(sequential.get(name)) for name in flops})
        chains.append({"index": index, "length": len(flops), "clocks": roots,
                       "ends_at_port": ends_at_port,
                       "last": flops[-1] if flops else None,
                       "first": flops[0] if flops else None})
        chained.update(flops)
        index += 1
    facts["chains"] = chains
    facts["flops"] = len(sequential)
    facts["flops_off_chain"] = sorted(set(sequential) - chained)
    return facts


# REPORT

def report(facts):
    die = facts["die"]
    core = facts["core"]
    lines = [
        f"database       {facts['database']}",
        f"die            {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um",
        f"core           {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {facts['core_area_um2']:.0f} um2",
        f"cells          {facts['cell_area_um2']:.0f} um2",
        f"macros         {facts['macro_area_um2']:.0f} um2",
        f"utilization    {100 * facts['utilization']:.1f}% (cells and macros over the core)",
        f"unplaced       {facts['unplaced']}",
        f"in keep-outs   {facts['cells_in_keepouts']} cells",
    ]
    for macro in sorted(facts["macros"], key=lambda macro: -macro["box"][3]):
        x0, y0, x1, y1 = macro["box"]
        lines.append(f"macro          {macro['name']} {macro['master']} {macro['orient']} "
                     f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    for region in facts["regions"]:
        lines.append(f"region         {region['name']} {region['members']} members, "
                     f"{len(region['members_outside'])} outside, {len(region['others_inside'])} others inside")
    layers = sorted({shape["layer"] for pin in facts["pins"] for shape in pin["shapes"]})
    lines.append(f"signal pins    {len(facts['pins'])} on {', '.join(layers)}")
    for name, supply_layers in sorted(facts["supply_pins"].items()):
        lines.append(f"supply pin     {name} on {', '.join(supply_layers)}")
    for chain in facts["chains"]:
        lines.append(f"scan chain     {chain['index']}: {chain['length']} flops, clocks {', '.join(chain['clocks'])}, "
                     f"ends at scan_out[{chain['index']}]: {chain['ends_at_port']}, last {chain['last']}")
    lines.append(f"flops          {facts['flops']}, {len(facts['flops_off_chain'])} off every chain")
    return "\n".join(lines) + "\n"


def main(arguments):
    if odb is None:
        sys.stdout.write(run_in_openroad(arguments))
        return 0
    if arguments[0] == "--json":
        print(json.dumps(collect(arguments[1])))
        return 0
    text = report(collect(arguments[0]))
    if len(arguments) > 1:
        with open(arguments[1], "w") as output:
            output.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
