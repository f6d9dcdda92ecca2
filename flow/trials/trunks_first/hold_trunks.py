import sys
import odb
mode, src, dst = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, src)
block = db.getChip().getBlock()
nets = [n for n in block.getNets() if n.getNonDefaultRule() is not None]
# RELEASE
# Removes the obstructions listed at the hold and makes the trunks regular nets again.
if mode == "release":
    boxes = set(tuple(map(int, l.split())) for l in open(dst + ".boxes"))
    gone = 0
    for obs in list(block.getObstructions()):
        b = obs.getBBox()
        key = (obs.getBBox().getTechLayer().getNumber(), b.xMin(), b.yMin(), b.xMax(), b.yMax())
        if key in boxes:
            odb.dbObstruction.destroy(obs); gone += 1
    for n in nets:
        n.clearSpecial()
    print("release", gone, "obstructions", len(nets), "nets")
    odb.write_db(db, sys.argv[4])
    raise SystemExit(0)
# HOLD
# Metal4 and Metal5 shapes grow by one spacing, so that the other nets keep the trunks' double spacing.
made = []
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    it = odb.dbWirePathItr(); it.begin(wire)
    path = odb.dbWirePath(); shape = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                for vb in via.getBoxes():
                    layer = vb.getTechLayer()
                    if layer is None or layer.getName() == "Metal1":
                        continue
                    x, y = shape.point.x(), shape.point.y()
                    made.append((layer, vb.xMin() + x, vb.yMin() + y, vb.xMax() + x, vb.yMax() + y))
            else:
                layer = shape.layer
                if layer.getName() == "Metal1":
                    continue
                grow = layer.getSpacing() if layer.getName() in ("Metal4", "Metal5") else 0
                made.append((layer, s.xMin() - grow, s.yMin() - grow, s.xMax() + grow, s.yMax() + grow))
    net.setSpecial()
with open(dst + ".boxes", "w") as f:
    for layer, x0, y0, x1, y1 in made:
        obs = odb.dbObstruction.create(block, layer, x0, y0, x1, y1)
        b = obs.getBBox()
        f.write(f"{layer.getNumber()} {b.xMin()} {b.yMin()} {b.xMax()} {b.yMax()}\n")
print("hold", len(nets), "nets", len(made), "obstructions")
odb.write_db(db, dst)
