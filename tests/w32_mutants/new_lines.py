#!/usr/bin/env python3

import argparse
import difflib
import re
import sys

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def derivative_lines(lines, define):
    # a line belongs to the derivative where an enclosing branch is taken only with the define set
    inside = []
    stack = []
    for line in lines:
        match = DIRECTIVE.match(line)
        if match:
            word, name = match.groups()
            if word in ("ifdef", "ifndef"):
                stack.append([name, word == "ifdef"])
            elif word == "else" and stack:
                stack[-1][1] = not stack[-1][1]
            elif word == "elsif" and stack:
                stack[-1] = [name, True]
            elif word == "endif" and stack:
                stack.pop()
            inside.append(False)
            continue
        inside.append(any(name == define and taken for name, taken in stack))
    if stack:
        raise ValueError(f"{len(stack)} conditional blocks left open")
    return inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("mutant")
    parser.add_argument("--define", default="TME_W32")
    args = parser.parse_args()

    with open(args.original) as handle:
        original = handle.read().splitlines()
    with open(args.mutant) as handle:
        mutant = handle.read().splitlines()
    try:
        inside = derivative_lines(original, args.define)
    except ValueError as error:
        print(f"{args.original}: {error}")
        return 1

    changed = []
    matcher = difflib.SequenceMatcher(a=original, b=mutant, autojunk=False)
    for tag, first, last, _, _ in matcher.get_opcodes():
        if tag == "equal":
            continue
        # an insertion is placed on the line before it
        changed += range(first, last) if last > first else [max(first - 1, 0)]
    if not changed:
        print(f"{args.mutant} equals {args.original}")
        return 1
    outside = [number + 1 for number in changed if not inside[number]]
    if outside:
        print(f"lines {' '.join(map(str, outside))} of {args.original} are not under {args.define}")
        return 1
    print(f"{args.original}:{','.join(str(number + 1) for number in changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
