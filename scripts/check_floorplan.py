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
SPARE_REACH_DENSE = 18.0
SPARE_REACH = 36.0

WINDOW_ORDER = ["u_tw0", "u_tw1", "u_tw2", "u_tw3", "u_dw0", "u_dw1", "u_dw2", "u_dw3"]
ORIENTATION = {
    "u_tw0": "FN", "u_tw1": "N", "u_tw2": "FN", "u_tw3": "N",
    "u_dw0": "FN", "u_dw1": "N", "u_dw2": "FN", "u_dw3": "N",
    "u_cb0": "FN", "u_cb1": "N", "u_nl": "N",
}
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


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "regions": {}, "groups": {}}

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
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "supply": special,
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--outline", help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", help="chain list written by the stitching step")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--fixed-outline", action="store_true",
                        help="the outline is a released block's, so the starting utilization is reported, not judged")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = args.lef or glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + [
        os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_128x64.lef")]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    report = Report()

    settings = read_settings(args.config)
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
    elif args.fixed_outline:
        print(f"note {summary} from the netlist in the released outline")
    else:
        report.check(abs(utilization - UTILIZATION) <= 0.5, f"{summary} from the netlist, target {UTILIZATION}%")
    aspect = core_width / core_height
    report.check(abs(aspect / ASPECT - 1.0) <= 0.05,
                 f"core {core_width:.2f} x {core_height:.2f} um, width to height {aspect:.3f}, target {ASPECT}")
    report.check(core_width >= ROW_LENGTH - 0.1, f"core width {core_width:.2f} um, macro row {ROW_LENGTH:.2f} um")

    # macros
    report.check(len(macros) == 11, f"{len(macros)} macros, 11 expected")
    by_unit = {}
    for name, component in macros.items():
        unit = name.split(".")[0].split("/")[0]
        by_unit[unit] = component
        expected = ORIENTATION.get(unit)
        report.check(component["orient"] == expected,
                     f"{name} orientation {component['orient']}, expected {expected}")
        report.check(component["status"] in ("FIXED", "COVER"), f"{name} is fixed")
        x0, y0, x1, y1 = macro_box(component, sizes)
        report.check(x0 >= core_x0 - 1e-3 and y0 >= core_y0 - 1e-3 and x1 <= core_x1 + 1e-3 and y1 <= core_y1 + 1e-3,
                     f"{name} inside the core")

    if all(unit in by_unit for unit in ORIENTATION):
        boxes = {unit: macro_box(by_unit[unit], sizes) for unit in ORIENTATION}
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
        north_band = core_y1 - row_top
        report.check(north_band < NORTH_BAND + MACRO_GRID, f"north band {north_band:.2f} um")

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
    if reserve:
        x0, y0, x1, y1 = reserve
        inside = [n for n, c in components.items() if c["x"] is not None and not c["master"].startswith("TAPCELL")
                  and x0 - 1e-3 <= c["x"] < x1 and y0 - 1e-3 <= c["y"] < y1]
        report.check((x1 - x0) * (y1 - y0) >= 60.0 and not inside,
                     f"room beside the disparity bank register {(x1 - x0) * (y1 - y0):.0f} um2, {len(inside)} cells in it")
    else:
        report.check(False, "room beside the disparity bank register reserved")

    # pins: side, layer, fabric bus level with the macro row
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["supply"]:
            continue
        if pin["x"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        side = min((abs(pin["y"] - die_y1), "north"), (abs(pin["y"] - die_y0), "south"),
                   (abs(pin["x"] - die_x0), "west"), (abs(pin["x"] - die_x1), "east"))[1]
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if side != expected or pin["layer"] not in SIGNAL_LAYERS:
            report.check(False, f"pin {name} on the {side} side on {pin['layer']}, expected {expected} on M1 to M7")
    signal_pins = [p for p in design["pins"].values() if not p["supply"]]
    report.check(all(p["layer"] in SIGNAL_LAYERS for p in signal_pins), f"{len(signal_pins)} signal pins on M1 to M7")
    report.check(len(signal_pins) == 797, f"{len(signal_pins)} signal pins, 797 expected")
    if all(unit in by_unit for unit in WINDOW_ORDER):
        fabric = [p for n, p in design["pins"].items() if n.startswith(("fab_in_", "fab_out_"))]
        report.check(all(row_bottom - 1e-3 <= p["y"] <= row_top + 1e-3 for p in fabric if p["y"] is not None),
                     "fabric bus pins level with the macro row")
        report.check(fabric and all(p["layer"] == "M6" for p in fabric),
                     "fabric bus pins on M6, above the edge macros' blocked layers")

    # spare cells: reach from every register to the nearest cluster
    spares = [(c["x"], c["y"]) for n, c in components.items()
              if re.match(r"spare_\d+_\d+_tie_low$", n) and c["x"] is not None]
    registers = [(n, c) for n, c in components.items()
                 if c["master"].startswith(("SDFH", "DFFH")) and c["x"] is not None and not n.startswith("spare_")]
    if registers:
        reach = {True: (0.0, ""), False: (0.0, "")}
        for name, component in registers:
            distance = min((abs(component["x"] - x) + abs(component["y"] - y) for x, y in spares), default=float("inf"))
            dense = name.split(".")[0] in SPARE_UNITS
            if distance > reach[dense][0]:
                reach[dense] = (distance, name)
        report.check(reach[True][0] <= SPARE_REACH_DENSE,
                     f"{len(spares)} spare clusters; control and read-path registers within {reach[True][0]:.1f} um of one "
                     f"({reach[True][1]}), bound {SPARE_REACH_DENSE} um")
        report.check(reach[False][0] <= SPARE_REACH,
                     f"other registers within {reach[False][0]:.1f} um of a spare cluster ({reach[False][1]}), "
                     f"bound {SPARE_REACH} um")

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
