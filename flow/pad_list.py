# =============================================================================
# pad_list.py: pad list by side, order and package lead
# =============================================================================

import argparse
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_plan import PAD_MASTERS

parser = argparse.ArgumentParser(description="write the pad list of the finished chip")
parser.add_argument("database")
parser.add_argument("text", help="fixed-width table")
parser.add_argument("rst", help="the same table as a reStructuredText list-table")
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"pad_list: FAIL, no database at {arguments.database}")

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()
die = block.getDieArea()

# =============================================================================
# Package
# =============================================================================
# 64-lead QFP seen from the top, with the die's north at the package's top.
# Leads are numbered counterclockwise from lead 1 at the north end of the
# west side, 16 to a side.
LEADS_PER_SIDE = 16
SIDE_ORDER     = ("west", "south", "east", "north")

SIGNAL = {
    "sg13g2_IOPadIn":      "Input",
    "sg13g2_IOPadOut16mA": "Output, 16 mA",
    "sg13g2_IOPadVdd":     "Core supply, 1.2 V",
    "sg13g2_IOPadVss":     "Core ground",
    "sg13g2_IOPadIOVdd":   "I/O supply, 3.3 V",
    "sg13g2_IOPadIOVss":   "I/O ground",
}

# =============================================================================
# Pads and bond pads by query
# =============================================================================
pads = [inst for inst in block.getInsts() if inst.getMaster().getName() in PAD_MASTERS]
bonds = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("bondpad")]
if not pads or len(bonds) != len(pads):
    sys.exit(f"pad_list: FAIL, {len(pads)} pads and {len(bonds)} bond pads")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def side_of(inst):
    x, y = centre(inst)
    distances = {
        "south": y - die.yMin(),
        "north": die.yMax() - y,
        "west":  x - die.xMin(),
        "east":  die.xMax() - x,
    }
    return min(distances, key=distances.get)


def bond_of(inst):
    x, y = centre(inst)
    return min(bonds, key=lambda bond: (centre(bond)[0] - x) ** 2 + (centre(bond)[1] - y) ** 2)


SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


# A signal pad names the chip port on its pad pin, and a supply pad the
# supply that its own cell type serves (every pad touches all four rails).
def net_of(inst):
    master = inst.getMaster().getName()
    if master in SUPPLY_NETS:
        nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
        return SUPPLY_NETS[master] if SUPPLY_NETS[master] in nets else "unconnected"
    iterm = inst.findITerm("pad")
    if iterm is None or iterm.getNet() is None or not iterm.getNet().getBTerms():
        return "unconnected"
    return iterm.getNet().getBTerms()[0].getName()


# Counterclockwise walk of the die edge, as the leads run.
walk = {
    "west":  lambda inst: -centre(inst)[1],
    "south": lambda inst: centre(inst)[0],
    "east":  lambda inst: centre(inst)[1],
    "north": lambda inst: -centre(inst)[0],
}

# =============================================================================
# Leads
# =============================================================================
# A side with fewer pads than leads leaves the lead after its middle pad
# unbonded, which keeps its bond wires nearest to straight and puts the open
# lead between the two clocks on the south side.
rows = []
unbonded = []
for number, side in enumerate(SIDE_ORDER):
    on_side = sorted((inst for inst in pads if side_of(inst) == side), key=walk[side])
    if len(on_side) > LEADS_PER_SIDE:
        sys.exit(f"pad_list: FAIL, {len(on_side)} pads on the {side} side")
    first_lead = number * LEADS_PER_SIDE + 1
    gap = LEADS_PER_SIDE - len(on_side)
    middle = (len(on_side) + 1) // 2
    for place, inst in enumerate(on_side):
        lead = first_lead + place + (gap if place >= middle else 0)
        x, y = centre(bond_of(inst))
        rows.append((side, place + 1, lead, inst.getName(), inst.getMaster().getName(),
                     net_of(inst), SIGNAL[inst.getMaster().getName()], x * to_um, y * to_um))
    unbonded += [first_lead + middle + offset for offset in range(gap)]

# Listed as the plan orders the sides, counterclockwise from the south-west corner.
rows.sort(key=lambda row: (("south", "east", "north", "west").index(row[0]), row[1]))

# =============================================================================
# Tables
# =============================================================================
header = ("Side", "Order", "Lead", "Pad", "Cell", "Net", "Signal", "Bond pad x (um)", "Bond pad y (um)")
with open(arguments.text, "w") as handle:
    handle.write(f"pad list of {block.getName()}, {len(rows)} pads, written by flow/pad_list.py from "
                 f"{os.path.basename(arguments.database)}\n")
    handle.write("leads counterclockwise from lead 1 at the north end of the west side; unbonded lead "
                 + ", ".join(str(lead) for lead in unbonded) + "\n")
    handle.write("%-6s %5s %4s  %-20s %-20s %-12s %-19s %9s %9s\n" % ("side", "order", "lead", "pad", "cell",
                                                                     "net", "signal", "bond x", "bond y"))
    for row in rows:
        handle.write("%-6s %5d %4d  %-20s %-20s %-12s %-19s %9.2f %9.2f\n" % row)

with open(arguments.rst, "w") as handle:
    handle.write(".. Written by flow/pad_list.py (make views) from the finished layout.\n\n")
    handle.write(".. list-table:: Pad list\n   :header-rows: 1\n\n")
    for index, column in enumerate(header):
        handle.write(("   * - " if index == 0 else "     - ") + column + "\n")
    for row in rows:
        cells = (row[0].capitalize(), str(row[1]), str(row[2]), row[3], row[4], row[5], row[6],
                 f"{row[7]:.2f}", f"{row[8]:.2f}")
        for index, cell in enumerate(cells):
            handle.write(("   * - " if index == 0 else "     - ") + cell + "\n")

open_pads = [row[3] for row in rows if row[5] == "unconnected"]
if open_pads:
    sys.exit(f"pad_list: FAIL, pads without a net {open_pads}")

print(f"pad_list: {len(rows)} pads, unbonded lead {', '.join(str(lead) for lead in unbonded)}, "
      f"written to {arguments.text} and {arguments.rst}")
