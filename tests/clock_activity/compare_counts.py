#!/usr/bin/env python3

import argparse
import re
import sys

ACTIVITY = re.compile(r"^clock_activity (macro|gate) (\S+)((?: \w+=\d+)+)$")


def read_counts(path, faults):
    counts = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("clock_activity"):
                continue
            match = ACTIVITY.match(line)
            if not match:
                faults.append(f"unparsed line in {path}: {line}")
                continue
            key = (match.group(1), match.group(2))
            if key in counts:
                faults.append(f"{key[0]} {key[1]} printed twice in {path}")
                continue
            counts[key] = dict(item.split("=") for item in match.group(3).split())
    if not counts:
        faults.append(f"no counter line in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="log of the RTL run")
    parser.add_argument("log", help="log of the netlist run")
    parser.add_argument("--label", default="clock activity against the RTL")
    args = parser.parse_args()

    faults = []
    try:
        reference = read_counts(args.reference, faults)
        counts = read_counts(args.log, faults)
    except OSError as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    for key in sorted(set(reference) | set(counts)):
        kind, name = key
        if key not in counts:
            faults.append(f"{kind} {name}: no line in {args.log}")
        elif key not in reference:
            faults.append(f"{kind} {name}: no line in {args.reference}")
        elif counts[key] != reference[key]:
            differ = [f"{field} {counts[key].get(field)} against {reference[key].get(field)}"
                      for field in sorted(set(counts[key]) | set(reference[key]))
                      if counts[key].get(field) != reference[key].get(field)]
            faults.append(f"{kind} {name}: {', '.join(differ)}")

    macros = sorted(name for kind, name in reference if kind == "macro")
    if macros:
        print(f"{'macro':<20} {'RTL':>9} {'netlist':>9}")
        for name in macros:
            netlist = counts.get(("macro", name), {}).get("pulses", "-")
            print(f"{name:<20} {reference[('macro', name)]['pulses']:>9} {netlist:>9}")

    for fault in faults:
        print(f"FAIL {fault}")
    gates = sum(1 for kind, name in reference if kind == "gate")
    if faults:
        print(f"FAIL {args.label}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    print(f"PASS {args.label}: {len(macros)} macros and {gates} gates give the same counts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
