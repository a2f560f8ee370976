#!/usr/bin/env python3
# =============================================================================
# tm2_spacing.py: spacing of wide parallel TopMetal2 lines
# =============================================================================

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def load(path, lef_files, map_file):
    layout = db.Layout()
    if path.endswith(".def"):
        if not lef_files or not map_file:
            sys.exit("tm2_spacing.py: a DEF needs --lef and --map")
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = lef_files
        options.lefdef_config.map_file = map_file
        options.lefdef_config.read_lef_with_def = False
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 lines wider than a width, side by side "
                                                 "for more than a length, closer than a spacing")
    parser.add_argument("layout", help="GDS, or DEF with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", dest="map_file")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this (um)")
    parser.add_argument("--length", type=float, default=50.0, help="parallel run longer than this (um)")
    parser.add_argument("--spacing", type=float, default=5.0, help="least spacing (um)")
    parser.add_argument("--add-bar", action="append", default=[], metavar="X1,Y1,X2,Y2",
                        help="add a TopMetal2 rectangle (um) before the check")
    arguments = parser.parse_args()

    layout = load(arguments.layout, arguments.lef, arguments.map_file)
    top = layout.top_cell()
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"FAIL no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {arguments.layout}")
        return 1
    for bar in arguments.add_bar:
        x1, y1, x2, y2 = (float(value) for value in bar.split(","))
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
        print(f"added TopMetal2 bar ({x1}, {y1}) to ({x2}, {y2})")

    # Wide parts survive an opening by half the width.
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer)).merged()
    half = int(round(arguments.width / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    if metal.is_empty():
        print(f"FAIL no TopMetal2 shapes in {arguments.layout}")
        return 1

    # Each pair of edges closer than the spacing over more than the length,
    # kept where one of the two edges lies on a wide part.
    spacing = int(round(arguments.spacing / dbu))
    length = int(round(arguments.length / dbu)) + 1
    pairs = metal.space_check(spacing, False, db.Metrics.Projection, None, length, None)
    wide_border = wide.sized(1)
    failures = []
    for pair in pairs.each():
        touches = [not db.Edges([edge]).inside_part(wide_border).is_empty() for edge in (pair.first, pair.second)]
        if any(touches):
            box = pair.bbox()
            failures.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))

    print(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} parts wider than {arguments.width} um, "
          f"{pairs.count()} pairs closer than {arguments.spacing} um over {arguments.length} um")
    for distance, left, bottom, right, top_edge in sorted(failures):
        print(f"FAIL spacing {distance:.3f} um between ({left:.2f}, {bottom:.2f}) and ({right:.2f}, {top_edge:.2f})")
    print(f"tm2 spacing: {'FAIL' if failures else 'PASS'}, {len(failures)} places")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
