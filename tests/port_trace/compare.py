#!/usr/bin/env python3

import argparse
import re
import sys

VALUE = re.compile(r"^[0-9a-fA-FxXzZ]+$")
UNKNOWN = re.compile(r"[xXzZ]")
OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)")


class TraceError(Exception):
    pass


class Trace:
    def __init__(self, name):
        self.name = name
        self.domains = {}
        self.port_domain = {}
        self.changes = {}
        self.ends = {}
        self.lines = 0


def read_trace(path, name):
    trace = Trace(name)
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise TraceError(f"{name} trace {path}: {error.strerror}")
    number = 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                raise TraceError(f"{name} trace line {number}: empty line")
            if trace.ends and words[0] != "end":
                raise TraceError(f"{name} trace line {number}: text after the end lines")

            # header
            if words[0] == "domain":
                if trace.lines or len(words) < 4 or words[1] in trace.domains:
                    raise TraceError(f"{name} trace line {number}: misplaced or malformed domain line")
                for port in words[3:]:
                    if port in trace.port_domain:
                        raise TraceError(f"{name} trace line {number}: port {port} in two domains")
                    trace.port_domain[port] = words[1]
                trace.domains[words[1]] = (words[2], words[3:])
                trace.changes[words[1]] = []
                continue

            # end of a domain
            if words[0] == "end":
                if len(words) != 3 or words[1] not in trace.domains or words[1] in trace.ends or not words[2].isdigit():
                    raise TraceError(f"{name} trace line {number}: malformed end line: {line.strip()}")
                trace.ends[words[1]] = int(words[2])
                continue

            # change
            if len(words) != 4 or words[0] not in trace.domains or not words[1].isdigit():
                raise TraceError(f"{name} trace line {number}: unparsed line: {line.strip()[:120]}")
            domain, cycle, port, value = words[0], int(words[1]), words[2], words[3]
            if trace.port_domain.get(port) != domain:
                raise TraceError(f"{name} trace line {number}: {port} is no port of domain {domain}")
            if not VALUE.match(value):
                raise TraceError(f"{name} trace line {number}: {port} value {value[:80]} is not hex")
            changes = trace.changes[domain]
            if cycle < 1 or (changes and cycle < changes[-1][0]):
                raise TraceError(f"{name} trace line {number}: {domain} cycle {cycle} out of order")
            if any(earlier[0] == cycle and earlier[1] == port for earlier in changes[-len(trace.domains[domain][1]):]):
                raise TraceError(f"{name} trace line {number}: {port} given twice at {domain} cycle {cycle}")
            changes.append((cycle, port, value, number))
            trace.lines += 1

    if number == 0:
        raise TraceError(f"{name} trace {path} is empty")
    if not trace.domains:
        raise TraceError(f"{name} trace {path} has no domain line")
    for domain, (_, ports) in trace.domains.items():
        if domain not in trace.ends:
            raise TraceError(f"{name} trace has no end line for {domain}, so the run was cut short")
        end = trace.ends[domain]
        changes = trace.changes[domain]
        if end == 0:
            raise TraceError(f"{name} trace saw no {domain} cycle")
        if changes and changes[-1][0] > end + 1:
            raise TraceError(f"{name} trace has {domain} cycle {changes[-1][0]} past its end {end}")
        first = [port for cycle, port, _, _ in changes if cycle == 1]
        if sorted(first) != sorted(ports):
            raise TraceError(f"{name} trace does not give every {domain} port at cycle 1")
    return trace


def rtl_outputs(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise TraceError(f"no module header in {path}")
    return OUTPUT.findall(re.sub(r"//[^\n]*", "", header.group(1)))


def describe(value, own, other, names):
    if UNKNOWN.search(value[own]) and not UNKNOWN.search(value[other]):
        return f", unknown in {names[own]} where {names[other]} is known"
    return ""


def compare_domain(traces, domain):
    differences = []
    state = [{}, {}]
    events = [traces[0].changes[domain], traces[1].changes[domain]]
    index = [0, 0]
    # the line after a trace's last edge holds the ports as the run left them
    last = min(trace.ends[domain] for trace in traces) + 1
    while True:
        pending = [events[side][index[side]][0] for side in (0, 1) if index[side] < len(events[side])]
        if not pending or min(pending) > last:
            break
        cycle = min(pending)
        touched = {}
        for side in (0, 1):
            while index[side] < len(events[side]) and events[side][index[side]][0] == cycle:
                _, port, value, number = events[side][index[side]]
                state[side][port] = value
                touched[port] = min(touched.get(port, number), number)
                index[side] += 1
        for port, number in touched.items():
            if state[0].get(port) != state[1].get(port):
                differences.append((number, domain, cycle, port, state[0].get(port), state[1].get(port)))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="trace of the reference run")
    parser.add_argument("second", help="trace of the run under test")
    parser.add_argument("--names", default="first,second", help="names of the two runs, comma separated")
    parser.add_argument("--label", default="port trace")
    parser.add_argument("--ports-from", help="RTL file whose output ports every trace must give")
    args = parser.parse_args()
    names = args.names.split(",")

    try:
        traces = [read_trace(args.first, names[0]), read_trace(args.second, names[1])]
        if args.ports_from:
            outputs = rtl_outputs(args.ports_from)
            if not outputs:
                raise TraceError(f"no output port found in {args.ports_from}")
            for trace in traces:
                missing = sorted(set(outputs) - set(trace.port_domain))
                extra = sorted(set(trace.port_domain) - set(outputs))
                if missing or extra:
                    raise TraceError(f"{trace.name} trace ports differ from the outputs of {args.ports_from}: "
                                     f"missing {' '.join(missing) or 'none'}, extra {' '.join(extra) or 'none'}")
        if traces[0].domains != traces[1].domains:
            raise TraceError("the two traces have different domains or ports")
    except (TraceError, OSError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1

    # values
    differences = []
    for domain in traces[0].domains:
        differences += compare_domain(traces, domain)
    differences.sort()

    # lengths
    lengths = []
    for domain in traces[0].domains:
        ends = [trace.ends[domain] for trace in traces]
        if ends[0] != ends[1]:
            lengths.append(f"{domain} runs {ends[0]} cycles in {names[0]} and {ends[1]} in {names[1]}")

    ports = len(traces[0].port_domain)
    cycles = ", ".join(f"{traces[0].ends[domain]} {domain}" for domain in traces[0].domains)
    if differences:
        _, domain, cycle, port, first, second = differences[0]
        value = {0: first or "none", 1: second or "none"}
        print(f"FAIL {args.label}: first difference at {domain} cycle {cycle}, port {port}: "
              f"{names[0]} {value[0]}, {names[1]} {value[1]}"
              f"{describe(value, 1, 0, names)}{describe(value, 0, 1, names)}; "
              f"{len(differences)} differing {'change' if len(differences) == 1 else 'changes'}{'; ' if lengths else ''}{'; '.join(lengths)}")
        return 1
    if lengths:
        print(f"FAIL {args.label}: no value differs, but {'; '.join(lengths)}")
        return 1
    print(f"PASS {args.label}: {traces[0].lines} lines alike, {cycles} cycles, {ports} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
