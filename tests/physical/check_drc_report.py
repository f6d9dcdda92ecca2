#!/usr/bin/env python3
"""Reads KLayout marker databases (.lyrdb) of a deck run and fails on any marker.

Each report must be readable, name the expected top cell and declare every rule given with
--expect, which shows that the deck reached them. With --log and --finished, the run's log must
also hold the deck's closing line. The markers are counted per rule and listed with their
places, the first few of each rule.

With --map (written by top_drc_window.py), a place is named as the top's own rows or as a
partition's edge band with its depth. Where the map holds the window's columns, each report is
the column of the same name, and a marker whose centre lies outside its column's own borders, or
deeper inside a partition than the margin less the guard, comes from a cut. Such markers are
counted apart and not judged. A marker in a
cell below the top is given in that cell's coordinates and at the example placement that the
report holds.

Exit 0 when no marker is judged, 1 when one is, 2 when a report or log is missing or cannot be
read, or the run did not finish. Plain Python.
"""
import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d*)?(?:e[+-]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
TRANS = re.compile(rf"^(r0|r90|r180|r270|m0|m45|m90|m135) \*({NUMBER}) ({NUMBER}),({NUMBER})$")
ROTATIONS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x),
    "r180": lambda x, y: (-x, -y), "r270": lambda x, y: (y, -x),
    "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def transform(text):
    match = TRANS.match(text.strip())
    if not match:
        raise Unreadable(f"cannot read the placement '{text}'")
    rotate = ROTATIONS[match[1]]
    scale, dx, dy = (float(match[i]) for i in (2, 3, 4))

    def apply(x, y):
        x, y = rotate(x, y)
        return x * scale + dx, y * scale + dy
    return apply


def placements(cells, name, top, seen=()):
    """Functions that take a point in cell name to the top, one per example placement."""
    if name == top:
        return [lambda x, y: (x, y)]
    if name in seen or name not in cells:
        return []
    found = []
    for parent, trans in cells[name]:
        inner = transform(trans)
        for outer in placements(cells, parent, top, seen + (name,)):
            found.append(lambda x, y, inner=inner, outer=outer: outer(*inner(x, y)))
    return found


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        raise Unreadable(f"{path} is missing") from None
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{path} cannot be read: {error}") from None
    if root.tag != "report-database" or root.find("items") is None:
        raise Unreadable(f"{path} is not a marker database")
    if top and root.findtext("top-cell") != top:
        raise Unreadable(f"{path} is a report on {root.findtext('top-cell')!r}, not {top}")
    top = root.findtext("top-cell")
    rules = {}

    def declare(parent, prefix):
        for category in parent.iterfind("categories/category"):
            name = prefix + (category.findtext("name") or "").strip("'\"")
            rules[name] = " ".join((category.findtext("description") or "").split())
            declare(category, name + ".")
    declare(root, "")
    cells = collections.defaultdict(list)
    for cell in root.iterfind("cells/cell"):
        for reference in cell.iterfind("references/ref"):
            cells[cell.findtext("name")].append((reference.findtext("parent"), reference.findtext("trans")))
    markers = []
    for item in root.iterfind("items/item"):
        rule = ".".join(part.strip("'\"") for part in re.findall(r"'[^']*'|[^.]+", item.findtext("category", "")))
        cell = (item.findtext("cell") or top).split(":")[0]
        points, values = [], {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            named = re.match(r"\[#?(\w+)\]\s*float:\s*(" + NUMBER + ")", text)
            if named:
                values[named[1]] = float(named[2])
            elif re.match(r"\s*(polygon|box|edge|edge-pair|path|text)", text):
                points += [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            raise Unreadable(f"{path}: a marker of {rule} has no shape")
        xs, ys = zip(*points)
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        places = [place(*centre) for place in placements(cells, cell, top)]
        if not places:
            raise Unreadable(f"{path}: cell {cell} of a marker of {rule} has no placement in {top}")
        markers.append({"rule": rule, "cell": cell, "centre": centre, "place": places[0], "values": values})
    return top, rules, markers


def where(point, layout_map):
    """(name of the place, judged) for a point in the top's coordinates."""
    if layout_map is None:
        return "", True
    x, y = point
    for name, (left, bottom, right, top) in layout_map["partitions"].items():
        if left <= x <= right and bottom <= y <= top:
            depth = min(x - left, right - x, y - bottom, top - y)
            if "margin_um" not in layout_map:
                return f"in {name}", True
            judged = depth <= layout_map["margin_um"] - layout_map["guard_um"]
            return f"{name} band, {depth:.1f} um in", judged
    return "top's own rows", True


def ratio(rule, values):
    """The antenna deck's cumulative ratio at the rule's layer, as " NAME VALUE", or nothing."""
    layer = re.search(r"_(Top)?(Metal|Via)(\d)$", rule)
    if not layer:
        return ""
    token = ("t" if layer[1] else "") + layer[2][0].lower() + layer[3]
    for name in (f"sum_m1_{token}", f"sum_v1_{token}", f"sum_{token}", f"{token}_ratio"):
        if name in values:
            return f" {name} {values[name]:.1f}"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--top", help="the top cell that every report must name")
    parser.add_argument("--expect", action="append", default=[], help="a rule that the run must declare")
    parser.add_argument("--map", help="the window map of top_drc_window.py, or any JSON with partitions")
    parser.add_argument("--log", action="append", default=[], help="a log of the run")
    parser.add_argument("--finished", help="a pattern that every log must hold")
    parser.add_argument("--places", type=int, default=8, help="places listed for each rule")
    args = parser.parse_args()

    try:
        layout_map = None
        if args.map:
            try:
                with open(args.map) as file:
                    layout_map = json.load(file)
                layout_map["partitions"]
            except (OSError, ValueError, KeyError) as error:
                raise Unreadable(f"the map {args.map} cannot be read: {error}") from None
        for log in args.log:
            try:
                with open(log, errors="replace") as file:
                    text = file.read()
            except OSError as error:
                raise Unreadable(f"the log {log} cannot be read: {error}") from None
            if args.finished and not re.search(args.finished, text):
                raise Unreadable(f"the run did not finish: {log} lacks '{args.finished}'")
        rules, markers = {}, []
        for path in args.reports:
            top, declared, found = read_report(path, args.top)
            missing = [rule for rule in args.expect if rule not in declared]
            if missing:
                raise Unreadable(f"the run did not finish: {path} declares no rule {', '.join(missing)}")
            rules.update(declared)
            if layout_map and "columns" in layout_map:
                stem = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
                if stem not in layout_map["columns"]:
                    raise Unreadable(f"the map {args.map} has no column {stem}")
                for marker in found:
                    marker["own"] = layout_map["columns"][stem]["own"]
                    marker["last"] = marker["own"][1] >= layout_map["die"][2]
            markers += found
            print(f"{path}: top cell {top}, {len(declared)} rules, {len(found)} markers")
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    judged, cut = collections.defaultdict(list), collections.Counter()
    for marker in markers:
        name, counted = where(marker["place"], layout_map)
        if "own" in marker:
            left, right = marker["own"]
            x = marker["place"][0]
            counted = counted and left <= x and (x < right or marker["last"])
        if counted:
            judged[marker["rule"]].append((marker, name))
        else:
            cut[marker["rule"]] += 1

    if judged:
        print(f"{'rule':<24} {'markers':>8}  description")
        for rule in sorted(judged):
            print(f"{rule:<24} {len(judged[rule]):>8}  {rules.get(rule, '')[:90]}")
        for rule in sorted(judged):
            print(f"{rule}:")
            for marker, name in judged[rule][:args.places]:
                x, y = marker["place"]
                inside = "" if marker["cell"] == top else \
                    f" in cell {marker['cell']} at ({marker['centre'][0]:.2f}, {marker['centre'][1]:.2f})"
                print(f"  ({x:.2f}, {y:.2f}){inside} {name}{ratio(marker['rule'], marker['values'])}".rstrip())
            if len(judged[rule]) > args.places:
                print(f"  and {len(judged[rule]) - args.places} more")
    if cut:
        print(f"{sum(cut.values())} markers from the cuts (closer than {layout_map['guard_um']:g} um to a partition's "
              f"cut, or outside their column), not judged: " + ", ".join(f"{rule} {count}" for rule, count in sorted(cut.items())))
    count = sum(len(found) for found in judged.values())
    if count:
        print(f"FAIL {count} markers of {len(judged)} rules")
        return 1
    print(f"PASS no marker of {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
