#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

common.in_openroad(__file__)
sys.path.insert(0, os.path.join(common.ROOT, "flow", "top"))
import report_floorplan as floorplan  # noqa: E402

# TARGETS
PLAIN_MAX = 30.0
STRIP = 40.0
SITE_WIDTH = 0.48


def channels(figures):
    """Every gap around the partitions that is not the spine or the stem, as (name, kind, width).

    The north channel is the one plain channel between partitions. The clock strip is the column
    from the die's west edge to the southwest partition, and it runs on north beside the
    northwest partition. The other gaps lie between a partition and the die's edge and are
    reported only: the outline is fixed, so each row spends the same width on its gaps, and the
    north row's outer ends take what the stem is wider than the north channel.
    """
    die = figures["die"]
    north_west, south_west, north_east, south_east = (part["box"] for part in figures["partitions"])
    return [
        ("north channel, northwest to northeast", "plain", figures["north_channel"]),
        ("clock strip, core edge to southwest", "strip", figures["strip_width"]),
        ("die west edge to the clock strip", "edge", figures["strip"][0] - die[0]),
        ("northwest, west of the strip column", "edge", north_west[0] - south_west[0]),
        ("northwest to the die's north edge", "edge", die[3] - north_west[3]),
        ("northeast to the die's north edge", "edge", die[3] - north_east[3]),
        ("northeast to the die's east edge", "edge", die[2] - north_east[2]),
        ("southeast to the die's east edge", "edge", die[2] - south_east[2]),
        ("southwest to the die's south edge", "edge", south_west[1] - die[1]),
        ("southeast to the die's south edge", "edge", south_east[1] - die[1]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=os.path.join(common.ROOT, "build", "top", "6_placed.odb"),
                        help="the placed or final top database")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        raise common.Unreadable(f"{arguments.database} is missing")
    _, block = floorplan.load(arguments.database)
    figures = floorplan.geometry(block)
    parts = [part["box"] for part in figures["partitions"]]
    if len(parts) != 4:
        raise common.Unreadable(f"{len(parts)} partitions in {arguments.database}, not four")
    north_west, south_west, north_east, south_east = parts
    if not (north_west[1] >= south_west[3] and north_east[1] >= south_east[3]
            and north_west[2] <= north_east[0] and south_west[2] <= south_east[0]):
        raise common.Unreadable("the partitions are not 2x2 in the order northwest, southwest, northeast, southeast")

    # JUDGEMENT
    verdict = common.Verdict()
    strip_max = math.ceil(STRIP / SITE_WIDTH - 1e-9) * SITE_WIDTH
    rows = []
    for name, kind, width in channels(figures):
        if kind == "plain":
            limit = f"at most {PLAIN_MAX:.2f}"
            status = verdict.judge(width <= PLAIN_MAX + 1e-6, f"{name}: {width:.2f} um, limit {PLAIN_MAX:.0f} um")
        elif kind == "strip":
            limit = f"at most {strip_max:.2f}"
            status = verdict.judge(width <= strip_max + 1e-6,
                                   f"{name}: {width:.2f} um, wider than {STRIP:.0f} um on the site grid")
        else:
            limit = "none"
            status = "reported, not between partitions"
        rows.append([name, kind, f"{width:.2f}", limit, status])

    print(f"database {arguments.database}")
    print(f"die {figures['die'][2] - figures['die'][0]:.2f} x {figures['die'][3] - figures['die'][1]:.2f} um, "
          f"spine {figures['spine_height']:.2f} um and stem {figures['stem_width']:.2f} um left out; widths in um")
    common.print_table(["channel", "kind", "width", "limit", "verdict"], rows)
    return verdict.finish()


if __name__ == "__main__":
    common.run(main)
