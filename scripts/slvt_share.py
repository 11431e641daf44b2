#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram_256x64"}


def stop(message):
    print(f"slvt share: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        stop("usage: slvt_share.py NETLIST")
    path = sys.argv[1]
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")

    # every statement that instantiates something, module declarations and nets aside
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    modules = 0
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+\s|[A-Za-z_]\w*)\s*\(", re.M)
    for master in statement.findall(text):
        if master == "module":
            modules += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master in MACROS:
            macros += 1
            continue
        match = STANDARD.match(master)
        if not match:
            stop(f"{path}: unknown master {master}")
        counts[match.group(1)] += 1

    if modules != 1:
        stop(f"{path}: {modules} modules, a flat netlist expected")
    cells = sum(counts.values())
    if cells == 0:
        stop(f"{path}: no standard cells")
    share = 100.0 * counts["SL"] / cells
    print(f"slvt share: {counts['SL']} SLVT of {cells} standard cells ({counts['L']} LVT, {counts['R']} RVT), "
          f"{share:.2f}%, limit {LIMIT_PCT:.0f}%")
    print(f"slvt share: not counted: {physical} tap, fill and decap cells, {macros} SRAM macros")
    if share > LIMIT_PCT:
        stop(f"{share:.2f}% SLVT is above {LIMIT_PCT:.0f}%")
    print("slvt share: PASS")


if __name__ == "__main__":
    main()
