# =============================================================================
# layout_plan.py: pad order and SRAM places of the floorplan
# =============================================================================

# =============================================================================
# Pad ring
# =============================================================================
# Each side in order, counterclockwise from the south-west corner.
PAD_SIDES = {
    "south": [
        "u_pad_s00_vss", "u_pad_s01_vdd", "u_pad_s02_iovss", "u_pad_s03_iovdd",
        "u_pad_rst_n", "u_pad_test_mode", "u_pad_s06_vdd", "u_pad_clk",
        "u_pad_clk_brd", "u_pad_s09_vss", "u_pad_scan_en", "u_pad_s11_vdd",
        "u_pad_s12_vss", "u_pad_s13_iovdd", "u_pad_s14_iovss",
    ],
    "east": [
        "u_pad_e00_vdd", "u_pad_e01_vss", "u_pad_out_overrun", "u_pad_out_irq",
        "u_pad_out_data_0", "u_pad_out_data_1", "u_pad_out_data_2", "u_pad_out_data_3",
        "u_pad_e08_iovdd", "u_pad_e09_iovss", "u_pad_out_data_4", "u_pad_out_data_5",
        "u_pad_out_data_6", "u_pad_out_data_7", "u_pad_out_valid", "u_pad_out_ready",
    ],
    "north": [
        "u_pad_n00_iovdd", "u_pad_n01_iovss", "u_pad_n02_vdd", "u_pad_n03_vss",
        "u_pad_n04_iovdd", "u_pad_n05_iovss", "u_pad_n06_vdd", "u_pad_n07_vss",
        "u_pad_n08_vss", "u_pad_n09_vdd", "u_pad_n10_iovss", "u_pad_n11_iovdd",
        "u_pad_n12_vss", "u_pad_n13_vdd", "u_pad_n14_iovss", "u_pad_n15_iovdd",
    ],
    "west": [
        "u_pad_w00_vdd", "u_pad_w01_vss", "u_pad_in_sop", "u_pad_in_valid",
        "u_pad_in_data_7", "u_pad_in_data_6", "u_pad_in_data_5", "u_pad_in_data_4",
        "u_pad_w08_iovdd", "u_pad_w09_iovss", "u_pad_in_data_3", "u_pad_in_data_2",
        "u_pad_in_data_1", "u_pad_in_data_0", "u_pad_w14_vss", "u_pad_w15_vdd",
    ],
}

PAD_ROWS = {"south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH", "west": "IO_WEST"}

# North and west run against their rows, which start at the west and south ends.
PAD_REVERSED = {"south": False, "east": False, "north": True, "west": True}

PAD_MASTERS = (
    "sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss",
)

# =============================================================================
# SRAMs
# =============================================================================
# Lower-left corner in core coordinates (um) and orientation, on the site grid
# (0.48 by 3.78 um). The bank rows stand clear of the spine, y 1,053 to 1,547,
# and leave gaps of 50.4 um between banks.
RING_BANK_MASTER   = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
DELAY_TABLE_MASTER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

SRAM_PLACES = {
    ("u_ring_bank", 0):   (624.96,  1549.80, "R0", "down"),
    ("u_ring_bank", 1):   (1092.00, 1549.80, "R0", "down"),
    ("u_ring_bank", 2):   (1559.04, 1549.80, "R0", "down"),
    ("u_ring_bank", 3):   (624.96,  714.42,  "MX", "up"),
    ("u_ring_bank", 4):   (1092.00, 714.42,  "MX", "up"),
    ("u_ring_bank", 5):   (1559.04, 714.42,  "MX", "up"),
    ("u_delay_table", 0): (0.00,    1973.16, "R0", "down"),
    ("u_delay_table", 1): (1815.36, 1973.16, "R0", "down"),
    ("u_delay_table", 2): (0.00,    0.00,    "MX", "up"),
    ("u_delay_table", 3): (1815.36, 0.00,    "MX", "up"),
}

SRAM_MASTERS = {"u_ring_bank": RING_BANK_MASTER, "u_delay_table": DELAY_TABLE_MASTER}

# =============================================================================
# Regions in core coordinates (um)
# =============================================================================
SPINE           = (625.0, 1053.0, 1975.0, 1547.0)
TRUNK_GAP       = (1041.60, 714.42, 1092.00, 1050.88)
SRAM_HALO       = 10.0
LANE_PATTERN    = r"u_stack_lane\[\d+\]"

# The lanes and the crossbar are held to the spine, between the pins of the
# two bank rows, so that no lane settles beyond a bank row.
SPINE_UNITS     = (LANE_PATTERN, r"u_core\.u_read_xbar\.")
TARGET_UTIL_PCT = 53.0

REGIONS         = {"spine": (SPINE, SPINE_UNITS)}

# Soft blockages fill the gaps between ring banks, so the global placer leaves
# them to the routes into the spine. The trunk gap is one of them and admits
# the clock buffers that legalization puts there.
CHANNEL_BLOCKAGES = [
    (1041.60, 1549.80, 1092.00, 1886.26),
    (1508.64, 1549.80, 1559.04, 1886.26),
    TRUNK_GAP,
    (1508.64, 714.42,  1559.04, 1050.88),
]

# =============================================================================
# Queries
# =============================================================================
import re

import odb


def sram_index(name, group):
    """Index of an SRAM in its group, from a flat name such as
    u_core.u_ring_bank[3].u_ram or u_core.g_bank[3].u_ring_bank.u_ram."""
    name = name.replace("\\", "")
    for pattern in (rf"{group}\[(\d+)\]", rf"{group}_(\d+)\b", rf"\[(\d+)\]\.{group}\b"):
        found = re.findall(pattern, name)
        if len(found) == 1:
            return int(found[0])
    return None


def find_srams(block):
    """The ten SRAMs by master name and index, and any that do not match."""
    srams, strays = {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        groups = [group for group, name in SRAM_MASTERS.items() if name == master]
        if not groups:
            if inst.getMaster().isBlock():
                strays.append(inst.getName())
            continue
        index = sram_index(inst.getName(), groups[0])
        key = (groups[0], index)
        if index is None or key in srams or key not in SRAM_PLACES:
            strays.append(inst.getName())
        else:
            srams[key] = inst
    return srams, strays


def pin_face(inst):
    """Side of the placed SRAM that holds its signal pins: up, down, left or right."""
    box = inst.getBBox()
    transform = inst.getTransform()
    sides = set()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        shape = mterm.getBBox()
        corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
        for corner in corners:
            transform.apply(corner)
        pin = odb.Rect(corners[0], corners[1])
        for side, touches in (("down", pin.yMin() == box.yMin()), ("up", pin.yMax() == box.yMax()),
                              ("left", pin.xMin() == box.xMin()), ("right", pin.xMax() == box.xMax())):
            if touches:
                sides.add(side)
                break
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else ",".join(sorted(sides))
