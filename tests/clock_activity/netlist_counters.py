#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MACRO_CELLS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_[A-Z]+$")
DUT = "tb_triangle_me.dut"


def pin(instance, name):
    return f"{DUT}.\\{instance} .{name}"


def counter(label, kind, name, clock, pin_clock, enable):
    return "\n".join([
        "  tme_clock_counter #(",
        f"    .KIND (\"{kind}\"),",
        f"    .NAME (\"dut.{name}\")",
        f"  ) {label} (",
        f"    .clk     ({clock}),",
        f"    .pin_clk ({pin_clock}),",
        f"    .enable  ({enable})",
        "  );",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="include file with a counter for each macro and register-group gate")
    args = parser.parse_args()

    macros = []
    gates = []
    macro_gates = []
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            if cell in MACRO_CELLS:
                macros.append(name)
            elif GATE_CELL.match(cell):
                if not name.endswith(".u_icg"):
                    print(f"clock gate {name} ({cell}) is not the cell of a gate wrapper")
                    return 1
                wrapper = name[:-len(".u_icg")]
                if wrapper.endswith(".u_macro_gate"):
                    macro_gates.append(wrapper)
                else:
                    gates.append(name)

    # every macro gate must sit in a unit whose macro is counted, because its pulses are taken at the macro
    units = {name.rsplit(".", 1)[0] for name in macros}
    for wrapper in macro_gates:
        if wrapper.rsplit(".", 1)[0] not in units:
            print(f"macro gate {wrapper} has no macro beside it")
            return 1
    if not macros or not gates:
        print(f"{len(macros)} macros and {len(gates)} register-group gates in {args.netlist}")
        return 1

    text = []
    for index, name in enumerate(sorted(macros)):
        text.append(counter(f"u_macro_{index}", "macro", name, f"{DUT}.core_clk",
                            pin(name, "clk"), pin(name, "ce_in")))
    for index, name in enumerate(sorted(gates)):
        text.append(counter(f"u_gate_{index}", "gate", name[:-len(".u_icg")], pin(name, "CLK"),
                            pin(name, "GCLK"), f"{pin(name, 'ENA')} | {pin(name, 'SE')}"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))

    print(f"{len(macros)} macros, {len(gates)} register-group gates, {len(macro_gates)} macro gates in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
