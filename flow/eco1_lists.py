# =============================================================================
# eco1_lists.py: cells added, removed and moved by ECO 1
# =============================================================================

import argparse
import json
import os
import re
import sys

import odb

FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")

parser = argparse.ArgumentParser()
parser.add_argument("start_odb")
parser.add_argument("eco_odb")
parser.add_argument("lists", help="folder of the ECO's lists, written by eco1_edit.py")
parser.add_argument("--check", metavar="CONFIG", help="the [frozen] exceptions of CONFIG must match")
parser.add_argument("--write", metavar="CONFIG", help="write the [frozen] exceptions into CONFIG")
arguments = parser.parse_args()


boxes = {}


def cells(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        box = inst.getBBox()
        boxes[inst.getName().replace("\\", "")] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        found[inst.getName().replace("\\", "")] = (inst.getMaster().getName(), inst.getLocation(),
                                                   inst.getOrient())
    return found


start = cells(arguments.start_odb)
eco = cells(arguments.eco_odb)

added = sorted(name for name in eco if name not in start)
removed = sorted(name for name in start if name not in eco)
common = [name for name in start if name in eco]
moved = sorted(name for name in common if start[name][1:] != eco[name][1:])
resized = sorted(name for name in common if start[name][0] != eco[name][0])


def fillers(names, table):
    return [name for name in names if table[name][0] in FILLERS]


def read_list(name):
    path = os.path.join(arguments.lists, name)
    with open(path) as lines:
        return [line.rstrip("\n") for line in lines if line.strip()]


rerouted = read_list("nets_rerouted.txt") if os.path.exists(os.path.join(arguments.lists, "nets_rerouted.txt")) \
    else read_list("nets_touched_db.txt")
figures = {
    "cells_added": len(added),
    "cells_removed": len(removed),
    "cells_moved": len(moved),
    "cells_resized": len(resized),
    "fillers_added": len(fillers(added, eco)),
    "fillers_removed": len(fillers(removed, start)),
    "fillers_moved": len(fillers(moved, start)),
    "nets_rerouted": len(rerouted),
}

# The frozen check of the sign-off keeps placement and clock tree apart
# from these cells: every removed, moved or resized start cell, and every
# added clock sink or clock buffer (the new registers and leaf buffers).
# Fillers are listed above but are no change to that check.
CLOCK_CELLS = ("sg13g2_sdf", "sg13g2_dfrbp")
exceptions = sorted({name for name in set(removed) | set(moved) | set(resized) if start[name][0] not in FILLERS} |
                    {name for name in added if eco[name][0].startswith(CLOCK_CELLS) or "clock_buffer" in name})

with open(os.path.join(arguments.lists, "final_added.txt"), "w") as out:
    out.write("".join(f"{name} {eco[name][0]}\n" for name in added))
with open(os.path.join(arguments.lists, "final_removed.txt"), "w") as out:
    out.write("".join(f"{name} {start[name][0]}\n" for name in removed))
with open(os.path.join(arguments.lists, "final_moved.txt"), "w") as out:
    out.write("".join(f"{name} {start[name][0]} {start[name][1]} -> {eco[name][1]}\n" for name in moved))
with open(os.path.join(arguments.lists, "added_boxes.txt"), "w") as out:
    out.write("".join(f"{name} {eco[name][0]} {' '.join(str(value) for value in boxes[name])}\n"
                      for name in added if eco[name][0] not in FILLERS))
with open(os.path.join(arguments.lists, "frozen_except.txt"), "w") as out:
    out.write("".join(f"{name}\n" for name in exceptions))
with open(os.path.join(arguments.lists, "figures.json"), "w") as out:
    json.dump(figures, out, indent=1)
for key, value in figures.items():
    print(f"eco1_lists: {key:16s} {value}")

EXCEPT = re.compile(r"^except\s*=\s*\[(?:\]|.*?^\])", re.S | re.M)

if arguments.write:
    with open(arguments.write) as config:
        text = config.read()
    block = "except = [\n" + "".join(f'    "{name}",\n' for name in exceptions) + "]"
    if not EXCEPT.search(text):
        sys.exit(f"eco1_lists.py: {arguments.write} has no except list to replace")
    with open(arguments.write, "w") as config:
        config.write(EXCEPT.sub(lambda match: block, text, count=1))
    print(f"eco1_lists: wrote {len(exceptions)} exceptions into {arguments.write}")

if arguments.check:
    with open(arguments.check) as config:
        text = config.read()
    match = EXCEPT.search(text)
    listed = sorted(re.findall(r'"([^"]*)"', match.group(0))) if match else None
    if listed != exceptions:
        extra = sorted(set(listed or []) - set(exceptions))
        missing = sorted(set(exceptions) - set(listed or []))
        print(f"FAIL {arguments.check} does not hold the exceptions of this layout: "
              f"{len(missing)} missing, {len(extra)} extra, first {(missing + extra)[:3]}")
        sys.exit(1)
    print(f"eco1_lists: {arguments.check} holds the {len(exceptions)} exceptions of this layout")
