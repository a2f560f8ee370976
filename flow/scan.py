# =============================================================================
# scan.py: every flop replaced by its scan twin, enables joined
# =============================================================================

import sys

import odb
from openroad import Design, Tech

SCAN_TWINS = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_ENABLE_PAD = "u_pad_scan_en"

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
library = block.getDataBase()

# =============================================================================
# Scan enable
# =============================================================================
pad = block.findInst(SCAN_ENABLE_PAD)
scan_enable = pad.findITerm("p2c").getNet() if pad else None
if scan_enable is None:
    sys.exit(f"scan.py: no net on {SCAN_ENABLE_PAD}/p2c")

# =============================================================================
# Replacement
# =============================================================================
# The test input SCD stays open here, since chains are stitched by location
# after global placement. A replacement joins the placement group of its
# flop, so that the spine region keeps the lanes' registers.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in SCAN_TWINS]
others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("sg13g2_df")
                 and inst.getMaster().getName() not in SCAN_TWINS})
if others:
    sys.exit(f"scan.py: flops without a scan twin: {others}")

for flop in flops:
    name = flop.getName()
    twin = library.findMaster(SCAN_TWINS[flop.getMaster().getName()])
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in flop.getITerms() if iterm.getNet()}
    group = flop.getGroup()

    flop.rename(name + "_replaced")
    replacement = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        replacement.findITerm(pin).connect(net)
    replacement.findITerm("SCE").connect(scan_enable)
    if group:
        group.addInst(replacement)
    odb.dbInst_destroy(flop)

print(f"scan flops: {len(flops)} replaced, SCE on {scan_enable.getName()}")
design.writeDb(sys.argv[2])
