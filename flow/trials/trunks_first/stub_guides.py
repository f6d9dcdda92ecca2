import sys, os
sys.path.insert(0, "tests/physical")
import common
common.in_openroad(__file__)
import odb
import check_clock_trunks as c
db, block = common.load(sys.argv[1])
nets = c.clock_nets(block, ["core_clk", "rx_clk"])
u = block.getDbUnitsPerMicron()
hist = {}
count_guides = 0
for net in nets:
    kind, loads = c.classify(net)
    if kind != "trunk":
        continue
    wire = net.getWire()
    if wire is None: continue
    guides = list(net.getGuides()) if hasattr(net, "getGuides") else []
    count_guides += len(guides)
    paths = odb.dbWirePathItr(); paths.begin(wire)
    path = odb.dbWirePath(); shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        prev = path.point
        while paths.getNextShape(shape):
            p = shape.point
            if not shape.shape.isVia():
                L = (abs(p.x()-prev.x()) + abs(p.y()-prev.y()))/u
                ln = shape.layer.getName()
                if ln not in ("Metal4","Metal5") and L > 2:
                    # guides on this layer covering the segment midpoint
                    mx, my = (p.x()+prev.x())//2, (p.y()+prev.y())//2
                    g = [gd.getLayer().getName() for gd in guides if gd.getBox().intersects(odb.Point(mx,my))]
                    print(f"{net.getName():50s} {ln} {L:7.2f} at ({mx/u:.1f},{my/u:.1f}) guides here: {sorted(set(g))} npins {net.getITermCount()}")
            prev = p
print("guides total", count_guides)
