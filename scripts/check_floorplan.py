#!/usr/bin/env python3
"""Check a placed triangle_me against its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 52.0
ASPECT = 1.5
CHANNEL = 8.0
GAP = 10.0
NORTH_BAND = 25.0
MACRO_GRID = 2.16
ROW_LENGTH = 8 * 16.72 + 4 * CHANNEL + GAP
HALO = 1.08
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
TOP_LAYER = "M7"

SPARE_UNITS = ("u_ctrl", "u_cost", "u_result", "u_loader", "u_tbank", "u_dbank", "u_dw0", "u_dw1", "u_dw2", "u_dw3")
W32_SPARE_UNITS = SPARE_UNITS + ("u_dw4", "u_dw5", "u_dw6", "u_dw7")
SPARE_REACH_DENSE = 18.0
SPARE_REACH = 36.0

WINDOW_ORDER = ["u_tw0", "u_tw1", "u_tw2", "u_tw3", "u_dw0", "u_dw1", "u_dw2", "u_dw3"]
ORIENTATION = {
    "u_tw0": "FN", "u_tw1": "N", "u_tw2": "FN", "u_tw3": "N",
    "u_dw0": "FN", "u_dw1": "N", "u_dw2": "FN", "u_dw3": "N",
    "u_cb0": "FN", "u_cb1": "N", "u_nl": "N",
}
# the compact derivative: a bank of two stacked pairs at each side edge, in an outline of 65% starting utilization
BANKS = {"west": ("u_tw0", "u_tw1", "u_tw2", "u_tw3"), "east": ("u_dw0", "u_dw1", "u_dw2", "u_dw3")}
COMPACT_UTILIZATION = 65.0
COMPACT_DIE_AREA = 17100.0
COMPACT_ASPECT_TOLERANCE = 0.01
COMPACT_CONFIG = ["flow/config.mk", "flow/compact/config.mk"]

# the 256x32 window derivative: sixteen window macros in the base's row as eight facing pairs, the current-block
# and neighbor-line macros at the base's places
W32_WINDOW_ORDER = [f"u_tw{n}" for n in range(8)] + [f"u_dw{n}" for n in range(8)]
W32_WINDOW_X = dict(zip(W32_WINDOW_ORDER, (
    1.080, 14.732, 23.092, 36.744, 45.104, 58.756, 67.116, 80.768,
    89.396, 103.048, 111.408, 125.060, 133.420, 147.072, 155.432, 169.084)))
W32_ROW_Y = 49.68
W32_CHANNEL = 5.29
W32_BANK_GAP = 0.268
W32_ORIENTATION = {unit: "FN" if n % 2 == 0 else "N" for n, unit in enumerate(W32_WINDOW_ORDER)}
W32_ORIENTATION.update({"u_cb0": "FN", "u_cb1": "N", "u_nl": "N"})
W32_MASTERS = {unit: "fakeram7_256x32" for unit in W32_WINDOW_ORDER}
W32_MASTERS.update({"u_cb0": "fakeram7_128x64", "u_cb1": "fakeram7_128x64", "u_nl": "fakeram7_128x64"})
W32_ROW_LENGTH = 16 * 8.36 + 8 * W32_CHANNEL
W32_CONFIG = ["flow/config.mk", "flow/w32/config.mk"]
BASE_PLACES = {"u_cb0": (47.92, 95.04), "u_cb1": (113.884, 95.04), "u_nl": (160.724, 2.16)}
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# a pin's shape is mirrored about its location by the pin's orientation
PIN_FLIPS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}

# a macro's clock gate sits in the row beside the pin, outside the 1.08 um halo
MACRO_GATE_REACH = 3.0

PIN_SIDES = [
    (r"pix_|core_clk$|core_rst_n$|scan_in|scan_en$", "north"),
    (r"res_|scan_out", "south"),
    (r"fab_in_|fab_clk$|fab_rst_n$", "west"),
    (r"fab_out_", "east"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_clock_pins(paths):
    pins = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["RECT"] and pin == "clk" and name and name not in pins:
                    x0, y0, x1, y1 = (float(v) for v in words[1:5])
                    pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def placed_point(component, sizes, point):
    width, height = sizes[component["master"]]
    x, y = point
    orient = component["orient"]
    if orient in ("MY", "FN", "R180", "S"):
        x = width - x
    if orient in ("MX", "FS", "R180", "S"):
        y = height - y
    return component["x"] + x, component["y"] + y


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "regions": {}, "groups": {}, "rows": []}

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) \S+", text, re.M):
        x, y, count, lines, step = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units, y / units + lines * ROW_HEIGHT))

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        design["components"][name.replace("\\", "")] = {
            "master": master, "status": status, "orient": orient,
            "x": int(x) / units if place else None, "y": int(y) / units if place else None}

    section = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*(\w*)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": special,
            "shape": [int(v) / units for v in layer.groups()[1:]] if layer else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"\nREGIONS \d+ ;(.*?)END REGIONS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if match:
            design["regions"][match.group(1)] = [int(v) / units for v in match.groups()[1:]]

    section = re.search(r"\nGROUPS \d+ ;(.*?)END GROUPS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if match:
            members = [m.replace("\\", "") for m in match.group(2).split()]
            design["groups"][match.group(1)] = (members, match.group(3))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, message):
        print(("pass " if ok else "FAIL ") + message)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def nearest_side(pin, die):
    die_x0, die_y0, die_x1, die_y1 = die
    return min((abs(pin["y"] - die_y1), "north"), (abs(pin["y"] - die_y0), "south"),
               (abs(pin["x"] - die_x0), "west"), (abs(pin["x"] - die_x1), "east"))[1]


def check_row(report, boxes, core):
    row_y = {boxes[unit][1] for unit in WINDOW_ORDER}
    report.check(len(row_y) == 1, "window macros in one row")
    west_to_east = sorted(WINDOW_ORDER, key=lambda unit: boxes[unit][0])
    report.check(west_to_east == WINDOW_ORDER, "window macros ordered u_tw0 to u_tw3, then u_dw0 to u_dw3")
    for left, right in zip(WINDOW_ORDER, WINDOW_ORDER[1:]):
        space = boxes[right][0] - boxes[left][2]
        facing = ORIENTATION[left] == "FN" and ORIENTATION[right] == "N"
        if left == "u_tw3":
            report.check(space >= GAP - 1e-3, f"center gap {space:.2f} um")
        elif facing:
            report.check(abs(space - CHANNEL) < 0.1, f"channel {left} to {right} {space:.2f} um")
        else:
            report.check(abs(space) < 1e-3, f"{left} and {right} abut")
    row_top = max(boxes[unit][3] for unit in WINDOW_ORDER)
    row_bottom = min(boxes[unit][1] for unit in WINDOW_ORDER)
    report.check(all(boxes[unit][1] >= row_top - 1e-3 for unit in ("u_cb0", "u_cb1")),
                 "current-block macros north of the row")
    report.check(boxes["u_nl"][3] <= row_bottom + 1e-3, "neighbor line macro south of the row")
    north_band = core[3] - row_top
    report.check(north_band < NORTH_BAND + MACRO_GRID, f"north band {north_band:.2f} um")


def check_row_w32(report, boxes, rows):
    report.check(all(abs(boxes[unit][1] - W32_ROW_Y) < 1e-3 for unit in W32_WINDOW_ORDER),
                 f"window macros in one row at y = {W32_ROW_Y} um")
    west_to_east = sorted(W32_WINDOW_ORDER, key=lambda unit: boxes[unit][0])
    report.check(west_to_east == W32_WINDOW_ORDER, "window macros ordered u_tw0 to u_tw7, then u_dw0 to u_dw7")
    moved = [unit for unit in W32_WINDOW_ORDER if abs(boxes[unit][0] - W32_WINDOW_X[unit]) >= 1e-3]
    report.check(not moved, f"{len(W32_WINDOW_ORDER) - len(moved)} window macros at their planned x"
                 + (f" ({moved[0]} at {boxes[moved[0]][0]:.3f} um, planned {W32_WINDOW_X[moved[0]]:.3f} um)"
                    if moved else ""))

    # facing pairs, each with its channel of rows between the halos
    for west, east in zip(W32_WINDOW_ORDER[0::2], W32_WINDOW_ORDER[1::2]):
        space = boxes[east][0] - boxes[west][2]
        report.check(space >= W32_CHANNEL - 1e-3, f"channel {west} to {east} {space:.3f} um, at least {W32_CHANNEL} um")
        first = boxes[west][2] + HALO
        last = boxes[east][0] - HALO
        inside = [row for row in rows if row[0] > boxes[west][2] - 1e-3 and row[2] < boxes[east][0] + 1e-3
                  and row[1] < boxes[west][3] - 1e-3 and row[3] > boxes[west][1] + 1e-3]
        heights = sorted({row[1] for row in inside})
        spans = {(round(row[0], 3), round(row[2], 3)) for row in inside}
        whole = bool(heights) and heights[0] <= boxes[west][1] + 1e-3 \
            and heights[-1] + ROW_HEIGHT >= boxes[west][3] - 1e-3 \
            and all(upper - lower < ROW_HEIGHT + 1e-3 for lower, upper in zip(heights, heights[1:]))
        # rows are cut back to the site grid, so each end may stand up to one site clear of the halo
        snug = len(spans) == 1 and all(-1e-3 <= x0 - first < SITE_WIDTH - 1e-3
                                       and -1e-3 <= last - x1 < SITE_WIDTH - 1e-3 for x0, x1 in spans)
        extents = " or ".join(f"{x0:.3f} to {x1:.3f} um ({round((x1 - x0) / SITE_WIDTH)} sites)"
                              for x0, x1 in sorted(spans))
        report.check(whole and snug, f"channel {west} to {east}: "
                     + (f"{len(heights)} rows from x = {extents}" if spans else "no rows")
                     + f", halos end at {first:.3f} and {last:.3f} um")

    for west, east in zip(W32_WINDOW_ORDER[1::2], W32_WINDOW_ORDER[2::2]):
        space = boxes[east][0] - boxes[west][2]
        if west == "u_tw7":
            report.check(abs(space - W32_BANK_GAP) < 1e-3, f"{space:.3f} um between the banks, {W32_BANK_GAP} um planned")
        else:
            report.check(abs(space) < 1e-3, f"{west} and {east} abut")

    # rows leave every macro's halo free
    crossing = [(row, unit) for row in rows for unit, (x0, y0, x1, y1) in boxes.items()
                if row[0] < x1 + HALO - 1e-3 and row[2] > x0 - HALO + 1e-3
                and row[1] < y1 + HALO - 1e-3 and row[3] > y0 - HALO + 1e-3]
    report.check(rows and not crossing, f"{len(rows)} row segments, {len(crossing)} within {HALO} um of a macro"
                 + (f" (first at ({crossing[0][0][0]:.3f}, {crossing[0][0][1]:.3f}) by {crossing[0][1]})"
                    if crossing else ""))

    for unit, (x, y) in BASE_PLACES.items():
        report.check(abs(boxes[unit][0] - x) < 1e-3 and abs(boxes[unit][1] - y) < 1e-3,
                     f"{unit} at ({boxes[unit][0]:.3f}, {boxes[unit][1]:.3f}), the base's place ({x:.3f}, {y:.3f})")


def check_banks(report, boxes, core):
    core_x0, core_y0, core_x1, core_y1 = core
    for side, units in BANKS.items():
        upper_west, upper_east, lower_west, lower_east = units
        for west, east in ((upper_west, upper_east), (lower_west, lower_east)):
            space = boxes[east][0] - boxes[west][2]
            rise = abs(boxes[east][1] - boxes[west][1])
            report.check(rise < 1e-3 and abs(space - CHANNEL) < 0.1,
                         f"{west} and {east} {rise:.2f} um apart in y, channel {space:.2f} um")
        stacked = all(abs(boxes[upper][0] - boxes[lower][0]) < 1e-3
                      and abs(boxes[upper][1] - boxes[lower][3] - MACRO_GRID) < 1e-3
                      for upper, lower in ((upper_west, lower_west), (upper_east, lower_east)))
        report.check(stacked, f"{upper_west} and {upper_east} stacked {MACRO_GRID} um above {lower_west} and {lower_east}")

        if side == "west":
            margin = max(boxes[unit][0] - core_x0 for unit in (upper_west, lower_west))
        else:
            margin = max(core_x1 - boxes[unit][2] for unit in (upper_east, lower_east))
        report.check(abs(margin) < 1e-3, f"{side} bank {margin:.2f} um from the core's {side} edge")

        middle = (min(boxes[unit][1] for unit in units) + max(boxes[unit][3] for unit in units)) / 2
        offset = middle - (core_y0 + core_y1) / 2
        report.check(abs(offset) <= MACRO_GRID + 1e-3,
                     f"{side} bank middle {offset:+.2f} um from the core's, bound {MACRO_GRID} um")

    # current blocks and neighbor line in the middle, against a bank
    middle_x0 = max(boxes[unit][2] for unit in BANKS["west"])
    middle_x1 = min(boxes[unit][0] for unit in BANKS["east"])
    placements = [
        ("u_cb0", boxes["u_cb0"][0] - middle_x0, core_y1 - boxes["u_cb0"][3], "top", "west"),
        ("u_cb1", middle_x1 - boxes["u_cb1"][2], core_y1 - boxes["u_cb1"][3], "top", "east"),
        ("u_nl", middle_x1 - boxes["u_nl"][2], boxes["u_nl"][1] - core_y0, "bottom", "east"),
    ]
    for unit, bank_space, edge_space, end, side in placements:
        report.check(abs(bank_space) < 1e-3 and -1e-3 <= edge_space < MACRO_GRID,
                     f"{unit} at the {end} of the middle, {edge_space:.2f} um from the core edge, "
                     f"{bank_space:.2f} um from the {side} bank")


def pin_corner(pin):
    if pin["shape"] is None or pin["orient"] not in PIN_FLIPS:
        return None
    flip_x, flip_y = PIN_FLIPS[pin["orient"]]
    x0, y0, x1, y1 = pin["shape"]
    return pin["x"] + min(flip_x * x0, flip_x * x1), pin["y"] + min(flip_y * y0, flip_y * y1)


def check_pin_order(report, design, path):
    if not os.path.exists(path):
        report.check(False, f"released pin table {path} found")
        return

    # released pins by edge, against the table's own extent
    released = []
    unread = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 6:
                raise ValueError
            released.append((fields[0], *(float(v) for v in fields[2:6])))
        except ValueError:
            unread.append(number)
    report.check(released and not unread, f"{len(released)} released pins read from {path}"
                 + (f" (line {unread[0]} not read)" if unread else ""))
    if not released:
        return
    released_x1 = max(pin[3] for pin in released)
    released_y1 = max(pin[4] for pin in released)
    expected = {"north": [], "south": [], "west": [], "east": []}
    for name, x0, y0, x1, y1 in released:
        if y1 >= released_y1 - 1e-3:
            expected["north"].append((x0, name))
        elif y0 <= 1e-3:
            expected["south"].append((x0, name))
        elif x0 <= 1e-3:
            expected["west"].append((y0, name))
        else:
            expected["east"].append((y0, name))

    found = {edge: [] for edge in expected}
    unshaped = []
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["x"] is None:
            continue
        corner = pin_corner(pin)
        if corner is None:
            unshaped.append(name)
            continue
        side = nearest_side(pin, design["die"])
        found[side].append((corner[0] if side in ("north", "south") else corner[1], name))
    report.check(not unshaped, f"{len(unshaped)} pins without a shape that can be read"
                 + (f" (first {unshaped[0]})" if unshaped else ""))

    for edge in expected:
        released_order = [name for _, name in sorted(expected[edge])]
        placed_order = [name for _, name in sorted(found[edge])]
        if placed_order == released_order:
            report.check(True, f"{edge} edge: {len(placed_order)} pins in the released order")
            continue
        index = next((i for i, (a, b) in enumerate(zip(placed_order, released_order)) if a != b),
                     min(len(placed_order), len(released_order)))
        placed_name = placed_order[index] if index < len(placed_order) else "none"
        released_name = released_order[index] if index < len(released_order) else "none"
        start = "west" if edge in ("north", "south") else "south"
        report.check(False, f"{edge} edge: {len(placed_order)} pins, {len(released_order)} released, "
                     f"pin {index} from the {start} is {placed_name} where the released block has {released_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--outline", help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--config", action="append", help="flow settings, flow/config.mk unless given")
    parser.add_argument("--chains", help="chain list written by the stitching step")
    parser.add_argument("--lef", action="append", default=[])
    profile = parser.add_mutually_exclusive_group()
    profile.add_argument("--fixed-outline", action="store_true",
                         help="the outline is a released block's, so the starting utilization is reported, not judged")
    parser.add_argument("--macro-gates", action="store_true",
                        help="each macro has a clock gate, which must sit beside the macro's clock pin")
    profile.add_argument("--compact", action="store_true",
                         help="the compact derivative: window macros in two banks, released pin order")
    profile.add_argument("--w32", action="store_true",
                         help="the 256x32 window derivative: sixteen window macros in eight facing pairs, "
                              "released outline and pins")
    parser.add_argument("--released-pins", default="flow/pins_released.tsv",
                        help="pin table of the released block, whose order on every edge the compact and the "
                             "256x32 derivative keep")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [
        os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_128x64.lef"),
        os.path.join(platform, "fakeram7_256x32.lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    report = Report()

    # a derivative's config.mk includes the base's, which read_settings does not follow
    settings = {}
    defaults = COMPACT_CONFIG if args.compact else W32_CONFIG if args.w32 else ["flow/config.mk"]
    for path in args.config or defaults:
        settings.update(read_settings(path))
    if args.outline:
        settings.update(read_settings(args.outline))
    core = [float(v) for v in settings["CORE_AREA"].split()] if "CORE_AREA" in settings else design["die"]
    core_x0, core_y0, core_x1, core_y1 = core
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    components = design["components"]

    # utilization and outline
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeram")}
    cells = {name: c for name, c in components.items()
             if name not in macros and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))}
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    report.check(not missing, "every master has a size" + (f" (missing {', '.join(missing[:5])})" if missing else ""))
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values() if c["master"] in sizes)
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    summary = f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)"
    if any(c["x"] is not None for c in cells.values()):
        print(f"note {summary} after placement and repair")
    elif args.fixed_outline or args.w32:
        print(f"note {summary} from the netlist in the released outline")
    elif args.compact:
        report.check(utilization >= COMPACT_UTILIZATION,
                     f"{summary} from the netlist, at least {COMPACT_UTILIZATION}%")
    else:
        report.check(abs(utilization - UTILIZATION) <= 0.5, f"{summary} from the netlist, target {UTILIZATION}%")
    aspect = core_width / core_height
    if args.compact:
        die_width = design["die"][2] - design["die"][0]
        die_height = design["die"][3] - design["die"][1]
        report.check(die_width * die_height <= COMPACT_DIE_AREA,
                     f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2, "
                     f"at most {COMPACT_DIE_AREA:.0f} um2")
        report.check(abs(die_width / die_height / ASPECT - 1.0) <= COMPACT_ASPECT_TOLERANCE,
                     f"die width to height {die_width / die_height:.3f}, target {ASPECT} within "
                     f"{100 * COMPACT_ASPECT_TOLERANCE:.0f}%")
        print(f"note core {core_width:.2f} x {core_height:.2f} um, width to height {aspect:.3f}")
    else:
        report.check(abs(aspect / ASPECT - 1.0) <= 0.05,
                     f"core {core_width:.2f} x {core_height:.2f} um, width to height {aspect:.3f}, target {ASPECT}")
        row_length = W32_ROW_LENGTH if args.w32 else ROW_LENGTH
        report.check(core_width >= row_length - 0.1, f"core width {core_width:.2f} um, macro row {row_length:.2f} um")

    # macros
    orientation = W32_ORIENTATION if args.w32 else ORIENTATION
    window_order = W32_WINDOW_ORDER if args.w32 else WINDOW_ORDER
    report.check(len(macros) == len(orientation), f"{len(macros)} macros, {len(orientation)} expected")
    by_unit = {}
    for name, component in macros.items():
        unit = name.split(".")[0].split("/")[0]
        by_unit[unit] = component
        expected = orientation.get(unit)
        report.check(component["orient"] == expected,
                     f"{name} orientation {component['orient']}, expected {expected}")
        if args.w32:
            report.check(component["master"] == W32_MASTERS.get(unit),
                         f"{name} is a {component['master']}, expected {W32_MASTERS.get(unit)}")
        report.check(component["status"] in ("FIXED", "COVER"), f"{name} is fixed")
        x0, y0, x1, y1 = macro_box(component, sizes)
        report.check(x0 >= core_x0 - 1e-3 and y0 >= core_y0 - 1e-3 and x1 <= core_x1 + 1e-3 and y1 <= core_y1 + 1e-3,
                     f"{name} inside the core")

    if all(unit in by_unit for unit in orientation):
        boxes = {unit: macro_box(by_unit[unit], sizes) for unit in orientation}
        if args.compact:
            check_banks(report, boxes, core)
        elif args.w32:
            check_row_w32(report, boxes, design["rows"])
        else:
            check_row(report, boxes, core)

        # keep-outs: no logic within the row halo of a macro
        intruders = []
        for name, component in cells.items():
            if component["master"] not in sizes or component["x"] is None:
                continue
            width, height = sizes[component["master"]]
            x0, y0 = component["x"], component["y"]
            for unit, (bx0, by0, bx1, by1) in boxes.items():
                if x0 < bx1 + HALO - 1e-3 and x0 + width > bx0 - HALO + 1e-3 and \
                        y0 < by1 + HALO - 1e-3 and y0 + height > by0 - HALO + 1e-3:
                    intruders.append(f"{name} at {unit}")
        report.check(not intruders, f"{len(intruders)} cells within {HALO} um of a macro"
                     + (f" (first {intruders[0]})" if intruders else ""))

    # cells of the fabric stages and bank registers inside their regions
    for group, (members, region) in design["groups"].items():
        x0, y0, x1, y1 = design["regions"][region]
        outside = [m for m in members if m in components and components[m]["x"] is not None and not (
            x0 - 1e-3 <= components[m]["x"] <= x1 + 1e-3 and y0 - 1e-3 <= components[m]["y"] <= y1 + 1e-3)]
        report.check(members and not outside, f"group {group}: {len(members)} cells, {len(outside)} outside its region")
    report.check({"fabric_in", "fabric_out"} <= set(design["groups"]), "fabric stage groups present")
    reserve = design["regions"].get("disparity_reserve")
    if args.compact:
        print("note the room beside the disparity bank register is not checked "
              "because the compact carries neither late change")
    elif reserve:
        x0, y0, x1, y1 = reserve
        inside = [n for n, c in components.items() if c["x"] is not None and not c["master"].startswith("TAPCELL")
                  and x0 - 1e-3 <= c["x"] < x1 and y0 - 1e-3 <= c["y"] < y1]
        report.check((x1 - x0) * (y1 - y0) >= 60.0 and not inside,
                     f"room beside the disparity bank register {(x1 - x0) * (y1 - y0):.0f} um2, {len(inside)} cells in it")
    else:
        report.check(False, "room beside the disparity bank register reserved")

    # pins: side, layer, fabric bus level with the macro row
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        if pin["x"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        side = nearest_side(pin, design["die"])
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side != expected or pin["layer"] not in SIGNAL_LAYERS:
            report.check(False, f"pin {name} on the {side} side on {pin['layer']}, expected {expected} on M1 to M7")
    signal_pins = [p for p in design["pins"].values() if not p["supply"]]
    report.check(all(p["layer"] in SIGNAL_LAYERS for p in signal_pins), f"{len(signal_pins)} signal pins on M1 to M7")
    report.check(len(signal_pins) == 797, f"{len(signal_pins)} signal pins, 797 expected")
    if all(unit in by_unit for unit in window_order):
        windows = [macro_box(by_unit[unit], sizes) for unit in window_order]
        window_bottom = min(box[1] for box in windows)
        window_top = max(box[3] for box in windows)
        fabric = [p for n, p in design["pins"].items() if n.startswith(("fab_in_", "fab_out_"))]
        report.check(all(window_bottom - 1e-3 <= p["y"] <= window_top + 1e-3 for p in fabric if p["y"] is not None),
                     "fabric bus pins level with the " + ("banks" if args.compact else "macro row"))
        report.check(fabric and all(p["layer"] == "M6" for p in fabric),
                     "fabric bus pins on M6, above the edge macros' blocked layers")
    if args.compact or args.w32:
        check_pin_order(report, design, args.released_pins)

    # spare cells: reach from every register to the nearest cluster
    spares = [(c["x"], c["y"]) for n, c in components.items()
              if re.match(r"spare_\d+_\d+_tie_low$", n) and c["x"] is not None]
    registers = [(n, c) for n, c in components.items()
                 if c["master"].startswith(("SDFH", "DFFH")) and c["x"] is not None and not n.startswith("spare_")]
    if registers:
        reach = {True: (0.0, ""), False: (0.0, "")}
        for name, component in registers:
            distance = min((abs(component["x"] - x) + abs(component["y"] - y) for x, y in spares), default=float("inf"))
            dense = name.split(".")[0] in (W32_SPARE_UNITS if args.w32 else SPARE_UNITS)
            if distance > reach[dense][0]:
                reach[dense] = (distance, name)
        report.check(reach[True][0] <= SPARE_REACH_DENSE,
                     f"{len(spares)} spare clusters; control and read-path registers within {reach[True][0]:.1f} um of one "
                     f"({reach[True][1]}), bound {SPARE_REACH_DENSE} um")
        report.check(reach[False][0] <= SPARE_REACH,
                     f"other registers within {reach[False][0]:.1f} um of a spare cluster ({reach[False][1]}), "
                     f"bound {SPARE_REACH} um")

    # macro clock gates beside the clock pins
    if args.macro_gates:
        clock_pins = read_lef_clock_pins(lefs)
        farthest = (0.0, None)
        for name, macro in sorted(macros.items()):
            gate = components.get(name.replace(".u_macro", ".u_macro_gate.u_icg"))
            if gate is None or gate["x"] is None:
                farthest = (float("inf"), name)
                continue
            pin_x, pin_y = placed_point(macro, sizes, clock_pins[macro["master"]])
            gate_width, gate_height = sizes[gate["master"]]
            distance = abs(gate["x"] + gate_width / 2 - pin_x) + abs(gate["y"] + gate_height / 2 - pin_y)
            if distance > farthest[0]:
                farthest = (distance, name)
        report.check(farthest[0] <= MACRO_GATE_REACH,
                     f"{len(macros)} macro clock gates within {farthest[0]:.2f} um of their clock pins "
                     f"({farthest[1]}), bound {MACRO_GATE_REACH} um")

    # routing layers of the flow
    report.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"signal routing up to {settings.get('MAX_ROUTING_LAYER')}, {TOP_LAYER} expected")

    # scan chains
    if args.chains:
        chains = {}
        for line in open(args.chains).read().splitlines()[1:]:
            chain, clock, position, instance = line.split("\t")
            chains.setdefault((int(chain), clock), []).append(instance.replace("\\", ""))
        clocks = [clock for _, clock in chains]
        report.check(len(chains) == 9 and clocks.count("core_clk") == 8 and clocks.count("fab_clk") == 1,
                     f"{len(chains)} chains, {clocks.count('core_clk')} on core_clk and {clocks.count('fab_clk')} on fab_clk")
        core_lengths = [len(v) for (_, clock), v in chains.items() if clock == "core_clk"]
        report.check(core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                     f"core chains of {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
        on_chain = {i for v in chains.values() for i in v}
        # spare registers join a chain when a change uses them
        scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and not n.startswith("spare_")}
        report.check(scan_flops <= on_chain, f"{len(scan_flops - on_chain)} scan flops on no chain")
        spare_flops = {n for n, c in components.items() if c["master"].startswith("SDFH") and n.startswith("spare_")}
        report.check(not spare_flops & on_chain, f"{len(spare_flops)} spare registers, {len(spare_flops & on_chain)} on a chain")
        synchronizers = [i for i in on_chain if re.search(r"_rst\.", i)]
        report.check(not synchronizers, f"{len(synchronizers)} reset synchronizer flops on a chain")
        report.check(all(not re.search(r"_rst\.", v[-1]) for v in chains.values()), "no chain ends on a synchronizer stage")

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
