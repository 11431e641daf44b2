#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, master):
    found = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) == master:
                    found[match.group(1)] = (match.group(3), int(match.group(4)), int(match.group(5)), match.group(6))
    return found


def main():
    parser = argparse.ArgumentParser(description="macro placement of a revision against its start")
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the revision")
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--count", type=int, default=18)
    options = parser.parse_args()

    start = macros(options.start, options.master)
    final = macros(options.final, options.master)
    failures = []
    if len(start) != options.count:
        failures.append(f"{len(start)} {options.master} in {options.start}, {options.count} expected")
    for name, place in sorted(start.items()):
        if name not in final:
            failures.append(f"{name} is missing from {options.final}")
        elif final[name] != place:
            failures.append(f"{name} moved from {place} to {final[name]}")
    for name in sorted(set(final) - set(start)):
        failures.append(f"{name} is new in {options.final}")
    for failure in failures:
        print(f"macros: FAIL {failure}")
    if failures:
        return 1
    print(f"macros: {len(start)} of {len(start)} {options.master} unmoved, same status and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
