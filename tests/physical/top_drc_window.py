#!/usr/bin/env python3
"""Cuts the top's own rows out of its GDS for the kit's extra rules.

The window is the die less each partition shrunk by the margin, so it holds the spine, the
stem, the clock strip, the north channel, the gaps to the die's edge and a band of the margin
inside every partition. It is cut into columns of equal window area, so that the deck can run
on each column at once. Each column reaches the guard into its neighbours and owns the markers
whose centre lies between its own borders. The kit's SRAM cells (RM_IHPSG13_*) are emptied,
as sign-off holds them as black boxes. Cells keep their hierarchy and are clipped at the
window's edges.

The map written beside the columns gives the die, each partition's outline, the margin, the
guard and each column's file and borders, so that check_drc_report.py can tell the top's rows
from a partition's band and leave out the markers that the cuts make. Without --columns only
the map is written, for naming places in a report over the whole top.

Exit 0 when every file is written, 2 when the GDS cannot be read or the partitions are not
found. Run with KLayout's Python ($PYTHON_EXE).
"""
import argparse
import json
import sys

try:
    import klayout.db as db
except ImportError as error:  # the window cannot be cut without KLayout's module
    print(f"ERROR cannot import klayout.db: {error}")
    sys.exit(2)

BOUNDARY = (189, 4)
KIT_CELLS = "RM_IHPSG13_"


def outline(layout, cell):
    """The cell's boundary shape, or its extent where it has none."""
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None and not cell.shapes(boundary).is_empty():
        return db.Region(cell.shapes(boundary)).bbox()
    return cell.bbox()


def quadrant(box, die):
    north = box.center().y > die.center().y
    east = box.center().x > die.center().x
    return ("north" if north else "south") + ("east" if east else "west")


def column_area(window, die, left, right):
    return (window & db.Region(db.Box(left, die.bottom, right, die.top))).area()


def borders(window, die, count):
    """x of the column borders, each column holding an equal share of the window's area."""
    total = window.area()
    found = [die.left]
    for index in range(1, count):
        low, high = found[-1], die.right
        while high - low > 1:
            middle = (low + high) // 2
            if column_area(window, die, die.left, middle) < total * index / count:
                low = middle
            else:
                high = middle
        found.append(high)
    return found + [die.right]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--map", required=True, help="the JSON map to write")
    parser.add_argument("--columns", help="the prefix of the column layouts (PREFIX_N.oas) to write")
    parser.add_argument("--count", type=int, default=4, help="number of columns")
    parser.add_argument("--partition", default="xpic_polarization")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--margin-um", type=float, default=40.0)
    parser.add_argument("--guard-um", type=float, default=20.0)
    args = parser.parse_args()
    if args.guard_um >= args.margin_um:
        print("ERROR the guard must be less than the margin")
        return 2

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"ERROR cannot read {args.gds}: {error}")
        return 2
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        print(f"ERROR {args.gds} has no single top cell with shapes")
        return 2
    partition = layout.cell(args.partition)
    if partition is None:
        print(f"ERROR {args.gds} holds no cell {args.partition}")
        return 2
    dbu = layout.dbu

    # DIE AND PARTITIONS
    die = outline(layout, top)
    inner = outline(layout, partition)
    boxes = {}
    for instance in top.each_inst():
        if instance.cell_index == partition.cell_index():
            for trans in instance.cell_inst.each_cplx_trans():
                box = inner.transformed(trans)
                boxes[quadrant(box, die)] = box
    if len(boxes) != args.partitions:
        print(f"ERROR {len(boxes)} placements of {args.partition} in {top.name} "
              f"({', '.join(sorted(boxes)) or 'none'}), not {args.partitions}")
        return 2

    def microns(box):
        return [round(value * dbu, 4) for value in (box.left, box.bottom, box.right, box.top)]

    document = {
        "gds": args.gds,
        "top_cell": top.name,
        "die": microns(die),
        "partitions": {name: microns(box) for name, box in sorted(boxes.items())},
    }

    # WINDOW AND COLUMNS
    if args.columns:
        margin = int(round(args.margin_um / dbu))
        guard = int(round(args.guard_um / dbu))
        window = db.Region(die)
        for box in boxes.values():
            window -= db.Region(box.enlarged(-margin, -margin))
        xs = borders(window, die, args.count)

        name = top.name
        top.name = f"{name}_full"
        columns = []
        for index in range(args.count):
            reach = db.Region(db.Box(xs[index] - guard, die.bottom, xs[index + 1] + guard, die.top)) & window
            pieces = [trapezoid.bbox() for polygon in reach.each()
                      for trapezoid in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
            column = layout.create_cell(f"{name}_column{index + 1}")
            for clipped in layout.multi_clip(top.cell_index(), pieces):
                column.insert(db.CellInstArray(clipped, db.Trans()))
            columns.append((column, reach.area() * dbu * dbu))
        for cell in list(layout.each_cell()):
            if cell.name.startswith(KIT_CELLS):
                cell.clear()

        document.update(margin_um=args.margin_um, guard_um=args.guard_um,
                        window_um2=round(window.area() * dbu * dbu, 1), columns={})
        for index, (column, area) in enumerate(columns):
            path = f"{args.columns}_{index + 1}.oas"
            column.name = name
            options = db.SaveLayoutOptions()
            options.select_cell(column.cell_index())
            layout.write(path, options)
            column.name = f"{name}_column{index + 1}"
            stem = path.rsplit("/", 1)[-1][:-len(".oas")]
            document["columns"][stem] = {"file": path, "own": [round(xs[index] * dbu, 4), round(xs[index + 1] * dbu, 4)],
                                         "area_um2": round(area, 1)}
        share = 100 * window.area() / die.area()
        print(f"{name}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(boxes)} partitions, "
              f"window {window.area() * dbu * dbu / 1e6:.3f} mm2 ({share:.1f}% of the die) with a "
              f"{args.margin_um:g} um margin, in {args.count} columns split at "
              + ", ".join(f"{x * dbu:.2f}" for x in xs[1:-1]) + " um")

    with open(args.map, "w") as file:
        json.dump(document, file, indent=1)
        file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
