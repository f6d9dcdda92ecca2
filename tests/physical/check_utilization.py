#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

common.in_openroad(__file__)

# TARGETS
# The partition's outline is sized for 52% at the floorplan. Placement, the tree and hold repair
# add buffers, so it may sit up to 5 points either side and still fit its outline. Beyond that
# the outline no longer matches the design: too dense for four signal layers, or area to spare.
GOAL = 0.52
TOLERANCE = 0.05

# Later stages are reported once they are built; the placed databases must be there. The top's
# figures are printed and not judged, since its spine is sized from the nets that cross it and
# its stem from the configuration logic, not its whole core from its cells. A database named on
# the command line is judged, whichever level it holds.
DEFAULT_DATABASES = [
    ("build/polarization/3_2_placed.odb", True, True),
    ("build/polarization/4_cts.odb", False, True),
    ("build/polarization/final.odb", False, True),
    ("build/top/6_placed.odb", True, False),
    ("build/top/final.odb", False, False),
]
STAGES = {"3_2_placed": "placement", "6_placed": "placement", "4_cts": "clock tree", "final": "end"}


def areas(block):
    """Standard-cell area, macro area and core area in um2. Fill and decap cells are left out."""
    core = block.getCoreArea()
    core_area = common.microns(block, core.dx()) * common.microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = common.microns(block, master.getWidth()) * common.microns(block, master.getHeight())
        if master.isBlock():
            box = inst.getBBox()
            if core.xMin() <= box.xMin() and box.xMax() <= core.xMax() \
                    and core.yMin() <= box.yMin() and box.yMax() <= core.yMax():
                macros += area
            else:
                raise common.Unreadable(f"macro {inst.getName()} lies outside the core")
        elif not master.isFiller():
            cells += area
    return cells, macros, core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="*", help="databases to measure; default: both levels' stages")
    arguments = parser.parse_args()
    databases = [(path, True, True) for path in arguments.databases] or \
        [(os.path.join(common.ROOT, path), required, judged) for path, required, judged in DEFAULT_DATABASES]

    verdict = common.Verdict()
    rows = []
    low, high = GOAL - TOLERANCE, GOAL + TOLERANCE
    for path, required, judged in databases:
        name = os.path.relpath(path, common.ROOT) if path.startswith(common.ROOT) else path
        stage = STAGES.get(os.path.basename(path).removesuffix(".odb"), os.path.basename(path))
        if not os.path.isfile(path) and not required:
            rows.append(["", stage, name, "", "", "", "not built yet"])
            continue
        _, block = common.load(path)
        cells, macros, core_area = areas(block)
        free = core_area - macros
        if cells <= 0.0 or free <= 0.0:
            raise common.Unreadable(f"{name}: {cells:.0f} um2 of cells in {free:.0f} um2")
        utilization = cells / free
        if judged:
            status = verdict.judge(low <= utilization <= high,
                                   f"{block.getName()} at {stage}: {100 * utilization:.1f}%, "
                                   f"outside {100 * low:.0f}% to {100 * high:.0f}%")
        else:
            status = "reported, spine sized from its nets"
        rows.append([block.getName(), stage, name, f"{cells:.0f}", f"{free:.0f}", f"{100 * utilization:.1f}%", status])

    print(f"standard cells over the core less its macros, goal {100 * GOAL:.0f}%, "
          f"band {100 * low:.0f}% to {100 * high:.0f}%; areas in um2")
    common.print_table(["level", "stage", "database", "cells", "core less macros", "utilization", "verdict"], rows)
    return verdict.finish()


if __name__ == "__main__":
    common.run(main)
