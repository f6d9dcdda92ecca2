#!/usr/bin/env python3
"""Writes a top database whose north channel is wider than its limit, for check_channels.py.

The northeast partition (u_polarization2) of the given placed top moves 12 um east, so that
the north channel between it and the northwest partition grows by 12 um.
"""
import argparse
import os

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", "-threads", "1",
                           os.path.abspath(__file__), *os.sys.argv[1:]])

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed top database")
parser.add_argument("output", help="database to write")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.placed)
block = db.getChip().getBlock()
partition = block.findInst("u_polarization2")
if partition is None:
    raise SystemExit(f"{arguments.placed} has no u_polarization2")
x, y = partition.getLocation()
status = partition.getPlacementStatus()
partition.setPlacementStatus("PLACED")
partition.setLocation(x + 12 * block.getDbUnitsPerMicron(), y)
partition.setPlacementStatus(status)
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
odb.write_db(db, arguments.output)
print(f"u_polarization2 moved 12 um east in {arguments.output}")
