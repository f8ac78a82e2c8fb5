#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unreset_flop.py NETLIST INSTANCE COPY")
    netlist, instance, copy = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    cell = re.compile(r"(\\" + re.escape(instance) + r"\s+\()([^;]*)(\);)")
    match = cell.search(text)
    if not match:
        sys.exit(f"{instance} is not in {netlist}")
    pins = match.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if not output:
        sys.exit(f"{instance} has no QN pin")
    # D on the flop's own QN keeps it at its power-up x, as if it had no reset
    pins, count = re.subn(r"\.D\([^()]*\)", f".D({output.group(1)})", pins)
    if count != 1:
        sys.exit(f"{instance} has {count} D pins")

    with open(copy, "w") as out:
        out.write(text[:match.start(2)] + pins + text[match.end(2):])
    print(f"{instance}: D tied to its own output {output.group(1).strip()} in {copy}")


if __name__ == "__main__":
    main()
