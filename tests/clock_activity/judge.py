#!/usr/bin/env python3

import argparse
import re
import sys

# a macro may be clocked in no cycle without an access. the gate takes the same registered chip enable that
# drives ce_in, so even one idle pulse means that the gate is held open or fed the wrong enable
IDLE_PULSE_ALLOWANCE = 0


def design_units(window_macros):
    macros = [f"dut.u_{bank}{index}.u_macro" for bank in ("tw", "dw") for index in range(window_macros)]
    macros += ["dut.u_cb0.u_macro", "dut.u_cb1.u_macro", "dut.u_nl.u_macro"]
    gates = [name.replace(".u_macro", ".u_data_gate") for name in macros]
    gates += ["dut.u_loader.u_config_gate", "dut.u_ctrl.u_fetch_gate", "dut.u_ctrl.u_block_gate",
              "dut.u_array.u_accumulate_gate", "dut.u_array.u_result_gate"]
    gates += [f"dut.u_loader.g_slot[{slot}].u_gate" for slot in range(8)]
    gates += [f"dut.u_array.g_block_row[{row}].u_gate" for row in range(16)]
    gates += [f"dut.u_result.g_entry[{index}].u_gate" for index in range(4)]
    return macros, gates


FIELDS = {
    "macro": ("cycles", "pulses", "accesses", "idle_pulses", "missed", "unknown"),
    "gate": ("cycles", "pulses", "enables", "idle_pulses", "missed", "unknown"),
}

ACTIVITY = re.compile(r"^clock_activity (macro|gate) (\S+)((?: \w+=\d+)+)$")
SUMMARY = re.compile(r"^(\w+): (\d+) blocks, \d+ result beats, \d+ pixel beats, \d+ core cycles$")


def read_log(path, faults):
    lines = {"macro": {}, "gate": {}}
    bench = {"passed": False, "failure": None, "test": None, "blocks": None}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench["passed"] = True
            elif line.startswith("BENCH FAIL") and bench["failure"] is None:
                bench["failure"] = line
            elif SUMMARY.match(line):
                match = SUMMARY.match(line)
                bench["test"] = match.group(1)
                bench["blocks"] = int(match.group(2))
            elif line.startswith("clock_activity"):
                match = ACTIVITY.match(line)
                if not match:
                    faults.append(f"unparsed line: {line}")
                    continue
                kind, name = match.group(1), match.group(2)
                values = dict(item.split("=") for item in match.group(3).split())
                if sorted(values) != sorted(FIELDS[kind]):
                    faults.append(f"unparsed line, fields {' '.join(sorted(values))}: {line}")
                    continue
                if name in lines[kind]:
                    faults.append(f"{kind} {name} printed twice")
                    continue
                lines[kind][name] = {key: int(value) for key, value in values.items()}
    return lines, bench


def judge_macro(name, counts, faults):
    if counts["unknown"]:
        faults.append(f"macro {name}: {counts['unknown']} cycles with an unknown chip enable or clock")
    if counts["idle_pulses"] > IDLE_PULSE_ALLOWANCE:
        faults.append(f"macro {name}: clocked in {counts['idle_pulses']} cycles with no access "
                      f"(allowance {IDLE_PULSE_ALLOWANCE}), {counts['accesses']} accesses in {counts['cycles']} cycles")
    if counts["missed"]:
        faults.append(f"macro {name}: {counts['missed']} of {counts['accesses']} accesses with no pulse")
    if counts["pulses"] != counts["accesses"] - counts["missed"] + counts["idle_pulses"]:
        faults.append(f"macro {name}: counts disagree, {counts}")


def judge_gate(name, counts, faults):
    if counts["unknown"]:
        faults.append(f"gate {name}: {counts['unknown']} cycles with an unknown enable or clock")
    if counts["pulses"] != counts["enables"] or counts["idle_pulses"] or counts["missed"]:
        faults.append(f"gate {name}: {counts['pulses']} pulses against {counts['enables']} enable cycles, "
                      f"{counts['idle_pulses']} pulses with the enable low, {counts['missed']} enables with no pulse")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log with the monitor's lines")
    parser.add_argument("--label", default="clock activity")
    parser.add_argument("--window-macros", type=int, default=4, help="macros of each window bank")
    args = parser.parse_args()
    macro_names, gate_names = design_units(args.window_macros)

    faults = []
    try:
        lines, bench = read_log(args.log, faults)
    except OSError as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    # testbench
    if bench["failure"]:
        faults.append(f"testbench: {bench['failure']}")
    elif not bench["passed"]:
        faults.append("testbench: no BENCH PASS line")
    if bench["passed"] and not bench["blocks"]:
        faults.append("testbench: no block count")

    # memories
    macros = lines["macro"]
    if not macros:
        faults.append("no macro line")
    for name in macro_names:
        if name in macros:
            judge_macro(name, macros[name], faults)
        elif macros:
            faults.append(f"macro {name}: no line")
    for name in sorted(set(macros) - set(macro_names)):
        faults.append(f"macro {name}: not a macro of the design")

    # register groups
    gates = lines["gate"]
    for name in gate_names:
        if name in gates:
            judge_gate(name, gates[name], faults)
        else:
            faults.append(f"gate {name}: no line")
    for name in sorted(set(gates) - set(gate_names)):
        faults.append(f"gate {name}: not a gate of the design")

    cycles = {counts["cycles"] for counts in list(macros.values()) + list(gates.values())}
    if len(cycles) > 1:
        faults.append(f"counters saw different cycle counts: {sorted(cycles)}")
    if 0 in cycles:
        faults.append("a counter saw no core cycle")

    # summary
    blocks = bench["blocks"] or 0
    if macros:
        print(f"{'macro':<20} {'pulses':>9} {'per block':>10} {'clocked':>8} {'idle':>8} {'missed':>8}")
        for name in [name for name in macro_names if name in macros]:
            counts = macros[name]
            per_block = f"{counts['pulses'] / blocks:.1f}" if blocks else "-"
            share = f"{100.0 * counts['pulses'] / counts['cycles']:.1f}%" if counts["cycles"] else "-"
            print(f"{name:<20} {counts['pulses']:>9} {per_block:>10} {share:>8} {counts['idle_pulses']:>8} {counts['missed']:>8}")
    if gates:
        pulses = sum(counts["pulses"] for counts in gates.values())
        print(f"{len(gates)} register-group gates, {pulses} pulses in all")

    for fault in faults:
        print(f"FAIL {fault}")
    run = f"{len(macros)} macros, {len(gates)} gates, {max(cycles, default=0)} core cycles"
    if bench["test"]:
        run += f", {blocks} blocks of {bench['test']}"
    if faults:
        print(f"FAIL {args.label}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, {run}")
        return 1
    print(f"PASS {args.label}: {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
