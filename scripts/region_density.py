#!/usr/bin/env python3
"""Placement density of a placed triangle_me, by region of its floorplan and on a grid of tiles."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import macro_box, read_def, read_lef_sizes  # noqa: E402

HALO = 1.08


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def regions_of(boxes, core):
    """Named regions from the macros: the banks' channels, the strips above and below the banks, and the
    middle between the banks in bands."""
    x0, y0, x1, y1 = core
    windows = [box for unit, box in boxes.items() if unit[:4] in ("u_tw", "u_dw")]
    west = [boxes[u] for u in boxes if u.startswith("u_tw")]
    east = [boxes[u] for u in boxes if u.startswith("u_dw")]
    if not west or not east:
        raise SystemExit("region_density: window macros not found")
    bank_y0 = min(b[1] for b in windows)
    bank_y1 = max(b[3] for b in windows)
    west_x1 = max(b[2] for b in west)
    east_x0 = min(b[0] for b in east)
    regions = {}
    for side, bank in (("west", west), ("east", east)):
        columns = sorted({(b[0], b[2]) for b in bank})
        channels = [(left_x1, bank_y0, right_x0, bank_y1) for (_, left_x1), (right_x0, _) in zip(columns, columns[1:])
                    if 0 < right_x0 - left_x1 <= 10]
        for number, channel in enumerate(channels):
            regions[f"{side} channel" + (f" {number}" if len(channels) > 1 else "")] = channel
        bx0, bx1 = min(b[0] for b in bank), max(b[2] for b in bank)
        regions[f"{side} strip north"] = (bx0, bank_y1, bx1, y1)
        regions[f"{side} strip south"] = (bx0, y0, bx1, bank_y0)
    blocks = [boxes[u] for u in ("u_cb0", "u_cb1") if u in boxes]
    top = min((b[1] for b in blocks), default=y1)
    bottom = max((boxes[u][3] for u in ("u_nl",) if u in boxes), default=y0)
    middle = (bank_y0 + bank_y1) / 2
    regions["middle north, beside the current blocks"] = (west_x1, top, east_x0, y1)
    regions["middle upper"] = (west_x1, middle, east_x0, top)
    regions["middle lower"] = (west_x1, bottom, east_x0, middle)
    regions["middle south, beside the neighbor line"] = (west_x1, y0, east_x0, bottom)
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tile", type=float, default=13.5, help="tile edge of the density grid in um")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [
        os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_256x32.lef"),
        os.path.join(platform, "fakeram7_128x64.lef")])
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        raise SystemExit(f"region_density: no size for {', '.join(missing[:5])}")

    macros = {}
    for name, component in components.items():
        if component["master"].startswith("fakeram"):
            macros[name.split(".")[0]] = macro_box(component, sizes)
    cells = [(c["x"], c["y"], *sizes[c["master"]]) for c in components.values()
             if not c["master"].startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")) and c["x"] is not None]
    if not cells:
        raise SystemExit("region_density: no placed cells")
    keepouts = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in macros.values()]
    die = design["die"]
    core = (die[0] + HALO, die[1] + HALO, die[2] - HALO, die[3] - HALO)

    def density(box):
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, k) for k in keepouts)
        used = sum(overlap(box, (x, y, x + w, y + h)) for x, y, w, h in cells)
        return free, used

    print(f"{'region':44s} {'free um2':>9s} {'cells um2':>9s} {'density':>8s}")
    for name, box in regions_of(macros, core).items():
        free, used = density(box)
        share = f"{100 * used / free:7.1f}%" if free > 1 else "       -"
        print(f"{name:44s} {free:9.0f} {used:9.0f} {share}")
    free, used = density(core)
    print(f"{'whole core':44s} {free:9.0f} {used:9.0f} {100 * used / free:7.1f}%")

    # map, north at the top; '#' a tile that macros cover
    columns = int((core[2] - core[0]) // args.tile) + 1
    rows = int((core[3] - core[1]) // args.tile) + 1
    print(f"\ndensity in % by tile of {args.tile} um, north at the top")
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            box = (core[0] + column * args.tile, core[1] + row * args.tile,
                   min(core[0] + (column + 1) * args.tile, core[2]), min(core[1] + (row + 1) * args.tile, core[3]))
            free, used = density(box)
            line.append("  #" if free < 0.2 * (box[2] - box[0]) * (box[3] - box[1]) else f"{100 * used / free:3.0f}")
        print(" ".join(line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
